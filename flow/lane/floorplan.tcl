# tfm_lane floorplan
source flow/common.tcl

# Sizes
# The width follows the cell area at the utilization, and the height is chosen below.
set utilization 0.50
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set tap_distance 14.0
set pin_pitch [expr {4 * 0.68}]
set pin_group_gap [expr {8 * 0.68}]
set pin_size {1.0 0.3}

# Read the netlist
read_lefs
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints constraints/tfm_lane.sdc flow

# Drop the buffers from ABC
# Timing-driven placement buffers the nets again, and took half as long without them.
remove_buffers

# Sum the cell area as it will be after scan replacement
# area = sum(cell areas) + sum over flops of (scan twin area - flop area)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}

# Size the core for the utilization, taps and endcaps included
# Taps stand one per 2 x tap_distance of each row (checkerboard), endcaps two per row.
set endcap_width [expr {[[$db findMaster $endcap_cell] getWidth] / double($dbu)}]
set tap_share [expr {$site_width / (2 * $tap_distance)}]
proc core_width_for {rows} {
    set height [expr {$rows * $::row_height}]
    set endcap_area [expr {$rows * 2 * $::endcap_width * $::row_height}]
    return [expr {($::cell_area + $::scan_area + $endcap_area) / ($height * ($::utilization - $::tap_share))}]
}

# Choose the row count that makes the top 1.4:1
# The top puts two lanes beside the 759.92 um profile column and stacks two lanes with a
# 29.92 um channel between the 190.4 um north strip and the 522.24 um south strip, with
# margins of 9.2 um across and 10.88 um up (flow/top/floorplan.tcl), so
#   top width  = 2 x lane die width  + 769.12
#   top height = 2 x lane die height + 753.44
set top_aspect 1.4
set best_rows 0
set best_error 1e9
for {set rows 250} {$rows <= 500} {incr rows 2} {
    set lane_width [expr {[core_width_for $rows] + 2 * $margin_x}]
    set lane_height [expr {$rows * $row_height + 2 * $margin_y}]
    set aspect [expr {(2 * $lane_height + 753.44) / (2 * $lane_width + 769.12)}]
    if {abs($aspect - $top_aspect) < $best_error} {
        set best_error [expr {abs($aspect - $top_aspect)}]
        set best_rows $rows
    }
}
set core_rows $best_rows
set core_height [expr {$core_rows * $row_height}]
set core_width [core_width_for $core_rows]
set lane_width [expr {$core_width + 2 * $margin_x}]
set lane_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: %d rows make the top %.3f:1" $core_rows \
    [expr {(2 * $lane_height + 753.44) / (2 * $lane_width + 769.12)}]]

# Snap the die to two sites, so that mirrored copies keep met2 and met4 on their tracks
set snap [expr {2 * $site_width}]
set core_width [expr {ceil($core_width / $snap) * $snap}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $scan_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Spread the tie cells
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# Order the pins by interface along the east edge
# Groups run north to south: job, result, then scan, rst_n and clk at the
# middle of the edge, then settings and fetch.
proc pins_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}
set middle [pins_matching {scan_in* scan_en rst_n clk scan_mode scan_out*}]
set north [list [pins_matching res_*] [pins_matching job_*]]
set south [list [pins_matching cfg_*] [pins_matching fetch_*]]
set ordered [concat $middle {*}$north {*}$south]
if {[llength $ordered] != [llength [$block getBTerms]] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
    error "pin groups hold [llength $ordered] names for [llength [$block getBTerms]] ports"
}

# Place from the middle outwards on met3 tracks (offset 0.34 um, pitch 0.68 um)
proc place_edge_pin {name y} {
    if {$y < $::margin_y || $y > $::die_height - $::margin_y} { error "pin $name falls off the east edge" }
    set x [expr {$::die_width - [lindex $::pin_size 0] / 2}]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $x $y] -pin_size $::pin_size
}
set centre [expr {0.34 + round(($die_height / 2 - 0.34) / 0.68) * 0.68}]
set top [expr {$centre + [lsearch $middle clk] * $pin_pitch}]
set y $top
foreach name $middle {
    place_edge_pin $name $y
    set y [expr {$y - $pin_pitch}]
}
set bottom [expr {$y + $pin_pitch}]
set y $top
foreach group $north {
    set y [expr {$y + $pin_group_gap}]
    foreach name $group {
        set y [expr {$y + $pin_pitch}]
        place_edge_pin $name $y
    }
}
set y $bottom
foreach group $south {
    set y [expr {$y - $pin_group_gap}]
    foreach name $group {
        set y [expr {$y - $pin_pitch}]
        place_edge_pin $name $y
    }
}

# Add taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $endcap_cell

# Report the floorplan
set physical_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in [list $tap_cell $endcap_cell]} {
        set physical_area [expr {$physical_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr taps
    }
}
set core_area [expr {$core_width * $core_height}]
set out [open $reports_dir/2_floorplan.rpt w]
puts $out [format "die %.2f x %.2f um" $die_width $die_height]
puts $out [format "core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
puts $out [format "cell area %.0f um2, scan twins add %.0f um2" $cell_area $scan_area]
puts $out [format "taps and endcaps %d, %.0f um2" $taps $physical_area]
puts $out [format "utilization with scan, taps and endcaps %.1f%%" \
    [expr {100 * ($cell_area + $scan_area + $physical_area) / $core_area}]]
close $out
puts [read [open $reports_dir/2_floorplan.rpt]]

finish_stage 2_floorplan
