# Flat timing of tfm and its lanes

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Inputs
# The settings live in one array because the SDC sets globals of its own (mode, period, core).
# A SPEF setting may hold {corner}, which each session replaces by its own corner.
set flat(mode) [setting FLAT_MODE func]
set flat(corner) [setting FLAT_CORNER slow]
set flat(top_netlist) [setting FLAT_TOP_NETLIST build/tfm/10_final.v]
set flat(top_spef) [string map [list "{corner}" $flat(corner)] [setting FLAT_TOP_SPEF {build/tfm/10_final_{corner}.spef}]]
set flat(lane_netlist) [setting FLAT_LANE_NETLIST build/tfm_lane/10_final.v]
set flat(lane_spef) [string map [list "{corner}" $flat(corner)] [setting FLAT_LANE_SPEF {build/tfm_lane/10_final_{corner}.spef}]]
set flat(sdc) [setting FLAT_SDC constraints/tfm.sdc]
# FLAT_RESULT_BIT says whether the lanes tie res_delay[15] low (tied, the frozen design) or
# drive it from a register (live, the ECO, with constraints/tfm_eco.sdc as FLAT_SDC).
set flat(result_bit) [setting FLAT_RESULT_BIT tied]
set flat(lane_sdc) [setting FLAT_LANE_SDC constraints/tfm_lane.sdc]
set flat(lanes) {u_lane0 u_lane1 u_lane2 u_lane3}
set flat(problems) {}
set flat(start) [clock milliseconds]

if {$flat(mode) ni {func shift} || $flat(corner) ni {slow fast} || $flat(result_bit) ni {tied live}} {
    puts "flat: PROBLEM FLAT_MODE must be func or shift, FLAT_CORNER slow or fast, FLAT_RESULT_BIT tied or live"
    puts "flat timing $flat(mode) $flat(corner): FAIL"
    exit 1
}

set cell_lib_dir [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib
set flat(cell_lib) [dict get [list \
    slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib] $flat(corner)]
set flat(sram_libs) {
    build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib
    build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
}

proc progress {message} {
    puts [format "flat: %6.1f s  %s" [expr {([clock milliseconds] - $::flat(start)) / 1000.0}] $message]
}

proc problem {message} {
    lappend ::flat(problems) $message
    puts "flat: PROBLEM $message"
}

# Run a body with the tool's report output caught in a variable
# with_output_to_variable would drop any error of the body, and run it out of the caller's scope.
proc capture {name body} {
    upvar 1 $name text
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message options]
    set text [sta::redirect_string_end]
    if {$failed} { return -options $options $message }
}

# Keep only the warning and error lines of captured tool output
proc complaints {text} {
    return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# Number of loads that a driver pin reaches, across the hierarchy
proc load_count {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr count }
        }
        $edges finish
    }
    return $count
}

proc level_of {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} { return $lane }
    return top
}

