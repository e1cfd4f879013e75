# tfm_lane abstract and timing views
# VIEW is lef, slow, typical or fast. Each corner runs in a session of its own,
# since with several corners loaded the fast view gets the slow clock-to-output.
source flow/common.tcl
source flow/antenna.tcl

set view $::env(VIEW)
set source $::env(ABSTRACT_SOURCE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

if {$view eq "lef"} {
    read_db $build_dir/$source.odb

    # Check that every input drives at least the gate area that the top gives it
    # A port whose net reaches no gate (an unused input bit) can't be harmed by the top's wire.
    set stated [lane_input_gate_area]
    set areas [input_gate_areas]
    set below {}
    set no_gate {}
    dict for {port area} $areas {
        if {$area == 0.0} {
            lappend no_gate $port
        } elseif {$area < $stated} {
            lappend below "$port $area"
        }
    }
    puts "abstract: [dict size $areas] inputs, [llength $no_gate] with no gate: $no_gate"
    if {[llength $below]} {
        error "abstract: [llength $below] inputs drive less gate area than $stated um2: [lrange $below 0 9]"
    }
    puts "abstract: every input with a gate drives at least $stated um2"
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.tmp

    # Obstruct the whole outline on every occupied layer
    # The bloated obstruction follows the extent of the lane's shapes, which routing
    # changes (one routed wire runs 0.43 um below the bottom rail), so the placed and the
    # routed abstracts would differ and the top would keep the placed one in its database.
    # No pin lies on the three edges that this widens.
    set die [[ord::get_db_block] getDieArea]
    set outline [format "RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set in [open $views_dir/$level.lef.tmp]
    set text [read $in]
    close $in
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} { error "abstract: no obstructions in the LEF" }
    set obstructions [string range $text {*}$section]
    set rectangles [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $obstructions $outline obstructions]
    set text [string replace $text {*}$section $obstructions]
    set out [open $views_dir/$level.lef.tmp w]
    puts -nonewline $out $text
    close $out
    puts "abstract: $rectangles obstructions set to the outline"

    # Give the routed lane's inputs a gate area
    # The abstract carries no antenna values, so the top's nets into the lane would pass
    # its antenna check and break the rule in the GDS. Each input gets the port buffer's
    # area, checked above as no more than it drives; the top's global route gives its
    # database the same area.
    if {[string match *final $source]} {
        set in [open $views_dir/$level.lef.tmp]
        set text [read $in]
        close $in
        set pins [regsub -all {(DIRECTION INPUT ;\n)} $text "\\1    ANTENNAGATEAREA $stated ;\n" text]
        set out [open $views_dir/$level.lef.tmp w]
        puts -nonewline $out $text
        close $out
        puts "abstract: gate area on $pins input pins"
    }
    file rename -force $views_dir/$level.lef.tmp $views_dir/$level.lef
    puts "abstract: $views_dir/$level.lef from $source"
    exit
}

# Time the lane at one corner without port drivers
# write_timing_model would count a driving cell into every arc of the view.
# A placed lane has ideal clocks; after the tree the view carries the lane's
# insertion delay, and a routed lane is timed on its extracted parasitics.
open_stage $source.odb $view
set port_drivers 0
set ::clock_tree_built [expr {$source ne "6_detail_place"}]
read_constraints constraints/tfm_lane.sdc flow
check_constraints
set_placement_rc
if {[string match *final $source]} {
    read_spef $build_dir/${source}_$view.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level $views_dir/${level}_$view.lib.tmp

# Give the clock pin the capacitance of its own net
# write_timing_model gives it the whole tree's (8.47 pF), which the top's
# clock branch would then have to drive, while the pin sees one root buffer.
report_net -digits 4 clk > $views_dir/clk_net_$view.rpt
set in [open $views_dir/clk_net_$view.rpt]
set report [read $in]
close $in
if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> clock_pin_cap] &&
    ![regexp {Total capacitance: ([0-9.]+)} $report -> clock_pin_cap]} {
    error "abstract: no capacitance for the clock net in $views_dir/clk_net_$view.rpt"
}
set in [open $views_dir/${level}_$view.lib.tmp]
set text [read $in]
close $in
if {![regsub {(pin\("clk"\) \{[^\}]*?capacitance : )[0-9.]+;} $text "\\1$clock_pin_cap;" text]} {
    error "abstract: no clock pin capacitance in the view"
}
set out [open $views_dir/${level}_$view.lib.tmp w]
puts -nonewline $out $text
close $out
puts "abstract: clock pin capacitance $clock_pin_cap pF"
file rename -force $views_dir/${level}_$view.lib.tmp $views_dir/${level}_$view.lib
puts "abstract: $views_dir/${level}_$view.lib from $source"
