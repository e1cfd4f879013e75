# Top global route, repair and antennas
source flow/common.tcl
source flow/top/views.tcl
source flow/antenna.tcl
source flow/top/route_layers.tcl

set diode_cell sky130_fd_sc_hd__diode_2

# Gate area on macro inputs
# The SRAMs' LEFs and the lane's abstract carry no antenna values, so a long net into
# them would pass check_antennas here and break the rule in the GDS. Each SRAM input
# pin is given the gate area of a small cell, so that repair sees the wire. Each lane
# input gets its port buffer's (flow/antenna.tcl), as in the routed lane's abstract:
# with the small cell's area there, 38 of the first routed top's antenna misses after
# one round were lane inputs, and the true area cleared 33 of them.
set macro_gate_area 0.06
set lane_gate_area [lane_input_gate_area]

# The slow corner alone, for the reason given in flow/top/cts.tcl. Hold was repaired
# after the tree with a margin that covers the routed wires.
open_stage 7_cts.odb slow
set ::clock_tree_built 1
read_constraints constraints/tfm.sdc flow
set_placement_rc
set_placement_padding -masters $tie_cell -left 1 -right 1

# Give the macros' input pins their gate area
set pins 0
foreach master_name [list $profile_master $tile_master $lane_master] {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm hasDefaultAntennaModel]} continue
        set area [expr {$master_name eq $lane_master ? $lane_gate_area : $macro_gate_area}]
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area
        incr pins
    }
}
puts "global route: gate area on $pins macro input pins"

# Write the SRAM LEFs with the same gate areas, for the sign-off antenna check
foreach name [list $profile_master $tile_master] {
    set in [open [sram_lef $name]]
    set text [read $in]
    close $in
    regsub -all {(DIRECTION INPUT ;\s*\n)} $text "\\1      ANTENNAGATEAREA $macro_gate_area ;\n" text
    file mkdir build/kit
    set out [open build/kit/$name.lef w]
    puts -nonewline $out $text
    close $out
}

# Route globally, with the layer adjustments of flow/top/route_layers.tcl
set_top_routing_adjustments
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/8_congestion.rpt

# Repair on placement parasitics, then route every net again
# With the route's parasitics, repair routes each net that it changes at once, in an
# incremental route without extra iterations: with the north strip's margins that stopped
# with GRT-0232 (congestion too high) in run top 24. The routed-guide stage repairs slews on
# the final routes.
estimate_parasitics -placement
puts "global route: repair_design"
repair_design
detailed_placement
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports_dir/8_congestion_repair_design.rpt

# Repair antennas on the guides, ahead of timing repair
# About 4,000 diodes went onto the long top wires, and one of them took the AXI read path
# from -0.07 to -1.31 ns when it came after timing repair. Timing is repaired with the
# diodes in place instead.
# Diodes only, and the repair's own incremental route may end with overflow, since every net
# is routed again below with extra iterations: in run top 24 the repair put in 900 jumpers and
# 2,090 diodes, then routed the 10,080 nets that they touched in one incremental route, which
# dropped clock nets' non-default rules one by one to remove its overflow and had not ended
# after 50 minutes. Jumpers live only in the guides, and the full route below replaces them.
# The designed clock nets are dont_touch against repair, which also stops a diode on them
# (ODB-0373 on clock_trunk_north), so they are released for antenna repair alone.
set designed_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { lappend designed_nets [$net getName] }
}
unset_dont_touch [get_nets $designed_nets]
repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
set_dont_touch [get_nets $designed_nets]
check_placement -verbose

# Route every net again before repair
# The diodes' incremental routes leave some overflow, and with overflow present every net
# that repair changes makes the router search the congested bins again: repair_design ran
# for over half an hour without finishing its first pass on the 1.4:1 die.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports_dir/8_congestion_antennas.rpt

# Repair slew and load with margins, since the diodes and the routed wires add load
# The repair reads placement parasitics. With the route's parasitics, each net that it
# changes is routed again at once, and every such route checks the whole grid's usage: on the
# 1.4:1 die, 28,213 nets took over ten minutes without ending the first tenth. The margins
# stand for the routed wires, and the route's parasitics judge the result below.
estimate_parasitics -placement
puts "global route: repair_design and repair_timing with the diodes"
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -repair_tns 100
detailed_placement

# Route every net again
# After about 830 buffers and 1,400 resized cells, the incremental route ended with an overflow
# (GRT-0116), since it runs no extra iterations. With the lanes' obstructions over their
# whole outline, 50 extra iterations left 15 gcells over capacity in the column strips.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports_dir/8_congestion_repair_timing.rpt
check_antennas -report_file $reports_dir/8_antennas.rpt

# Check the result
connect_supplies
check_supplies
check_macros
check_constraints
estimate_parasitics -global_routing
report_stage_timing 8_global_route

# Release the designed clock nets for the antenna repair of detailed routing
foreach net_name $designed_nets { [[ord::get_db_block] findNet $net_name] setDoNotTouch 0 }

finish_stage 8_global_route
