# Top hold repair on global routes
# HOLD_CORNER picks the pass: fast reads 8_trim.odb and writes 8_hold_fast.odb,
# slow reads that and writes 8_hold.odb. Each pass loads its corner alone, for the
# reason given in flow/top/cts.tcl. Hold is repaired here a second time because the
# routed clock wires move the register trees' leaves apart: the first routed top met
# hold after the tree on placement estimates (+0.053 ns) and missed it on eight
# element-table scan-data paths after routing (-0.232 ns fast, -0.399 ns slow).
source flow/common.tcl
source flow/top/views.tcl
source flow/top/route_layers.tcl

set hold_margin 0.05
set diode_cell sky130_fd_sc_hd__diode_2

# Mark for routing again the nets that a route took far round
# Repair reads a net's length from its pins, so it can't see such a detour. The
# extra iterations of the last full route leave a few; an incremental route after
# repair, which has none, took one repeater's net of 638 um between its pins 11.3 mm
# round (2.07 ns of slew). A net is marked by taking a pin off and putting it back.
proc touch_detours {{touch 1}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set box [$net getTermBBox]
        if {$box eq "NULL"} continue
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set length 0.0
        foreach guide [$net getGuides] {
            set length [expr {$length + max([[$guide getBox] dx], [[$guide getBox] dy]) / double($dbu)}]
        }
        if {$length <= 4 * $span + 1000} continue
        incr count
        if {!$touch} {
            puts [format "route hold: %s has %.0f um of guides for %.0f um between its pins" [$net getName] $length $span]
            continue
        }
        puts [format "route hold: %s has %.0f um of guides for %.0f um between its pins, routed again" \
            [$net getName] $length $span]
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        $iterm connect $net
    }
    return $count
}

set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
if {$corner ni {fast slow}} { error "route hold: HOLD_CORNER must be fast or slow, not \"$corner\"" }
set input [dict get {fast 8_trim.odb slow 8_hold_fast.odb} $corner]
set stage [dict get {fast 8_hold_fast slow 8_hold} $corner]

open_stage $input $corner
if {![grt::have_routes]} { error "route hold: $input holds no global routes" }
set ::clock_tree_built 1
read_constraints constraints/tfm.sdc flow
set_placement_rc
set_placement_padding -masters $tie_cell -left 1 -right 1

# Repair hold on the global-route estimate
set_top_routing_adjustments
global_route -start_incremental
estimate_parasitics -global_routing
puts "route hold: repair_timing at the $corner corner"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
check_placement -verbose

# Repair slew, load and setup on the final global routes
# flow/top/global_route.tcl repairs them before its last full route, whose extra
# iterations take nets round the congested column strips. The first two routed tops
# left 1,022 and 883 pins over the slew limit at sign-off.
# Each step has an incremental route of its own. With the detours marked, both repairs and
# the hold buffers in one incremental route, the route of run top 18 stopped in the first
# timing-repair move with GRT-0228 (a horizontal edge's usage at 65,535, a count taken
# below zero).
if {$corner eq "slow"} {
    # Route again the nets that the route took far round, twice at most
    for {set pass 1} {$pass <= 2} {incr pass} {
        global_route -start_incremental
        set touched [touch_detours]
        global_route -end_incremental
        if {!$touched} break
    }
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/${stage}_electrical_before.rpt

    puts "route hold: repair_design on the final routes"
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design -slew_margin 25 -cap_margin 25
    detailed_placement
    global_route -end_incremental

    # Timing repair keeps its changes in the router's own incremental state, without an
    # incremental route of ours around it, and every net is routed again after it. Inside one,
    # run top 30's first timing-repair move stopped with GRT-0304 on a buffer that the repair
    # before it had put in (the net's guides did not reach the buffer's pin) and then GRT-0228
    # (a horizontal edge's usage at 65,534, a count taken below zero); with -skip_buffering it
    # stopped the same way. A full route costs about 25 s on the 1.4:1 die since its margins
    # no longer leave overflow. The route names its report: without one, run top 30's wrote
    # it to a file named by a stray byte in the checkout.
    puts "route hold: repair_timing on the final routes"
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100
    detailed_placement
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $reports_dir/${stage}_congestion_timing.rpt

    # Repair again the slews that timing repair leaves
    # Timing repair removes buffers as one of its moves, and on the 1.4:1 die it left a
    # 1,840 um north-south net from the tile_ready side with a slew of 1.24 ns.
    puts "route hold: repair_design after timing repair"
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design -slew_margin 25 -cap_margin 25
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion_repair.rpt
    check_placement -verbose

    # A net still far round is repaired on its routed length
    for {set pass 1} {$pass <= 2} {incr pass} {
        global_route -start_incremental
        set touched [touch_detours]
        global_route -end_incremental
        if {!$touched} break
    }
    if {[touch_detours 0]} {
        puts "route hold: the nets above are still far round after two routes, repair_design on them"
        global_route -start_incremental
        estimate_parasitics -global_routing
        repair_design -slew_margin 25 -cap_margin 25
        detailed_placement
        global_route -end_incremental
        touch_detours 0
    }
}

# Repair antennas on the final global routes
# The diodes of flow/top/global_route.tcl come before its last full route. On a copy of
# the first rebuilt top's 8_hold.odb, this repair took the nets over the ratio on the
# global routes from 399 to 8.
if {$corner eq "slow"} {
    set antennas_before [check_antennas -report_file $reports_dir/${stage}_antennas_before.rpt]
    repair_antennas $diode_cell -iterations 3 -ratio_margin 30
    set antennas_after [check_antennas -report_file $reports_dir/${stage}_antennas.rpt]
    puts "route hold: $antennas_before nets over the antenna ratio before diode repair, $antennas_after after"
    check_placement -verbose
}

# Check the result
connect_supplies
check_supplies
check_constraints
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports_dir/${stage}_electrical.rpt

finish_stage $stage
