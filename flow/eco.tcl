# Routed ECO for either level
source flow/common.tcl
if {$level eq "tfm"} {
    source flow/top/views.tcl
    source flow/top/antenna_buffers.tcl
}
source flow/extraction.tcl

set sdc [dict get {tfm constraints/tfm.sdc tfm_lane constraints/tfm_lane.sdc} $level]
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set antenna_rounds 3

# Step, corner and databases
# Setup, slew and load are repaired with the slow corner alone, then hold with the fast corner
# alone and last with the slow corner alone, because the generated clock's latency mixes
# corners when both are loaded. Sign-off checks hold at both corners, and port paths such as
# axi_phase's missed hold at the slow corner only.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {setup hold hold_slow}} {
    puts "eco: FAIL: ECO_STEP must be setup, hold or hold_slow, not \"$step\""
    exit 1
}
set corner [dict get {setup slow hold fast hold_slow slow} $step]
set input [dict get {setup 9_detail hold 9_eco_setup hold_slow 9_eco_hold} $step]
set stage [dict get {setup 9_eco_setup hold 9_eco_hold hold_slow 9_route} $step]

# Worst slacks in ns and the slew and load violations
proc timing_figures {} {
    list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc report_figures {label} {
    lassign [timing_figures] setup hold slews loads
    puts [format "eco: %s: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew and %d load violations" \
        $label $setup $hold $slews $loads]
}

# Run one task of this script in a session of its own
# extract_parasitics rewrites the wires it reads and drops the router's patches, so the
# database that is routed again is never extracted in this session. Every extraction
# reads its database from disk in a session of its own.
proc run_session {task odb corner} {
    set ::env(ECO_TASK) [list $task $odb $corner]
    set failed [catch {exec openroad -exit -no_init -no_splash -threads [ord::thread_count] flow/eco.tcl \
        >@ stdout 2>@ stderr} message]
    unset ::env(ECO_TASK)
    if {$failed} { error "$task session on $odb at the $corner corner failed ($message)" }
}

# Extract a database, or extract and check the ECO's result
if {[info exists ::env(ECO_TASK)]} {
    lassign $::env(ECO_TASK) task odb corner
    open_stage $odb.odb $corner
    set ::clock_tree_built 1
    read_constraints $sdc flow
    extract_corner $corner $build_dir/${odb}_$corner.spef
    if {$task eq "check"} {
        set file $reports_dir/${odb}_$corner.rpt
        report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 3 > $file
        report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $file
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
        report_figures "$odb at the $corner corner"
        lassign [timing_figures] setup hold slews loads
        set misses {}
        if {$setup < 0} { lappend misses setup }
        if {$hold < 0} { lappend misses hold }
        if {$slews} { lappend misses slew }
        if {$loads} { lappend misses load }
        if {[llength $misses]} { puts "eco: MISS $odb misses [join $misses {, }] at the $corner corner, see $file" }
    }
    exit
}

try {
    if {![file exists $build_dir/$input.odb]} { error "$build_dir/$input.odb is missing" }

    open_stage $input.odb $corner
    set block [ord::get_db_block]
    if {![grt::have_detailed_route $block]} { error "$input.odb holds no detailed routes" }
    set ::clock_tree_built 1
    read_constraints $sdc flow
    check_constraints
    set_placement_rc

    # Time the input with its own extraction
    run_session extract $input $corner
    read_spef $build_dir/${input}_$corner.spef
    report_figures "$input at the $corner corner"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports_dir/${stage}_before.rpt

    # Count the input's antenna violations
    # The top's detailed route leaves some nets over the ratio, so the ECO must only add
    # none of its own.
    set antennas_before [check_antennas -report_file $reports_dir/${stage}_antennas_before.rpt]

    # Note each cell's master, place and nets, with the rows free of fill
    remove_fillers
    proc cell_place {inst} {
        list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    proc cell_nets {inst} {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
        return $nets
    }
    array set place_before {}
    array set nets_before {}
    foreach inst [$block getInsts] {
        set place_before([$inst getName]) [cell_place $inst]
        set nets_before([$inst getName]) [cell_nets $inst]
    }

    # Start an incremental global route, with the layer adjustments of the global route stage
    if {$level eq "tfm"} {
        source flow/top/route_layers.tcl
        set_top_routing_adjustments
    } else {
        foreach {layer adjustment} {met1 0.6 met2 0.45 met3 0.2 met4 0.15} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    global_route -start_incremental

    # Keep the resizer on placement estimates for the nets it changes
    # On a routed database the resizer builds its trees from the global routes, and the
    # routes read back from the database's guides miss pins (RSZ-0074 on the routed
    # lane). repair_timing is kept from switching back by a routed check that answers
    # no. Every other net keeps its extracted parasitics.
    est::set_parasitics_src placement
    rename design_is_routed design_is_routed_kept
    proc design_is_routed {args} { return 0 }

    # Margins
    # The repair reads the same extraction as sign-off, so small margins cover the wires
    # that the ECO itself adds.
    # At 10% the setup step of run top 43 left 14 pins over the slew limit on the routes of the
    # nets that it changed (up to 0.557 ns), so the margins are 20% and the last step repairs
    # slew and load again on the extracted routes of the steps before.
    set slew_margin 20
    set cap_margin 20
    # The setup margin covers the routes of the changed nets, which the repair estimates from
    # placement: on run top 42's routed database a repair to 0.000 ns estimated ended at
    # -0.159 ns on the extracted routes.
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.2}]
    set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]

    # Repair
    if {$step eq "setup"} {
        puts "eco: repair_design with $slew_margin% slew and $cap_margin% load margins"
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        # Without buffer removal: a removed buffer joins two routed nets, and the incremental
        # route stopped on the joined net (GRT-0703, no routing segment at a pin position) on
        # run top 10's and run top 42's routed databases. Sizing and pin swaps met setup on
        # run top 42's (-0.329 ns to 0.000 ns estimated, 8 cells resized).
        puts "eco: repair_timing -setup with a $setup_margin ns margin"
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    } else {
        if {$step eq "hold_slow"} {
            puts "eco: repair_design with $slew_margin% slew and $cap_margin% load margins"
            repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        }
        puts "eco: repair_timing -hold with a $hold_margin ns margin"
        repair_timing -hold -hold_margin $hold_margin
    }
    rename design_is_routed {}
    rename design_is_routed_kept design_is_routed
    report_figures "after repair, changed nets estimated"

    # Legalize the new and resized cells only
    # Every other cell is locked, since a full legalization moves thousands of cells and
    # detailed routing of the result diverges.
    # The cells that move keep one site clear on each side, which also keeps them off the
    # tie cells (npc.2). The tie cells themselves get no padding here: the detailed route's
    # antenna rounds place diodes without it, and on run top 42's routed database two diodes
    # abut a tie cell (DPL-0011 when the ECO padded the tie cells), which its DRC passed.
    set locked {}
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![info exists place_before($name)] || $place_before($name) ne [cell_place $inst]} {
            lappend moving $name
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[llength $moving]} {
        set_placement_padding -instances [lmap name $moving { sta::find_instance $name }] -left 1 -right 1
    }
    detailed_placement
    check_placement -verbose
    # The padding holds only while the cells are legalized: filler placement fills the
    # clear sites, and the padding check after it failed on run top 44's ECO (DPL-0011)
    if {[llength $moving]} {
        set_placement_padding -instances [lmap name $moving { sta::find_instance $name }] -left 0 -right 0
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Find the changed cells and the nets on their pins
    set changes {}
    set reroute {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set nets [cell_nets $inst]
        if {![info exists place_before($name)]} {
            set kind new
        } elseif {[lindex $place_before($name) 0] ne [[$inst getMaster] getName]} {
            set kind resized
        } elseif {$place_before($name) ne [cell_place $inst]} {
            set kind moved
        } elseif {$nets_before($name) ne $nets} {
            set kind reconnected
        } else {
            continue
        }
        lappend changes "cell $kind $name [[$inst getMaster] getName]"
        foreach net [concat $nets [expr {[info exists nets_before($name)] ? $nets_before($name) : {}}]] {
            dict set reroute $net changed
        }
    }
    foreach name [array names place_before] {
        if {[$block findInst $name] ne "NULL"} continue
        lappend changes "cell removed $name [lindex $place_before($name) 0]"
        foreach net $nets_before($name) { dict set reroute $net changed }
    }
    set changed_cells [llength $changes]

    if {$changed_cells} {
        # Route again every net with an extended point
        # The detailed router reads such a wire back as a diagonal segment and stops
        # (DRT-1010), so those nets start afresh from their guides.
        set decoder [odb::dbWireDecoder]
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {$wire eq "NULL" || [dict exists $reroute [$net getName]]} continue
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    dict set reroute [$net getName] extended
                    break
                }
            }
        }

        # Remove the wires of the nets to route again
        proc remove_wires {names} {
            foreach name $names {
                set net [$::block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
        }
        remove_wires [dict keys $reroute]
        puts "eco: $changed_cells cells changed, [dict size $reroute] nets to route again"
        global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt

        # Route in detail
        # The router can stop on a pin without an access point (DRT-1231), also on a net
        # that the ECO did not touch. That net loses its wire and the route runs again.
        set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
        set route_args [list -output_drc $reports_dir/${stage}_drc.rpt -verbose 1]
        proc route_in_detail {} {
            for {set attempt 1} {1} {incr attempt} {
                if {![catch {tee -variable log [list detailed_route {*}$::route_args]} message]} break
                set nets {}
                foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
                    set term [lindex [split $pin /] end]
                    set owner [string range $pin 0 end-[expr {[string length $term] + 1}]]
                    if {$owner eq "PIN"} {
                        set object [$::block findBTerm $term]
                    } else {
                        set object [$::block findITerm $pin]
                    }
                    if {$object ne "NULL" && [$object getNet] ne "NULL"} { lappend nets [[$object getNet] getName] }
                }
                if {![llength $nets] || $attempt == 3} { error "detailed_route failed ($message)" }
                foreach net $nets { dict set ::reroute $net no_access }
                remove_wires $nets
                puts "eco: [llength $nets] nets with pins left without access, routing again"
            }
            set violations [drt::detailed_route_num_drvs]
            if {$violations} {
                error "detailed routing left $violations violations, see $::reports_dir/${::stage}_drc.rpt"
            }
            puts "eco: detailed routing clean"
        }
        route_in_detail
        for {set pass 1} {$pass <= $antenna_rounds} {incr pass} {
            if {[check_antennas] <= $antennas_before} break
            puts "eco: antenna repair, round $pass"
            repair_antennas $diode_cell -iterations 1
            route_in_detail
        }
        # At the top, a macro input that the rounds leave over the ratio gets a buffer before it
        # (flow/top/antenna_buffers.tcl): on run top 43 the setup step left one tile-memory
        # address input on met3 at 6,374 against 6,078 after three rounds.
        if {$level eq "tfm" && [check_antennas -report_file $reports_dir/${stage}_antennas_rounds.rpt] > $antennas_before} {
            global_route -start_incremental
            set buffer_nets [insert_antenna_buffers $reports_dir/${stage}_antennas_rounds.rpt]
            # Legalize the new buffers again with one site clear on each side (npc.2)
            set buffers {}
            set locked {}
            foreach inst [$block getInsts] {
                if {![info exists place_before([$inst getName])] && [string match antenna_buffer_* [$inst getName]]} {
                    lappend buffers [$inst getName]
                } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            if {[llength $buffers]} {
                set_placement_padding -instances [lmap name $buffers { sta::find_instance $name }] -left 1 -right 1
                detailed_placement
                check_placement -verbose
                set_placement_padding -instances [lmap name $buffers { sta::find_instance $name }] -left 0 -right 0
            }
            foreach inst $locked { $inst setPlacementStatus PLACED }
            remove_wires $buffer_nets
            foreach net $buffer_nets { dict set reroute $net antenna_buffer }
            global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion_buffers.rpt
            puts "eco: [llength $buffers] antenna buffers, [llength $buffer_nets] nets routed again"
            route_in_detail
            if {[check_antennas] > $antennas_before} {
                puts "eco: antenna repair after the buffers"
                repair_antennas $diode_cell -iterations 1
                route_in_detail
            }
        }
        set antenna_nets [check_antennas -report_file $reports_dir/${stage}_antennas.rpt]
        puts "eco: $antenna_nets nets break the antenna rules, $antennas_before before the ECO"
        if {$antenna_nets > $antennas_before} {
            error "$antenna_nets nets break the antenna rules, $antennas_before before, see $reports_dir/${stage}_antennas.rpt"
        }

        # Add the diodes to the changed cells
        foreach inst [$block getInsts] {
            if {![info exists place_before([$inst getName])] && "cell new [$inst getName] [[$inst getMaster] getName]" ni $changes} {
                lappend changes "cell new [$inst getName] [[$inst getMaster] getName]"
            }
        }
    } else {
        global_route -end_incremental
        puts "eco: no cell changed, the routing stands"
    }

    # Fill the rows and check the database
    filler_placement $fill_cells
    check_placement -verbose
    connect_supplies
    check_supplies
    check_macros
    set open_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
    }
    if {[llength $open_nets]} { error "[llength $open_nets] nets are not routed, first: [lrange $open_nets 0 9]" }

    # Write the changes, after those of the step before
    set out [open $reports_dir/${stage}_changes.txt w]
    if {[file exists $reports_dir/${input}_changes.txt]} {
        set in [open $reports_dir/${input}_changes.txt]
        puts -nonewline $out [read $in]
        close $in
    }
    foreach line $changes { puts $out "$step $line" }
    dict for {net reason} $reroute { puts $out "$step net $reason $net" }
    close $out

    # Save, then check the timing of the saved database in sessions of its own
    finish_stage $stage
    run_session check $stage $corner
    if {$step eq "hold_slow"} { run_session check $stage fast }
} on error {message} {
    puts "eco: FAIL ($step): $message"
    exit 1
}
puts [format "eco: PASS (%s): %s with %d cells changed and %d nets routed again, in %.1f s" $step $stage \
    [llength $changes] [dict size $reroute] [expr {([clock milliseconds] - $stage_clock) / 1000.0}]]