# Read both levels and link the top
proc read_design {} {
    global flat
    foreach file [list $flat(cell_lib) {*}$flat(sram_libs) $flat(top_netlist) $flat(lane_netlist) \
                      $flat(top_spef) $flat(lane_spef) $flat(sdc) /opt/signoff/sdc.tcl] {
        if {![file readable $file]} { error "missing input $file" }
    }
    progress "mode $flat(mode), corner $flat(corner)"
    progress "cells [file tail $flat(cell_lib)], SRAMs from build/kit"

    read_liberty $flat(cell_lib)
    foreach lib $flat(sram_libs) { read_liberty $lib }

    # Read the netlists, and the lane's definition after the top's instances
    # The top's netlist must not define tfm_lane itself, or the lanes would stay empty.
    if {![catch {exec grep -q -E {^\s*module\s+tfm_lane[\s(;]} $flat(top_netlist)}]} {
        error "$flat(top_netlist) defines module tfm_lane"
    }
    read_verilog $flat(top_netlist)
    read_verilog $flat(lane_netlist)
    capture link_log { link_design tfm }
    foreach line [complaints $link_log] {
        if {![string match "Warning 198:*" $line]} { problem "link: $line" }
    }
    progress "linked tfm from [file tail $flat(top_netlist)] and [file tail $flat(lane_netlist)]"

    # Check the four lane instances
    set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == tfm_lane" *] { get_full_name $cell }]]
    if {$lanes ne $flat(lanes)} { error "expected lane instances $flat(lanes), found {$lanes}" }

    # Count each level's cells, and allow a cell without a timing model only if none of
    # its pins is connected (taps)
    set sizes [dict create top 0 {*}[concat {*}[lmap lane $flat(lanes) { list $lane 0 }]]]
    set empty {}
    set connected {}
    foreach inst [sta::network_leaf_instances] {
        dict incr sizes [level_of [get_full_name $inst]]
        if {[$inst liberty_cell] ne "NULL"} continue
        set cell [[$inst cell] name]
        set pins [$inst pin_iterator]
        set used 0
        while {[$pins has_next]} {
            if {[[$pins next] net] ne "NULL"} { set used 1 }
        }
        $pins finish
        if {$used} { dict incr connected $cell } else { dict incr empty $cell }
    }
    dict for {cell count} $connected { problem "$count connected instances of $cell have no Liberty cell" }
    dict for {cell count} $empty { progress "$count unconnected instances of $cell without timing, left out" }
    set lane_sizes [lmap lane $flat(lanes) { dict get $sizes $lane }]
    if {[lindex $lane_sizes 0] == 0 || [llength [lsort -unique $lane_sizes]] != 1} {
        error "lane instances hold [join $lane_sizes {, }] cells, expected the same nonzero count"
    }
    progress "leaf cells: [dict get $sizes top] in the top, [lindex $lane_sizes 0] in each lane"
}

# Read the top's SPEF and the lane's SPEF once per lane instance
proc read_parasitics {} {
    global flat
    foreach {file design} [list $flat(top_spef) tfm $flat(lane_spef) tfm_lane] {
        # Check the corner in the file name, since the SPEF header does not give it
        if {![regexp {(slow|typical|fast)[^/]*$} $file -> named] || $named ne $flat(corner)} {
            error "$file is not named as a $flat(corner) extraction"
        }
        set in [open $file]
        set head [read $in 4000]
        close $in
        if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> name] || $name ne $design} {
            error "$file is not a SPEF of $design"
        }
    }
    capture spef_log { read_spef $flat(top_spef) }
    foreach lane $flat(lanes) {
        capture lane_log { read_spef -path $lane $flat(lane_spef) }
        append spef_log \n$lane_log
    }
    set lines [complaints $spef_log]
    foreach line [lrange $lines 0 9] { problem "read_spef: $line" }
    if {[llength $lines] > 10} { problem "read_spef: [expr {[llength $lines] - 10}] more warnings" }
    progress "parasitics from [file tail $flat(top_spef)], and [file tail $flat(lane_spef)] for each lane"
}

# Count the drivers without parasitics by level
# A driver that reaches no load (a tie cell's unused output, an SRAM read port left open)
# carries no timing, so it is counted apart and passes. A partly annotated driver is listed
# with its loads that lack parasitics, and counts against the level of its first such load.
proc check_annotation {file} {
    global flat
    capture text { report_parasitic_annotation -report_unannotated }
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
        error "report_parasitic_annotation: no totals in $file"
    }
    set section ""
    set drivers 0
    set unloaded 0
    set missing [dict create top 0 {*}[concat {*}[lmap lane $flat(lanes) { list $lane 0 }]]]
    set pending ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
        if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
        if {[string trim $line] eq ""} continue
        if {![regexp {^( +)(\S+)$} $line -> indent name] || $section eq ""} {
            error "report_parasitic_annotation: unparsed line '$line' in $file"
        }
        if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
            error "report_parasitic_annotation: unknown pin '$name' in $file"
        }
        if {[string length $indent] > 1} {
            # A load of the partly annotated driver above
            if {$section ne "partial"} { error "report_parasitic_annotation: load '$name' outside a partial driver" }
            if {$pending ne ""} { dict incr missing [level_of $name]; set pending "" }
            continue
        }
        if {$pending ne ""} { error "report_parasitic_annotation: no load listed for $pending" }
        incr drivers
        if {$section eq "partial"} { set pending $name; continue }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [load_count $pin] == 0} {
            incr unloaded
            continue
        }
        dict incr missing [level_of $name]
    }
    if {$pending ne ""} { error "report_parasitic_annotation: no load listed for $pending" }
    if {$drivers != $unannotated + $partial} {
        error "report_parasitic_annotation: $drivers drivers listed, [expr {$unannotated + $partial}] counted"
    }
    set flat(unloaded) $unloaded
    set flat(unannotated) 0
    dict for {level count} $missing {
        set flat(unannotated_$level) $count
        incr flat(unannotated) $count
        if {$count} { problem "$count nets without parasitics in $level" }
    }
    progress "parasitics: $unannotated unannotated and $partial partially annotated drivers,\
        $unloaded of them reach no load, $flat(unannotated) are signal nets"
}

