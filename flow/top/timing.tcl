# Top placed timing by mode
source flow/common.tcl
source flow/top/views.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]

open_stage $stage.odb
read_constraints constraints/tfm.sdc $mode
check_constraints
set_placement_rc
estimate_parasitics -placement

# Full paths and totals
report_stage_timing ${stage}_$mode

# The five worst endpoints, one line each
set ends [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 4]
set out [open $reports_dir/${stage}_${mode}_worst.txt w]
puts $out "slack_ns startpoint endpoint levels"
foreach path_end $ends {
    set levels 0
    foreach pin [lrange [[$path_end path] pins] 0 end-1] {
        if {[$pin is_driver]} { incr levels }
    }
    puts $out [format "%.3f %s %s %d" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $levels]
}
close $out
puts [read [open $reports_dir/${stage}_${mode}_worst.txt]]
# Report the lane links
# Fetch addresses cross to the SRAMs in one cycle, fetch data returns from the SRAMs' falling
# edge in half a cycle, and jobs and results pass the column registers.
if {$mode eq "func"} {
    set links $reports_dir/${stage}_links.rpt
    set out [open $links w]
    close $out
    foreach {label through} {
        fetch_address {u_lane*/fetch_addr* u_lane*/fetch_read}
        fetch_return  {u_lane*/fetch_xz* u_lane*/fetch_tangent*}
        job_link      {u_lane*/job_*}
        result_link   {u_lane*/res_*}
    } {
        set paths [find_timing_paths -through [get_pins $through] -path_delay max -group_path_count 1]
        set path [lindex $paths 0]
        set line [format "%-14s worst slack %7.3f ns, %s -> %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts "links: $line"
        set out [open $links a]
        puts $out $line
        close $out
        report_checks -through [get_pins $through] -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $links
    }
}
