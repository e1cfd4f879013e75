# Top floorplan
source flow/common.tcl
source flow/top/views.tcl
source flow/top/pins.tcl

# Outline in um, for the lane of 642.16 x 1055.36
# The lane band holds two lanes above each other with a plain channel between them,
# and the central column beside it holds the four profile macros with four equal gaps, the
# fourth a channel above u_profile_xz0:
#   band   = 2 x lane height + channel               = 2 x 1055.36 + 29.92 = 2140.64
#   gap    = (band - 4 x 397.5) / 4                  = 137.66
# Every wire between the north strip and the column strips turns at the column's north end. With
# u_profile_xz0 flush with the band's top, its macro blocked met1 to met4 there, and five
# iterations of a global route of a routability-driven placement left an overflow of 10,454,
# 3,993 of it in the north strip and 5,229 over the macros; with the channel, 2,891 (runs top 20
# and 22 in runs/top_09_north_routing.rst).
#   column = 479.78 + 2 x strip, up to the site grid  = 839.96
#   core   = 2 x lane width + column                 = 2124.28 wide
#   die    = core + 2 x 4.60                          = 2133.48 wide
# The height is the largest that the die-area goal of 6.4 mm2 allows at this width, which keeps
# the aspect near 1.4:1, and the north strip takes what the south strip and the band leave:
#   die    = 6.4e6 / 2133.48                         = 2999.79 tall at most (1.406:1)
#   north  = die - 2 x 5.44 - (41.12 + 416.54 + 37.38 + 2140.64), down to a row = 350.88
# so the die is 2133.48 x 2997.44 um (1.4050:1, 6.395 mm2). The north strip's east-west tracks
# carry the control logic's wiring, so the bands below the lanes are kept to 35 um, which
# still gives the 219 cells of the writer band and the streamer's rows beside the tile pins
# room. They round up to put the tile tops on the SRAM grid and the band on a row. Lane sizes
# come from the lane's LEF, so the band, the gaps and the core follow a lane that grows or shrinks.
#
# Every north-south wire of the top passes the lane band in the two column strips, since the
# lanes and the macros block met1 to met4 and met5 runs east to west. The north strip holds the
# register file, the element table, frame control, the distributor, the reset synchronizers and
# the profile loader beside their pins (flow/top/north_region.tcl), so the strips carry only the
# lane links, the column stages, the load bus and the fetch paths. doc/plan.rst derives the strip
# width of 180 um from the nets that cross the north lanes and the met2 and met4 tracks they need.
set margin_x 4.6
set margin_y 5.44
set channel 29.92
set strip 180.0
set die_area_goal 6.4e6
set aspect_max 1.42
set writer_band 35.0
set streamer_band 35.0
set tile_gap 60.0
set halo 10.0

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins routed clean.
set sram_pitch 6.9
set sram_offset 0.8

# Rows narrower than the tap distance lose their taps, so they are cut.
set row_min_width 14.0

# Read the netlist
read_lefs
read_libraries slow
puts "floorplan: reading $build_dir/1_synth.v"
read_verilog $build_dir/1_synth.v
link_design tfm
read_constraints constraints/tfm.sdc
check_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [expr {[$cell getWidth] / double($::dbu)}] [expr {[$cell getHeight] / double($::dbu)}]]
}
proc snap {value step {rounding round}} { return [expr {[tcl::mathfunc::$rounding [expr {$value / $step}]] * $step}] }
proc to_dbu {value} { return [expr {round($value * $::dbu / 5.0) * 5}] }

# Derive the outline
lassign [size_of $lane_master] lane_width lane_height
lassign [size_of $profile_master] profile_width profile_height
lassign [size_of $tile_master] tile_width tile_height
set band [expr {2 * $lane_height + $channel}]
set gap [expr {($band - 4 * $profile_height) / 4}]
set column [snap [expr {$profile_width + 2 * $strip}] $site_width ceil]
set core_width [expr {2 * $lane_width + $column}]
set core_x [list $margin_x [expr {$margin_x + $core_width}]]

# Stack the south strip from the core's bottom edge
# Tile tops are rounded up to the SRAM grid, and the band starts on a row.
set core_bottom $margin_y
set tile_y [expr {$core_bottom + $streamer_band}]
set tile_top [expr {[snap [expr {$tile_y + $tile_height - $sram_offset}] $sram_pitch ceil] + $sram_offset}]
set tile_y [expr {$tile_top - $tile_height}]
set band_bottom [expr {$core_bottom + [snap [expr {$tile_top + $writer_band - $core_bottom}] $row_height ceil]}]
set band_top [expr {$band_bottom + $band}]
set die_width [expr {$core_width + 2 * $margin_x}]
set height_limit [expr {min($aspect_max * $die_width, $die_area_goal / $die_width)}]
set north_strip [snap [expr {$height_limit - $margin_y - $band_top}] $row_height floor]
set core_top [expr {$band_top + $north_strip}]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_top + $margin_y}]]
set core [list [lindex $core_x 0] $core_bottom [lindex $core_x 1] $core_top]
puts [format "floorplan: lane %.2f x %.2f, band %.2f, profile gap %.2f, column %.2f, north strip %.2f" \
    $lane_width $lane_height $band $gap $column $north_strip]
