# tfm_lane placed timing by mode
source flow/common.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]

open_stage $stage.odb
read_constraints constraints/tfm_lane.sdc $mode
check_constraints
set_placement_rc
estimate_parasitics -placement

# Full paths and totals
report_stage_timing ${stage}_$mode

# The five worst endpoints, one line each
set out [open $reports_dir/${stage}_${mode}_worst.txt w]
puts $out "slack_ns startpoint endpoint levels"
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set levels 0
    foreach pin [$path pins] {
        if {$pin eq $start} break
        if {[$pin is_driver]} { incr levels }
    }
    puts $out [format "%.3f %s %s %d" [sta::time_sta_ui [$path_end slack]] \
        [get_full_name $start] [get_full_name [$path_end pin]] $levels]
}
close $out
puts [read [open $reports_dir/${stage}_${mode}_worst.txt]]

# The worst endpoint of each register, for the pipeline stages that miss
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [$path_end pin]]
    regsub {(\[[0-9]+\])*_reg/[A-Z]+$} $endpoint {} register
    if {[dict exists $worst $register]} continue
    set path [$path_end path]
    set start [[$path start_path] pin]
    set levels 0
    foreach pin [$path pins] {
        if {$pin eq $start} break
        if {[$pin is_driver]} { incr levels }
    }
    dict set worst $register [format "%.3f %s %s %d" [sta::time_sta_ui [$path_end slack]] \
        $register [get_full_name $start] $levels]
}
set out [open $reports_dir/${stage}_${mode}_registers.txt w]
puts $out "slack_ns register worst_startpoint levels"
dict for {register line} $worst { puts $out $line }
close $out
puts "[dict size $worst] registers miss setup in mode $mode"

