# Gate areas for antenna checks across the lane boundary
# The top's nets into a lane end at the lane's port buffers, whose gate area the
# lane's abstract does not carry. Both levels take the area from the kit's cell LEF:
# the lane's abstract checks that every input pin drives at least that much gate, and
# the top's database gives every lane input that area, so that the top's antenna
# checks see each lane input as no larger than it is.

# Gate area of one pin of a kit cell, from the cell LEF
# A pin with a diffusion area and no gate area (the diode's) counts as no gate. A pin
# with neither stops the flow, since its gate area can't be told.
proc cell_gate_area {master pin} {
    if {![info exists ::cell_gate_areas]} {
        set ::cell_gate_areas [dict create]
        set ::cell_diffusion_pins [dict create]
        set in [open $::cell_lef]
        set macro ""
        set current ""
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set current ""; continue }
            if {[regexp {^\s*PIN\s+(\S+)} $line -> current]} continue
            if {$current eq ""} continue
            if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
                set sum [expr {[dict exists $::cell_gate_areas $macro $current] ?
                    [dict get $::cell_gate_areas $macro $current] : 0.0}]
                dict set ::cell_gate_areas $macro $current [expr {$sum + $area}]
            } elseif {[regexp {^\s*ANTENNADIFFAREA} $line]} {
                dict set ::cell_diffusion_pins $macro $current 1
            }
        }
        close $in
    }
    if {[dict exists $::cell_gate_areas $master $pin]} { return [dict get $::cell_gate_areas $master $pin] }
    if {[dict exists $::cell_diffusion_pins $master $pin]} { return 0.0 }
    error "antenna: no gate area for $master/$pin in $::cell_lef"
}

# The gate area that the top gives each lane input: the port buffer's input
proc lane_input_gate_area {} {
    return [cell_gate_area $::port_buffer A]
}

# Gate area that each input port of the open block drives, as a dict of port to area
proc input_gate_areas {} {
    set areas [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set area 0.0
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set master [[[$iterm getInst] getMaster] getName]
                set area [expr {$area + [cell_gate_area $master [[$iterm getMTerm] getName]]}]
            }
        }
        dict set areas [$bterm getName] $area
    }
    return $areas
}