puts [format "floorplan: die %.2f x %.2f, core %.2f x %.2f" [lindex $die 2] [lindex $die 3] \
    $core_width [expr {$core_top - $core_bottom}]]

initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/make_tracks.tcl

# Place one macro, fixed, by its lower-left corner after orientation
proc place_fixed {name x y orientation} {
    set inst [find_macro $name]
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-20s %-4s at %9.3f %9.3f" $name $orientation $x $y]
}

# Place the lanes with their pin edges facing the column
set west [lindex $core_x 0]
set east [expr {[lindex $core_x 1] - $lane_width}]
set lane_north [expr {$band_bottom + $lane_height + $channel}]
place_fixed u_lane0 $west $lane_north R0
place_fixed u_lane1 $east $lane_north MY
place_fixed u_lane2 $west $band_bottom R0
place_fixed u_lane3 $east $band_bottom MY

# Stack the profile macros in the column from the band's bottom, a gap above each
# Each top edge moves to the nearest point of the SRAM grid, so the gaps become 57.9, 64.8
# and 57.9 um for a 60.24 um gap, and the stack may stand out of the band by up to 3.45 um.
set column_x [expr {$west + $lane_width}]
set profile_x [expr {$column_x + [snap [expr {($column - $profile_width) / 2}] $site_width floor]}]
set order {u_profile_tangent1 u_profile_xz1 u_profile_tangent0 u_profile_xz0}
foreach name $order index {0 1 2 3} {
    set top [expr {$band_bottom + $index * ($profile_height + $gap) + $profile_height}]
    set top [expr {[snap [expr {$top - $sram_offset}] $sram_pitch] + $sram_offset}]
    place_fixed $name $profile_x [expr {$top - $profile_height}] R0
}

# Place the tile macros side by side, mirrored so port 0 faces the writer band
set middle [expr {$west + [snap [expr {$core_width / 2}] $site_width]}]
place_fixed u_tile0 [expr {$middle - $tile_gap / 2 - $tile_width}] $tile_y MX
place_fixed u_tile1 [expr {$middle + $tile_gap / 2}] $tile_y MX
check_macros

# Cut rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# Cut the rows of the channel between north and south lanes
# The channel carries no logic, so the lanes' edges stay plain. A row that runs on into the
# column keeps its part beside the column.
set channel_bottom [to_dbu [expr {$band_bottom + $lane_height}]]
set channel_top [to_dbu $lane_north]
set lane_spans [list [list [to_dbu $west] [to_dbu [expr {$west + $lane_width}]]] \
                    [list [to_dbu $east] [to_dbu [expr {$east + $lane_width}]]]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} continue
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach span $lane_spans {
        lassign $span left right
        set kept {}
        foreach piece $pieces {
            lassign $piece from to
            if {$from < $left} { lappend kept [list $from [expr {min($to, $left)}]] }
            if {$to > $right} { lappend kept [list [expr {max($from, $right)}] $to] }
        }
        set pieces $kept
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach piece $pieces {
        lassign $piece from to
        set sites [expr {($to - $from) / $step}]
        if {$sites * $step < [to_dbu $row_min_width]} continue
        odb::dbRow_create $block ${name}_[incr cut] $site $from [$box yMin] $orient HORIZONTAL $sites $step
    }
}
puts "floorplan: $cut rows kept beside the lane channels"

# Keep global placement out of the macro channels' mouths
# Soft blockages stop only global placement, so repair buffers can still sit next to the SRAM pins.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    $blockage setSoft
}
foreach pair {{u_tile0 u_tile1} {u_profile_tangent1 u_profile_xz1} {u_profile_xz1 u_profile_tangent0}
              {u_profile_tangent0 u_profile_xz0}} {
    set lower [[find_macro [lindex $pair 0]] getBBox]
    set upper [[find_macro [lindex $pair 1]] getBBox]
    if {[lindex $pair 0] eq "u_tile0"} {
        soft_blockage [expr {[$lower xMax] / double($dbu)}] [expr {[$lower yMin] / double($dbu)}] \
            [expr {[$upper xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}]
    } else {
        soft_blockage [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
            [expr {[$lower xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]
    }
}

# Give each tied pin a tie cell of its own, so that no constant runs across the die
# The new ties stand on their loads' pins, some inside macro halos without rows, so they are
# left unplaced for global placement like every other cell.
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_cell} { $inst setPlacementStatus NONE }
}

# Place taps and close the rows
tapcell -distance 14 -tapcell_master $tap_cell -endcap_master $endcap_cell \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# Place pins by side; global placement places them again next to their cells
place_top_pins

connect_supplies
check_supplies
report_design_area
finish_stage 2_floorplan
