# Top global placement
source flow/common.tcl
source flow/top/views.tcl
source flow/top/pins.tcl
source flow/top/north_region.tcl

# Target density of the top's cells
# The top's cells fill about a quarter of its rows, so the density sets how closely the placer packs
# them round their pins rather than how full the rows get. At 0.55 the register file's blob in
# the north strip routed globally but not in detail (233,086 violations after the first
# iteration, 88% of them in the north strip). At 0.45 the strip's cells covered up to 0.51 of
# its area per 100 um of width, the first global route kept 210 over capacity there and the
# detailed router left 60,444 after its first iteration and 33,748 after its sixth (runs top 23
# and 25); at 0.40, 0.46, 85, 49,331 and 11,338, with setup -0.005 ns after the tree (run top
# 27). At 0.35 the AXI read path crossed the strip through 21 buffers and missed by 4.5 ns (run
# top 19).
set density 0.40

open_stage 4_scan.odb
read_constraints constraints/tfm.sdc
set_placement_rc

# A tie cell beside some cells breaks the n-well rule (npc.2), so it keeps one site clear on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Hold the control logic in the north strip while the placer spreads the cells
set region [create_north_region]
pad_north_members 1

# Spread the cells, then place the pins next to their cells
puts "global place: first pass without pins"
global_placement -skip_io -density $density
place_top_pins

# Place again, timing-driven, with the pins fixed
# The pass keeps none of its trial buffers, which would join no region and be pushed out of
# the north strip. Repair in detailed placement buffers the nets once the region is gone.
puts "global place: timing-driven pass"
set cells [llength [[ord::get_db_block] getInsts]]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density
puts "global place: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added by the timing-driven pass"
remove_north_region $region

# Stitch the scan chains by location
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_stage_timing 5_global_place
finish_stage 5_global_place
