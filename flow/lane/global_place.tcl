# tfm_lane global placement and scan stitching
source flow/common.tcl

# Target density
# The core is sized for 50% cells, so 0.60 leaves the placer room to cluster
# the pipeline stages while keeping a sixth of the area free for repair.
set density 0.60

open_stage 4_scan.odb
read_constraints constraints/tfm_lane.sdc flow
set_placement_rc

# Place for timing
# conb_1 beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $density

# Stitch the chains by location
source flow/scan_stitch.tcl

# Check the stitched design
check_supplies
check_constraints
estimate_parasitics -placement
report_stage_timing 5_global_place

finish_stage 5_global_place
