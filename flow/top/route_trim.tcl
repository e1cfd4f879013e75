# Top clock trim on global routes
# The trim of flow/top/cts.tcl balances the register trees on placement estimates. On
# the first global route of the trimmed tree, the registers spread from 4.13 to 4.71 ns
# at the slow corner, lane 0's clock pin came 0.16 ns after the other three, and ten
# upper tree nets ran 0.51 to 0.78 ns of slew. This stage splits those nets, levels the
# lane pins and trims again, all on global-route parasitics, before hold is repaired.
source flow/common.tcl
source flow/top/views.tcl
source flow/top/route_layers.tcl

# Slew above which a tree net is split, under the SDC's 0.5 ns
# At 0.4 ns two south nets of the register tree split here (clknet_4_5_0 and clknet_4_1_0
# of clock_registers) reached 0.66 and 0.64 ns on run top 42's extracted routes, with 19
# and 14 diodes on them. At 0.3 ns (runs top 43 and 44) the first of them still reached
# 0.533 ns, and splitting nets high in the tree (clknet_1_0_0 at 0.346 ns) delayed half
# of it: the trim levelled the rest up to 5.66 ns on global routes instead of 5.06 ns,
# the top's latest register came 6.025 ns after clk (limit 6.0 ns), and the later mean
# arrival took 0.7 ns from tile_ready's input budget. So the threshold stays at 0.4 ns.
set split_slew 0.4
set lane_tolerance 0.04

open_stage 8_global_route.odb slow
if {![grt::have_routes]} { error "route trim: 8_global_route.odb holds no global routes" }
set ::clock_tree_built 1
read_constraints constraints/tfm.sdc flow
set_placement_rc
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/top/clock_trim.tcl
set trim_parasitics global_routing

# The designed cells are kept from repair by dont_touch, which also stops the trim, so
# they are released for this stage and marked again at its end with the new cells
set designed_cells {}
set designed_nets {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    lappend designed_cells [$inst getName]
    $inst setDoNotTouch 0
}
set kept $designed_cells

set_top_routing_adjustments
global_route -start_incremental
estimate_parasitics -global_routing
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set roots {clock_registers axi_clk}
report_worst_slack -max -digits 3

# Split the slow tree nets, up to three times over
for {set pass 1} {$pass <= 3} {incr pass} {
    if {![trim_split $roots $split_slew]} break
    trim_update
}

# Level the lane pins, then trim the register trees below the latest arrival
trim_lanes $lanes $lane_tolerance $split_slew
trim_register_trees $roots [lmap lane $lanes { string cat clock_branch_ $lane _buffer }] [view_tree_paths]

detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/8_trim_congestion.rpt
check_placement -verbose

# Mark the designed cells and the new ones again, with their supplies connected first
connect_supplies
foreach name $designed_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
puts "route trim: [expr {[llength $designed_cells] - [llength $kept]}] clock cells added"

# Check the result
connect_supplies
check_supplies
check_macros
check_constraints
estimate_parasitics -global_routing
report_clock_skew -digits 3 > $reports_dir/8_trim_clock.rpt
report_stage_timing 8_trim

finish_stage 8_trim
