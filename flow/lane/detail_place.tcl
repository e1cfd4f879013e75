# tfm_lane repair and detailed placement
source flow/common.tcl

open_stage 5_global_place.odb
read_constraints constraints/tfm_lane.sdc flow
set_placement_rc
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -buffer_cell $port_buffer
repair_design

# Legalize
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the result
connect_supplies
check_supplies
check_macros
check_constraints
estimate_parasitics -placement
report_stage_timing 6_detail_place

finish_stage 6_detail_place
