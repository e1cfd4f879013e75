# tfm_lane abstract and timing views
# VIEW is lef, slow, typical or fast. Each corner runs in a session of its own,
# since with several corners loaded the fast view gets the slow clock-to-output.
source flow/common.tcl

set view $::env(VIEW)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_detail_place"}]
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    read_db $build_dir/$source.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.tmp
    file rename -force $views_dir/$level.lef.tmp $views_dir/$level.lef
    puts "abstract: $views_dir/$level.lef from $source"
    exit
}

# Time the placed lane at one corner without port drivers
# write_timing_model would count a driving cell into every arc of the view.
open_stage $source.odb $view
set port_drivers 0
read_constraints constraints/tfm_lane.sdc flow
check_constraints
set_placement_rc
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib.tmp
file rename -force $views_dir/${level}_$view.lib.tmp $views_dir/${level}_$view.lib
puts "abstract: $views_dir/${level}_$view.lib from $source"
