# tfm constraints with the invalid-delay ECO in the lanes
# The top's constraints, constraints/tfm.sdc, in the same mode, less one line. The ECO lane
# drives res_delay[15] from the register res_delay[15]_reg, and its views carry the arc, so
# the frozen design's case analysis on the four lane pins would hide a live path through
# the column stages to tile_data[15].
source [file join [file dirname [info script]] tfm.sdc]
unset_case_analysis [get_pins {u_lane*/res_delay[15]}]