# Read an SDC, stopping on any SDC warning
proc read_sdc_checked {file} {
    global flat
    rename ::sta::sta_warn ::sta::sta_warn_quiet
    proc ::sta::sta_warn {id message} { lappend ::flat(sdc_warnings) "STA-$id $message" }
    set flat(sdc_warnings) {}
    set failed [catch {capture sdc_log { read_sdc $file }} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_quiet ::sta::sta_warn
    if {$failed} { error "$file: $message" }
    foreach warning [concat $flat(sdc_warnings) [complaints $sdc_log]] { problem "$file: $warning" }
}

# Read the top's SDC with the tree built
proc read_constraints {} {
    global flat
    set ::mode $flat(mode)
    set ::clock_tree_built 1
    read_sdc_checked $flat(sdc)
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { problem "clock [get_name $clock] is not propagated" }
    }
    set names [lsort [lmap clock [all_clocks] { get_name $clock }]]
    progress "read $flat(sdc) in mode $flat(mode), clocks $names propagated"
    foreach name [array names ::clock_arrival::chosen] {
        lassign [split $name ,] clock pin
        progress "port budgets of $clock count from $pin"
    }
}

# Write the lane's constraints as OpenSTA reads them, on the lane alone
# OpenSTA links one design per session, so this runs as a session of its own.
proc write_lane_constraints {file} {
    global flat
    foreach input [list $flat(cell_lib) $flat(lane_netlist) $flat(lane_sdc) /opt/signoff/sdc.tcl] {
        if {![file readable $input]} { error "missing input $input" }
    }
    read_liberty $flat(cell_lib)
    read_verilog $flat(lane_netlist)
    link_design tfm_lane
    set ::mode $flat(mode)
    read_sdc_checked $flat(lane_sdc)
    write_sdc -no_timestamp $file
    progress "wrote $flat(lane_sdc) in mode $flat(mode) as read, to $file"
}

# Return the limits that an SDC written by write_sdc sets on the whole design
# Only these carry over to a level's own part of the flat design, so a limit on a clock,
# or on a lane's ports, stops the run. The top's ports are ports of the flat design too.
proc design_limits {file level} {
    if {![file readable $file]} { error "missing $level constraints $file" }
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    set limits [dict create]
    foreach line $lines {
        if {![regexp {^set_max_(transition|capacitance|fanout)\M} $line -> kind]} continue
        if {[regexp {^set_max_\w+ ([0-9.eE+-]+) \[current_design\]$} $line -> value]} {
            dict set limits $kind $value
        } elseif {$level ne "top" || ![regexp {^set_max_\w+ [0-9.eE+-]+ \[get_ports [^]]*\]$} $line]} {
            error "$file: a $level limit that flat timing cannot place: $line"
        }
    }
    return $limits
}

