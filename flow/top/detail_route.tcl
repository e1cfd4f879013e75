# Top detailed route, antenna repair and fill
# The steps are those of flow/detail_route.tcl, which the lane uses. The top's main
# route takes about 40 minutes and each antenna round about half an hour, so the
# database is written after the main route and after each round (9_route_main.odb,
# 9_route_round<N>.odb). A round that does not converge can then be tried again from
# the database before it by hand, without routing the whole top again; only 9_route.odb
# is the stage's result.
source flow/common.tcl
source flow/top/views.tcl

set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set antenna_rounds 3

open_stage 8_hold.odb
if {![grt::have_routes]} { error "detail route: 8_hold.odb holds no global routes" }

# Route along the global guides
# Each round of antenna repair adds diodes and routes their nets again.
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set route_args [list -output_drc $reports_dir/9_route_drc.rpt -output_maze $build_dir/logs/9_maze.log -verbose 1]
detailed_route {*}$route_args
write_db $build_dir/9_route_main.odb
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    puts "detail route: antenna repair, round $round"
    repair_antennas $diode_cell -iterations 1
    detailed_route {*}$route_args
    write_db $build_dir/9_route_round$round.odb
}
check_antennas -report_file $reports_dir/9_antennas.rpt

# Fill the rows
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

finish_stage 9_route
