# Top detailed route, antenna repair and fill
# The steps are those of flow/detail_route.tcl, which the lane uses. The database is
# written after the main route and after each antenna round (9_route_main.odb,
# 9_route_round<N>.odb). ROUTE_RESUME names one of them to go on from, with the steps
# after it, as the full stage would; only 9_detail.odb is the stage's result, which
# flow/eco.tcl repairs into 9_route.odb.
source flow/common.tcl
source flow/top/views.tcl
source flow/top/antenna_buffers.tcl

set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
# Antenna rounds, each routed in at most 10 iterations
# With the routed cells locked, a round on the 177 nets that the main route of the trimmed
# build left took the router from 2,652 violations to 51 in four iterations of about a minute,
# and left 11 nets over the ratio. The diodes now aim 20% under the limit.
set antenna_rounds 3
set round_iterations 10

set resume [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
if {$resume ne "" && ![regexp {^9_route_(main|round([0-9]+))$} $resume -> kind resumed_round]} {
    error "detail route: ROUTE_RESUME must be 9_route_main or 9_route_round<N>, not \"$resume\""
}

# Route along the global guides
# At most 30 iterations: on the build with the trimmed trees, two violations stayed from
# iteration 21 on, and the stubborn-tile iterations after 45 ran on one thread for over
# eight minutes each without changing the count.
set drc_report $reports_dir/9_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $build_dir/logs/9_maze.log -verbose 1 \
    -droute_end_iter 30]
# The router's report of the violations it leaves; the report of each route replaces
# the last one, so none means none left
proc route_in_detail {{iterations 30}} {
    file delete $::drc_report
    detailed_route {*}[lreplace $::route_args end end $iterations]
}
proc violation_nets {} {
    if {![file exists $::drc_report]} { return {} }
    set in [open $::drc_report]
    set text [read $in]
    close $in
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] { lappend nets $name }
    if {[regexp {violation type} $text] && ![llength $nets]} { error "detail route: violations without nets in $::drc_report" }
    return [lsort -unique $nets]
}
if {$resume eq ""} {
    open_stage 8_hold.odb
    if {![grt::have_routes]} { error "detail route: 8_hold.odb holds no global routes" }
    set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
    route_in_detail
    write_db $build_dir/9_route_main.odb
    set first 1
} else {
    # The report on disk is that of the route that wrote the database
    open_stage $resume.odb
    set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
    set first [expr {$kind eq "main" ? 1 : $resumed_round + 1}]
    puts "detail route: going on from $resume.odb"
}

# Antenna rounds
# Each round adds diodes and routes their nets again.
for {set round $first} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas]} break
    puts "detail route: antenna repair, round $round"

    # Lock the routed cells while the diodes are placed
    # Legalizing the diodes moved routed cells, and the route after it started again from
    # about 35,000 violations at five to seven minutes an iteration. Locked, the cells stay,
    # the diodes take free sites next to the pins, and only their nets are routed again.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas $diode_cell -iterations 1 -ratio_margin 20
    foreach inst $locked { $inst setPlacementStatus PLACED }
    route_in_detail $round_iterations
    write_db $build_dir/9_route_round$round.odb
}

# Route again the nets of the violations left
# Both shorts of the first trimmed build sat at a corner of u_profile_xz0, between four
# nets that pass it; with their wires removed they are routed from their guides again.
set block [ord::get_db_block]
for {set pass 1} {$pass <= 2} {incr pass} {
    set nets [violation_nets]
    if {![llength $nets]} break
    puts "detail route: [llength $nets] nets in violations routed again: $nets"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} { error "detail route: no signal net $name in the violations" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_in_detail
}
puts "detail route: violations left on [llength [violation_nets]] nets"

# Buffer the macro inputs that the antenna rounds left over the ratio
# flow/top/antenna_buffers.tcl gives the reason. The buffers' nets are routed globally in an
# incremental route and then in detail, and a diode round follows if a buffer's input is
# still over the ratio.
if {[check_antennas -report_file $reports_dir/9_antennas_rounds.rpt]} {
    global_route -start_incremental
    set nets [insert_antenna_buffers $reports_dir/9_antennas_rounds.rpt]
    if {[llength $nets]} {
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental -congestion_report_file $reports_dir/9_congestion_buffers.rpt
        puts "detail route: [llength $nets] nets of the antenna buffers routed again"
        route_in_detail $round_iterations
        if {[check_antennas]} {
            puts "detail route: antenna repair after the buffers"
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            repair_antennas $diode_cell -iterations 1 -ratio_margin 20
            foreach inst $locked { $inst setPlacementStatus PLACED }
            route_in_detail $round_iterations
        }
    } else {
        global_route -end_incremental
    }
    puts "detail route: violations left on [llength [violation_nets]] nets after the antenna buffers"
}
check_antennas -report_file $reports_dir/9_antennas.rpt

# Fill the rows
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

finish_stage 9_detail
