# North region for the top's control logic

# Modules that sit beside their north-edge pins
# Synthesis is flat, so their registers keep the module's path, and a register that drives a
# module output is named after the top's net instead. The lane links, the column stages and the
# tile path stay out of the region and are placed freely in the column strips and the south strip.
set north_modules {
    u_register_file u_frame_control u_distributor u_profile_loader
    u_axi_reset_sync u_core_reset_sync u_axi_clock_gate
}
set free_modules {g_column u_tile_writer u_tile_streamer u_tile0 u_tile1}
set free_registers {tile_* count\[*}

proc north_seed {inst} {
    if {[dict exists $::south_timed $inst]} { return 0 }
    set name [$inst getName]
    set module [lindex [split $name .] 0]
    if {[string first . $name] > 0} { return [expr {$module in $::north_modules}] }
    if {![[$inst getMaster] isSequential]} { return 0 }
    if {[regexp {^_[0-9]+_$} $name]} { return 0 }
    foreach pattern $::free_registers {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

# Registers that tile_ready reaches in the same cycle
# tile_ready arrives at the south edge 5.0 ns into the cycle, and the frame's end (seq_busy,
# seq_done, prof_ready) follows the last accepted beat. With those registers in the north strip
# the path crossed the die and missed by 0.86 ns at placement, so they are left to the placer,
# which puts them between the south pin and their north pins.
proc south_timed_registers {block} {
    set found [dict create]
    set visited [dict create]
    set nets {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] eq "INPUT" && [string match tile_* [$term getName]]} { lappend nets [$term getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $visited $inst]} continue
            dict set visited $inst 1
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
                dict set found $inst 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

# Collect the registers and the gates of their cones
# A gate joins when every load it drives is a member (the next-state logic), or when every
# input comes from a member or a north-edge port (the read multiplexers), until nothing joins.
proc north_members {block} {
    set ::south_timed [south_timed_registers $block]
    set members [dict create]
    set gates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
        if {[north_seed $inst]} {
            dict set members $inst 1
        } elseif {![$master isSequential]} {
            lappend gates $inst
        }
    }
    puts "north region: [dict size $members] registers and cells by module"

    set north_ports {^(axi_|seq_|prof_)}
    set round 0
    while {1} {
        set joined 0
        set remaining {}
        foreach inst $gates {
            set loads 0
            set loads_in 0
            set inputs 0
            set inputs_in 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        incr loads
                        if {[dict exists $members [$load getInst]]} { incr loads_in }
                    }
                    foreach term [$net getBTerms] {
                        incr loads
                        if {[regexp $north_ports [$term getName]]} { incr loads_in }
                    }
                } elseif {[$iterm isInputSignal]} {
                    incr inputs
                    set from 0
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [dict exists $members [$driver getInst]]} { set from 1 }
                    }
                    foreach term [$net getBTerms] {
                        if {[regexp $north_ports [$term getName]]} { set from 1 }
                    }
                    incr inputs_in $from
                }
            }
            if {($loads > 0 && $loads_in == $loads) || ($inputs > 0 && $inputs_in == $inputs)} {
                dict set members $inst 1
                incr joined
            } else {
                lappend remaining $inst
            }
        }
        set gates $remaining
        puts "north region: round [incr round], $joined gates joined"
        if {$joined == 0} break
    }
    return [dict keys $members]
}

# Fence the members into the full-width north strip above the lanes
# The placer keeps a group's members inside its region and every other cell outside it.
proc create_north_region {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::lane_master} {
            set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
        }
    }
    set region [odb::dbRegion_create $block north]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$core xMin] $band_top [$core xMax] [$core yMax]
    set group [odb::dbGroup_create $region north]

    set area 0.0
    set members [north_members $block]
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region_area [expr {[$core dx] * double([$core yMax] - $band_top) / $dbu / $dbu}]
    puts [format "north region: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" [llength $members] \
        $area $region_area [expr {100.0 * $area / $region_area}]]
    return $region
}

# Free the members again for repair, the clock tree and legalization
proc remove_north_region {region} {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "north region: removed"
}

# Keep sites clear beside the members
# The register file's flops and read multiplexers are dense in pins and local nets, and on
# the 1.4:1 die 88% of the first detailed-route iteration's violations lay in the north
# strip, most over the register file. Each member is looked up by its exact name: given as a
# list of names, get_cells matched none of the 2,656 members whose names hold brackets
# (STA-0349), the element table's registers among them, so up to run top 38 only the
# others were padded.
proc pad_north_members {sites} {
    set cells {}
    foreach inst [north_members [ord::get_db_block]] { lappend cells [sta::find_instance [$inst getName]] }
    set_placement_padding -instances $cells -left $sites -right $sites
    puts "north region: $sites sites clear on each side of [llength $cells] cells"
}