# Check the lanes' res_delay[15] against the netlist and the case analysis
# In the frozen design each lane ties the bit low, so before the SDC is read the constant must
# already be there, and the SDC must then hold every lane's pin at 0. In the ECO each lane drives
# it from a register, and no case analysis may hold it.
proc check_result_tie {stage} {
    global flat
    set pins [get_pins -quiet {u_lane*/res_delay[15]}]
    set names [lsort [lmap pin $pins { get_full_name $pin }]]
    set wanted [lmap lane $flat(lanes) { string cat $lane {/res_delay[15]} }]
    if {$names ne $wanted} {
        problem "u_lane*/res_delay\[15\] matches {$names}, expected {$wanted}"
        return
    }
    set live [expr {$flat(result_bit) eq "live"}]
    set before [llength $flat(problems)]
    foreach pin $pins {
        if {$stage eq "netlist"} {
            set drivers [get_fanin -to $pin -flat -pin_levels 1]
            set values [lsort -unique [lmap driver $drivers { sta::pin_sim_logic_value $driver }]]
            set labels [lmap driver $drivers { get_full_name $driver }]
            if {!$live && $values ne "0"} {
                problem "[get_full_name $pin] is driven by {$labels} at {$values}, not tied low: the case analysis would hide a path"
            } elseif {$live && $values in {0 1}} {
                problem "[get_full_name $pin] is driven by {$labels} at the constant $values, but the ECO drives it from a register"
            }
        } elseif {!$live && [sta::pin_case_logic_value $pin] ne "0"} {
            problem "the SDC's case analysis does not hold [get_full_name $pin] at 0"
        } elseif {$live && [sta::pin_case_logic_value $pin] in {0 1}} {
            problem "the SDC's case analysis holds [get_full_name $pin] at [sta::pin_case_logic_value $pin], hiding the ECO's path"
        }
    }
    if {[llength $flat(problems)] > $before} {
        return
    } elseif {$stage eq "netlist"} {
        progress [expr {$live ? "res_delay\[15\] of every lane is driven by a register" : "res_delay\[15\] of every lane is tied low inside the lane"}]
    } else {
        progress [expr {$live ? "no case analysis holds the 4 lanes' res_delay\[15\]" : "res_delay\[15\] case analysis holds the 4 lane pins at 0"}]
    }
}

proc save {command file} {
    capture text { uplevel 1 $command }
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    return $text
}

# Worst slack of the paths through a set of pins; empty when none is constrained
proc worst_through {pins side} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc ns {value} {
    if {[string is double -strict $value]} { return [format %.3f $value] }
    return none
}

