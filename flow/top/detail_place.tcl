# Top detailed placement
source flow/common.tcl
source flow/top/views.tcl
source flow/top/north_region.tcl

open_stage 5_global_place.odb
read_constraints constraints/tfm.sdc
set_placement_rc
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# buffer_ports skips a port that case analysis holds constant, and the flow mode holds rst_n
# and axi_aresetn at 1, so both reached their synchronizers with no buffer between (run top
# 42). The case is lifted while the ports are buffered.
puts "detail place: buffer_ports and repair_design"
set resets [get_ports {rst_n axi_aresetn}]
# The buffer is the lane's port buffer: by default buffer_ports took the delay cell
# clkdlybuf4s15_1, which put 0.486 ns on tile_ready's way to u_tile_streamer.free_q, the
# worst path of run top 43 after the routed-database repair.
unset_case_analysis $resets
buffer_ports -buffer_cell $port_buffer
set_case_analysis 1 $resets
foreach port {rst_n axi_aresetn} {
    set sinks [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $sinks] != 1 || ![string match *buf* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        error "detail place: $port has no port buffer"
    }
}
repair_design
connect_supplies

# Legalize, with one site clear on each side of a tie cell (npc.2) and of the north strip's cells
set_placement_padding -masters $tie_cell -left 1 -right 1
pad_north_members 1
detailed_placement

# Repair the nets that legalization stretched, and legalize the new buffers
# Buffers that global placement left over the macros move up to about 200 um.
estimate_parasitics -placement
puts "detail place: second repair_design"
repair_design
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_macros

# Time the placed top at the slow corner
estimate_parasitics -placement
check_constraints
report_stage_timing 6_detail_place

finish_stage 6_detail_place
