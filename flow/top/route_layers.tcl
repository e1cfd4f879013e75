# Layer capacity adjustments of the top's global routes
# Vertical wires cross the lane band only in the column strips, since the lanes and the profile
# macros block met1 to met4 and met5 runs across, and the control logic's wiring runs east to
# west along the north strip. On the 1.4:1 die the margins of the 1.32:1 die (0.35, 0.2, 0.1,
# 0.05 on met1 to met4) left an overflow of 15,842 after five iterations, mostly on the north
# strip's east-west tracks, and with the 351 um north strip the route still overflowed, so
# met1 and met2 first gave up only a tenth (run top 18).
# In the north strip that promised met1 tracks that the detailed router could not use: run top
# 18 routed globally with no overflow, and its detailed route's first iteration left 186,486
# violations, 89% of them in the north strip, 110,544 of them shorts on met1, with 1.31 m of
# its 3.65 m of wire on met1. Runs top 22 to 29 gave the north strip higher margins of its own
# through set_global_routing_region_adjustment, and every one of them kept an overflow at the
# strip's bottom gcell row. The router gives a region's first and last gcell rows and columns
# the capacity "edge capacity - tracks of a whole gcell x (1 - adjustment)" instead of
# "edge capacity x (1 - adjustment)" (GlobalRouter::computeRegionAdjustments, read in
# OpenROAD's source): with 0.15 on met2, the bottom row kept 1 of its 13 met2 tracks, and its
# reported vertical capacity fell from 20 or 21 to 9 (6 under a met4 strap). That row is where
# every wire from the north strip turns south into the column strips, so the overflow sat at
# the strips' north ends, and where the region reached into the grid's last column and row,
# whose edges have no capacity, the same formula wrapped below zero (GRT-0113 and GRT-0114).
# The margins are therefore set for the whole die, with no region. On run top 30's tree, 50
# iterations left no overflow at 0.2 and 0.15, 0.25 and 0.2, or 0.3 and 0.2 on met1 and met2
# (the region at 0.2 and 0.15 had left 42 to 85), and kept some at the 1.32:1 die's 0.35, 0.2,
# 0.1 and 0.05; the highest set without overflow is taken, since the detailed router's
# violations in the north strip were met1 shorts (runs/top_11_region_rows.rst).
set ::top_layer_adjustments {met1 0.3 met2 0.2 met3 0.0 met4 0.0 met5 0.0}

proc set_top_routing_adjustments {} {
    foreach {layer adjustment} $::top_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    puts [format "route layers: %s on the whole die" $::top_layer_adjustments]
}