proc time_paths {dir} {
    global flat
    set lane_pins [get_pins -quiet u_lane*/*]

    foreach side {max min} check {setup hold} {
        set report [save {report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
                              -fields {slew cap fanout} -digits 3} $dir/$check.rpt]
        if {![regexp {slack \((MET|VIOLATED)\)} $report]} { problem "no $check path in $dir/$check.rpt" }
        set worst [worst_slack -$side]
        if {abs($worst) > 1e6} {
            problem "no constrained $check path"
            set worst none
        } elseif {$worst < 0} {
            problem "$check slack [ns $worst] ns"
        }
        set flat(${check}_wns) $worst
        set flat(${check}_tns) [total_negative_slack -$side]
        set flat(${check}_violations) [sta::endpoint_violation_count $side]

        # Paths across a lane boundary
        set report [save {report_checks -through $lane_pins -path_delay $side -group_path_count 5 \
                              -format full_clock_expanded -fields {slew cap fanout} -digits 3} $dir/lane_$check.rpt]
        set worst [worst_through $lane_pins $side]
        if {$worst eq "" || ![regexp {slack \((MET|VIOLATED)\)} $report]} {
            problem "no $check path crosses a lane boundary"
            set worst none
        }
        set flat(lane_${check}_wns) $worst
        progress "$check: worst slack [ns $flat(${check}_wns)] ns, TNS [ns $flat(${check}_tns)] ns,\
            $flat(${check}_violations) violating endpoints, across lanes [ns $worst] ns"
    }
}

# Write the worst path of a check, with the session's inputs above it
proc write_excerpt {side check file} {
    global flat
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} { error "no $check path for $file" }
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    set options {-format full -fields {slew cap} -digits 3}
    capture text { report_checks -path_delay $side -from $from -to $to {*}$options }
    if {[regexp -all {slack \((MET|VIOLATED)\)} $text] != 1} { error "no single worst $check path for $file" }
    set out [open $file w]
    puts $out "Worst $check path of tfm, flat, mode $flat(mode), [file rootname [file tail $flat(cell_lib)]]"
    puts $out "Netlists [file tail $flat(top_netlist)] (tfm) and [file tail $flat(lane_netlist)] (tfm_lane),\
        parasitics [file tail $flat(top_spef)] and [file tail $flat(lane_spef)] for each lane"
    puts $out "report_checks -path_delay $side -from [get_full_name $from] -to [get_full_name $to] $options"
    puts -nonewline $out [string trimright $text]\n
    close $out
}

# Lane pins on nets that pass a lane's ports
proc boundary_pins {} {
    global flat
    set pins [dict create]
    foreach lane $flat(lanes) {
        foreach port_pin [get_pins $lane/*] {
            foreach net [get_nets -quiet -of_objects $port_pin] {
                set connected [$net connected_pin_iterator]
                while {[$connected has_next]} {
                    set pin [$connected next]
                    if {[$pin is_hierarchical]} continue
                    set name [get_full_name $pin]
                    if {[level_of $name] ne "top"} { dict set pins $name 1 }
                }
                $connected finish
            }
        }
    }
    return $pins
}

# Report the pins over their slew, capacitance and fanout limits, and return them by kind
# Every line of the report must be read, and the count of each kind must agree with OpenSTA's.
proc limit_violators {file} {
    set report [save {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3} $file]
    set found [dict create slew {} capacitance {} fanout {}]
    set kind ""
    foreach line [split $report \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
            error "unparsed line '$line' in $file"
        }
        dict lappend found $kind [list $pin $limit $value]
    }
    foreach kind {slew capacitance fanout} {
        set counted [sta::max_${kind}_violation_count]
        if {[llength [dict get $found $kind]] != $counted} {
            error "$file lists [llength [dict get $found $kind]] max $kind violations, OpenSTA counts $counted"
        }
    }
    return $found
}

# Report the worst pin of each kind, which also shows that each limit is in force
proc worst_limits {file} {
    set report [save {report_check_types -max_slew -max_capacitance -max_fanout -digits 3} $file]
    set kinds {}
    set kind ""
    foreach line [split $report \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
            error "unparsed line '$line' in $file"
        }
        dict set kinds $kind [list $pin $limit $value $slack]
    }
    foreach kind {slew capacitance} {
        if {![dict exists $kinds $kind]} { error "no max $kind section in $file" }
    }
    return $kinds
}

# Check slew, capacitance and fanout, each level against its own constraints
# The top's SDC limits act on the whole flat design, so the top's pins are checked first with
# them as read. The design limits are then set to the lane's own (none lifts the top's, which
# leaves the Liberty limits) and the lanes' pins are checked again. Lane pins on nets that pass
# a lane's ports are held to both, as the top's sign-off holds the lane's pins to its own limits.
proc check_limits {dir} {
    global flat
    set top_limits [design_limits $dir/constraints.sdc top]
    set lane_limits [design_limits [file dirname $dir]/lane_$flat(mode).sdc lane]
    foreach kind {transition capacitance fanout} {
        set words {}
        foreach level {top lane} limits [list $top_limits $lane_limits] {
            lappend words "$level [expr {[dict exists $limits $kind] ? [dict get $limits $kind] : {none}}]"
        }
        progress "max $kind on the design: [join $words {, }], besides Liberty's"
    }
    set boundary [boundary_pins]
    progress "[dict size $boundary] lane pins on nets through the lanes' ports"

    set found(top) [limit_violators $dir/limits_top.rpt]
    set worst(top) [worst_limits $dir/limits_top_worst.rpt]
    foreach kind {transition capacitance fanout} {
        if {[dict exists $lane_limits $kind]} {
            set_max_$kind [dict get $lane_limits $kind] [current_design]
        } elseif {[dict exists $top_limits $kind]} {
            set_max_$kind 1e9 [current_design]
        }
    }
    set found(lane) [limit_violators $dir/limits_lane.rpt]
    set worst(lane) [worst_limits $dir/limits_lane_worst.rpt]

    set out [open $dir/limits.rpt w]
    foreach kind {slew capacitance fanout} {
        set counted [dict create]
        foreach pass {top lane} {
            foreach row [dict get $found($pass) $kind] {
                lassign $row pin limit value
                set level [level_of $pin]
                if {[dict exists $counted $pin]} continue
                if {($pass eq "top" && ($level eq "top" || [dict exists $boundary $pin])) ||
                    ($pass eq "lane" && $level ne "top")} {
                    dict set counted $pin [list $level $pass $limit $value]
                }
            }
        }
        puts $out "max $kind, [dict size $counted] pins over the limits of their level\n"
        puts $out [format "%-50s %-8s %-6s %10s %10s" Pin Level Limits Limit Value]
        dict for {pin row} $counted { puts $out [format "%-50s %-8s %-6s %10s %10s" $pin {*}$row] }
        puts $out ""
        set levels [concat top $flat(lanes)]
        set by_level [lmap level $levels { llength [lsearch -all -index 0 -exact [dict values $counted] $level] }]
        set on_boundary 0
        foreach pin [dict keys $counted] {
            if {[dict exists $boundary $pin]} { incr on_boundary }
        }
        set flat(${kind}_violations) [dict size $counted]
        set flat(${kind}_violations_top) [lindex $by_level 0]
        set flat(${kind}_violations_lanes) [tcl::mathop::+ {*}[lrange $by_level 1 end]]
        set flat(${kind}_violations_boundary) $on_boundary
        set text [join [lmap level $levels count $by_level { string cat "$level $count" }] ", "]
        foreach pass {top lane} {
            if {[dict exists $worst($pass) $kind]} {
                lassign [dict get $worst($pass) $kind] pin limit value slack
                progress "max $kind, $pass limits: worst $pin $value (limit $limit)"
            } else {
                progress "max $kind, $pass limits: no pin has a limit"
            }
        }
        progress "max $kind violations: $flat(${kind}_violations) ($text, $on_boundary on lane ports' nets)"
        if {$flat(${kind}_violations)} { problem "$flat(${kind}_violations) max $kind violations ($text)" }
    }
    close $out
}

proc write_summary {file result} {
    global flat
    set out [open $file w]
    foreach key {mode corner setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations
                 lane_setup_wns lane_hold_wns slew_violations slew_violations_top slew_violations_lanes
                 slew_violations_boundary capacitance_violations capacitance_violations_top
                 capacitance_violations_lanes capacitance_violations_boundary fanout_violations
                 fanout_violations_top fanout_violations_lanes fanout_violations_boundary unannotated unannotated_top
                 unannotated_u_lane0 unannotated_u_lane1 unannotated_u_lane2 unannotated_u_lane3 unloaded} {
        set value [expr {[info exists flat($key)] ? $flat($key) : "none"}]
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        puts $out "$key $value"
    }
    puts $out "seconds [format %.0f [expr {([clock milliseconds] - $flat(start)) / 1000.0}]]"
    puts $out "result $result"
    close $out
}

if {[info exists flat_design_only]} return

# Lane constraints alone
if {[setting FLAT_STEP ""] eq "lane"} {
    set file [setting FLAT_REPORTS build/flat_timing]/lane_$flat(mode).sdc
    file delete $file
    if {[catch { write_lane_constraints $file } message]} { problem "stopped: $message" }
    set result [expr {[llength $flat(problems)] ? "FAIL" : "PASS"}]
    puts "flat timing lane constraints $flat(mode): $result"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

set flat(dir) [setting FLAT_REPORTS build/flat_timing]/$flat(mode)_$flat(corner)
file mkdir $flat(dir)
file delete $flat(dir)/summary.txt
set failed [catch {
    read_design
    read_parasitics
    check_annotation $flat(dir)/annotation.rpt
    check_result_tie netlist
    read_constraints
    write_sdc -no_timestamp $flat(dir)/constraints.sdc
    check_result_tie constraints
    time_paths $flat(dir)
    write_excerpt max setup $flat(dir)/worst_setup.rpt
    write_excerpt min hold $flat(dir)/worst_hold.rpt
    check_limits $flat(dir)
} message]
if {$failed} { problem "stopped: $message" }
set result [expr {[llength $flat(problems)] ? "FAIL" : "PASS"}]
write_summary $flat(dir)/summary.txt $result
progress "reports in $flat(dir)"
puts "flat timing $flat(mode) $flat(corner): $result"
exit [expr {$result eq "PASS" ? 0 : 1}]
