# Layer capacity adjustments of the top's global routes
# Vertical wires cross the lane band only in the column strips, since the lanes and the profile
# macros block met1 to met4 and met5 runs across, and the control logic's wiring runs east to
# west along the north strip. On the 1.4:1 die the margins of the 1.32:1 die (0.35, 0.2, 0.1,
# 0.05 on met1 to met4) left an overflow of 15,842 after five iterations, mostly on the north
# strip's east-west tracks, and with the 351 um north strip the route still overflowed, so
# elsewhere met1 and met2 give up only a tenth.
# In the north strip that promised met1 tracks that the detailed router could not use: run top
# 18 routed globally with no overflow, and its detailed route's first iteration left 186,486
# violations, 89% of them in the north strip, 110,544 of them shorts on met1, with 1.31 m of
# its 3.65 m of wire on met1. The north strip therefore gives up more of met1 and met2. The
# 1.32:1 die's margins there (0.35 and 0.2), which that die's detailed route met in 14
# iterations, left an overflow of 1,997 after five iterations and some after fifty (run top
# 23); 0.2 and 0.15 left 205 after five and none at the end of the first route (run top 24),
# while the region still reached the grid's last column and row (below). Kept off them, the
# first route of the same tree ends at 210 (run top 25), and 71 even at 0.1 and 0.1; the
# detailed router's first iteration leaves about 60,000 at 0.2 and 0.15 or at 0.35 and 0.2,
# so the margins here are not what it turns on (runs/top_10_guides.rst).
set ::top_layer_adjustments {met1 0.1 met2 0.1 met3 0.0 met4 0.0 met5 0.0}
set ::top_north_adjustments {met1 0.2 met2 0.15}

proc set_top_routing_adjustments {} {
    foreach {layer adjustment} $::top_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # The north strip runs from the highest macro edge to the die's top
    # The region stops just short of the grid's last column and row. When it reaches into them,
    # the router also reduces the edges that lead out of the grid, whose capacity is 0, and the
    # reduced capacity wraps to 65,532 or so (GRT-0113 and GRT-0114, 361 to 722 of them in runs
    # top 22 to 24); a region past the die is refused (GRT-0066), and one that ends on the last
    # column's grid line still gave one such edge. The router's gcell is 15 tracks of met2, and
    # the last column and row take what is left over.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bottom 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set bottom [expr {max($bottom, [[$inst getBBox] yMax])}] }
    }
    set die [$block getDieArea]
    set gcell [expr {15 * [[[ord::get_db_tech] findLayer met2] getPitch]}]
    set right [expr {([$die dx] / $gcell - 1) * $gcell + [$die xMin] - 1}]
    set top [expr {([$die dy] / $gcell - 1) * $gcell + [$die yMin] - 1}]
    set region [lmap value [list [$die xMin] $bottom $right $top] { expr {$value / double($dbu)} }]
    foreach {layer adjustment} $::top_north_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
    puts [format "route layers: %s, and in the north strip (%.3f %.3f %.3f %.3f) %s" \
        $::top_layer_adjustments {*}$region $::top_north_adjustments]
}
