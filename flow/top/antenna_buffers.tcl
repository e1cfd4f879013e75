# Buffers at macro inputs that diodes cannot protect
# Sourced by flow/top/detail_route.tcl with the routed top loaded.
#
# The profile memories' inputs sit on the macro's south edge. A net that comes from the north
# runs down the macro's side on met4 for about 400 um and ends on a pin that the flow gives
# the gate area of a small cell (0.06 um2, flow/top/global_route.tcl). Its met4 side-area
# ratio then passes what diodes can allow: the rule's limit rises with diffusion area only up
# to 11,600 at 22.5 um2. Run top 42 left three such nets at 11,642 to 12,265 after three
# antenna rounds, one of them with 36 diodes. A buffer with a large input gate next to the pin
# takes the long wire instead (buf_8: 0.7425 um2, so a ratio about twelve times lower), and
# drives the pin through a wire of a few microns.

set antenna_buffer_cell sky130_fd_sc_hd__buf_8
# Distance of the buffer from the macro's edge, in um, outside the macro's halo of cells
set antenna_buffer_offset 6.0

# Nets of an antenna report whose violated pin is on a macro, as a list of {net inst pin}
proc macro_antenna_pins {report} {
    set in [open $report]
    set text [read $in]
    close $in
    set found {}
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            if {$net eq ""} { error "antenna buffers: pin $pin before any net in $report" }
            set m [[ord::get_db] findMaster $master]
            if {$m eq "NULL"} { error "antenna buffers: no master $master in $report" }
            if {![$m isBlock]} continue
            set term [lindex [split $pin /] end]
            set inst [string range $pin 0 end-[expr {[string length $term] + 1}]]
            lappend found [list $net $inst $term]
        }
    }
    return [lsort -unique $found]
}

# Where a buffer for a macro pin goes: outside the macro edge nearest the pin, in um
proc antenna_buffer_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "antenna buffers: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    set offset [expr {round($::antenna_buffer_offset * $dbu)}]
    switch $edge {
        west { set x [expr {[$box xMin] - $offset}] }
        east { set x [expr {[$box xMax] + $offset}] }
        south { set y [expr {[$box yMin] - $offset}] }
        north { set y [expr {[$box yMax] + $offset}] }
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Put a buffer before each macro pin that the report names, and legalize the buffers alone
# Returns the names of the nets whose wires must be routed again.
proc insert_antenna_buffers {report} {
    set block [ord::get_db_block]
    set pins [macro_antenna_pins $report]
    set nets {}
    set buffers {}
    foreach entry $pins {
        lassign $entry net_name inst_name term
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna buffers: no instance $inst_name" }
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna buffers: no net on $inst_name/$term" }
        if {[[$iterm getNet] getName] ne $net_name} {
            error "antenna buffers: $inst_name/$term is on [[$iterm getNet] getName], the report says $net_name"
        }
        set location [antenna_buffer_location $iterm]
        # Without a name the command stops on a null name (signal 11 in makeNewInstName)
        insert_buffer -buffer_cell $::antenna_buffer_cell -load_pins [get_pins $inst_name/$term] \
            -location $location -buffer_name antenna_buffer_[llength $buffers] \
            -net_name antenna_buffer_[llength $buffers]_net
        # The pin's new driver is the buffer
        set buffer NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set buffer [$other getInst] }
        }
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::antenna_buffer_cell} {
            error "antenna buffers: insert_buffer put no $::antenna_buffer_cell before $inst_name/$term"
        }
        set name [$buffer getName]
        lappend buffers $buffer
        lappend nets $net_name [[$iterm getNet] getName]
        puts [format "antenna buffers: %s before %s/%s at (%.1f, %.1f) um" $name $inst_name $term {*}$location]
    }
    if {![llength $buffers]} { return {} }

    # Legalize the buffers with every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        puts [format "antenna buffers: %s legalized at (%.1f, %.1f) um" [$buffer getName] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
    return [lsort -unique $nets]
}
