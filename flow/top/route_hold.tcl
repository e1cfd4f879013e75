# Top hold repair on global routes
# HOLD_CORNER picks the pass: fast reads 8_global_route.odb and writes 8_hold_fast.odb,
# slow reads that and writes 8_hold.odb. Each pass loads its corner alone, for the
# reason given in flow/top/cts.tcl. Hold is repaired here a second time because the
# routed clock wires move the register trees' leaves apart: the first routed top met
# hold after the tree on placement estimates (+0.053 ns) and missed it on eight
# element-table scan-data paths after routing (-0.232 ns fast, -0.399 ns slow).
source flow/common.tcl
source flow/top/views.tcl

set hold_margin 0.05
set layer_adjustments {met1 0.35 met2 0.2 met3 0.1 met4 0.05 met5 0.0}

set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
if {$corner ni {fast slow}} { error "route hold: HOLD_CORNER must be fast or slow, not \"$corner\"" }
set input [dict get {fast 8_global_route.odb slow 8_hold_fast.odb} $corner]
set stage [dict get {fast 8_hold_fast slow 8_hold} $corner]

open_stage $input $corner
if {![grt::have_routes]} { error "route hold: $input holds no global routes" }
set ::clock_tree_built 1
read_constraints constraints/tfm.sdc flow
set_placement_rc
set_placement_padding -masters $tie_cell -left 1 -right 1

# Repair hold on the global-route estimate
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
puts "route hold: repair_timing at the $corner corner"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
check_placement -verbose

# Check the result
connect_supplies
check_supplies
check_constraints
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3

finish_stage $stage
