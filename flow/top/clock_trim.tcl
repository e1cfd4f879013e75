# Trim of the top's register trees
# Sourced by flow/top/cts.tcl once the groups are padded to equal means. The tree
# builder's register trees spread over the ring of strips round the lanes and macros,
# and their leaves arrive up to 0.9 ns apart at the slow corner on placement estimates
# (3.49 to 4.38 ns), while the lanes' flops sit near the late end. The trim raises the
# early part of each tree into a window below the latest arrival: a delay cell goes in
# front of the highest buffer whose whole subtree fits below the latest arrival once
# delayed, and a leaf buffer that a delay cell can't serve is made one size smaller.
# Arrivals are the mean of early and late at the slow corner, as in
# scripts/clock_insertion.tcl, and the lanes count as their pin plus the shortest and
# longest tree paths of their timing view.

# Placement helpers, shared with flow/top/cts.tcl; block and dbu are set by the caller
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Add a clock buffer at a point, driving a new net
# The buffer is named after its net with _buffer added, since a netlist can't hold an
# instance and a net of one name.
proc add_buffer {name master x y input_net output_name} {
    set name ${name}_buffer
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block $output_name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::designed_cells $name
    lappend ::designed_nets $output_name
    return $output
}
# Shortest and longest clock tree paths of the lane's slow timing view
proc view_tree_paths {} {
    set in [open $::lane_views/tfm_lane_slow.lib]
    set text [read $in]
    close $in
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \u007b\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
            error "clock trim: no $kind in the lane's slow view"
        }
        lappend values $value
    }
    return $values
}

# Delay cells, longest first, with their delays at the slow corner driving one clock
# buffer; each round replaces a cell's figure with the mean of what it measured.
# The figures are those measured on the first trimmed top (clkbuf_4 measured 0.27 ns,
# no less than clkbuf_2, so it is not among them).
set trim_pads [dict create \
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.66 \
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.47 \
    sky130_fd_sc_hd__clkbuf_1 0.30 \
    sky130_fd_sc_hd__clkbuf_2 0.28]
# Leaf sizes, smallest first
set trim_leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trim_window 0.33
set trim_tolerance 0.02
set trim_rounds 12
# A leaf is made smaller only while its sinks' slew stays below this at the slow corner
set trim_leaf_slew 0.18

# Parasitics that the trim reads: placement in flow/top/cts.tcl, global_routing in
# flow/top/route_trim.tcl, where each update routes the changed nets again
set trim_parasitics placement
proc trim_update {} {
    detailed_placement
    if {$::trim_parasitics eq "global_routing"} {
        global_route -end_incremental
        global_route -start_incremental
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Worst slew at the input pins of a clock net, from the timer
proc trim_net_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Antenna diodes hang on the clock nets after global route; the trim leaves them be
proc trim_is_diode {inst} {
    return [string match *__diode_* [[$inst getMaster] getName]]
}

proc trim_is_buffer {inst} {
    return [regexp {__(clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

# Arrival at each register clock pin below the roots, keyed by the pin's odb name
proc trim_arrivals {} {
    set arrivals [dict create]
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk0] \
                     [get_pins -quiet -hierarchical */clk1]] {
        if {[get_property $pin direction] ne "input"} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $late eq "INF" || $early eq "" || $early eq "INF"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {($late + $early) / 2.0}]
    }
    return $arrivals
}

# The tree below a net: every buffer's children and sinks, in top-down order
proc trim_walk {net} {
    set order {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver [$current getFirstOutput]
        set node [expr {$driver eq "NULL" ? [$current getName] : [[$driver getInst] getName]}]
        set children {}
        set sinks {}
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [trim_is_diode [$iterm getInst]]} continue
            set inst [$iterm getInst]
            if {[trim_is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend children [$inst getName]
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
        lappend order [list $node $children $sinks]
    }
    return $order
}

# Subtree ranges of arrival, bottom-up over a walk
proc trim_ranges {walk arrivals} {
    set ranges [dict create]
    foreach entry [lreverse $walk] {
        lassign $entry node children sinks
        set values {}
        foreach sink $sinks {
            if {[dict exists $arrivals $sink]} { lappend values [dict get $arrivals $sink] }
        }
        foreach child $children {
            if {[dict exists $ranges $child]} { lappend values {*}[dict get $ranges $child] }
        }
        if {[llength $values]} {
            dict set ranges $node [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    return $ranges
}

# A name for a new cell and its net that neither the netlist nor an earlier trim holds
proc trim_free_name {prefix} {
    if {![info exists ::trim_names($prefix)]} { set ::trim_names($prefix) 0 }
    while 1 {
        set name $prefix[incr ::trim_names($prefix)]
        if {[$::block findInst ${name}_buffer] eq "NULL" && [$::block findNet $name] eq "NULL"} { return $name }
    }
}

# Put a delay cell in front of an instance's input A
proc trim_pad {inst_name master} {
    set inst [$::block findInst $inst_name]
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [centre_of [$inst getBBox]] x y
    incr ::trim_count
    set name [trim_free_name clock_trim]
    $input disconnect
    set output [add_buffer $name $master $x $y $net $name]
    $input connect $output
    lappend ::trim_added [list ${name}_buffer $master $inst_name]
}

# Move register pins off the trees' upper nets
# The tree builder leaves a few flops on nets that drive buffers, far from that net's
# driver (load_tangent[22]_reg 596 um away, 0.52 ns of slew at the slow corner and
# 578 ps at the typical corner after routing). Each such pin joins the nearest leaf net
# of the same tree.
proc trim_rehang {walk} {
    set leaves {}
    foreach entry $walk {
        lassign $entry node children sinks
        set inst [$::block findInst $node]
        if {[llength $children] || ![llength $sinks] || $inst eq "NULL" || ![trim_is_buffer $inst]} continue
        lappend leaves [list [[$inst findITerm X] getNet] {*}[centre_of [$inst getBBox]]]
    }
    set moved 0
    foreach entry $walk {
        lassign $entry node children sinks
        if {![llength $children]} continue
        foreach sink $sinks {
            lassign [split $sink /] inst_name pin_name
            set iterm [[$::block findInst $inst_name] findITerm $pin_name]
            lassign [centre_of [[$iterm getInst] getBBox]] x y
            set best ""
            set best_distance inf
            foreach leaf $leaves {
                lassign $leaf net leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best_distance} { set best $net; set best_distance $distance }
            }
            if {$best eq ""} { error "trim: no leaf net for $sink" }
            set from [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts [format "trim: %s from %s to %s, %.0f um from its driver" $sink $from [$best getName] $best_distance]
        }
    }
    return $moved
}

# Trim the trees below root_nets; lanes are the lane instances with their view's tree paths
proc trim_register_trees {root_nets lane_branches lane_paths} {
    set ::trim_count 0
    set walks {}
    foreach net_name $root_nets {
        set walk [trim_walk [$::block findNet $net_name]]
        if {[trim_rehang $walk]} { set walk [trim_walk [$::block findNet $net_name]] }
        lappend walks $walk
    }
    trim_update
    lassign $lane_paths lane_min lane_max
    set resized 0
    set hi ""
    for {set round 1} {$round <= $::trim_rounds} {incr round} {
        set arrivals [trim_arrivals]

        # Measure the delay cells of the last round
        if {[info exists ::trim_added] && [llength $::trim_added]} {
            set measured [dict create]
            foreach added $::trim_added {
                lassign $added name master
                set a [get_property [get_pins $name/A] arrival_max_rise]
                set x [get_property [get_pins $name/X] arrival_max_rise]
                dict lappend measured $master [expr {$x - $a}]
            }
            dict for {master delays} $measured {
                set sum 0.0
                foreach delay $delays { set sum [expr {$sum + $delay}] }
                set mean [expr {$sum / [llength $delays]}]
                puts [format "trim: %s measured %.3f ns on %d cells" $master $mean [llength $delays]]
                dict set ::trim_pads $master $mean
            }
            set ::trim_added {}
        }

        # Lanes: pin arrival plus the view's shortest and longest tree paths
        set lane_low inf
        set lane_high -inf
        foreach pin [get_pins {u_lane*/clk}] {
            set a [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
            set lane_low [expr {min($lane_low, $a + $lane_min)}]
            set lane_high [expr {max($lane_high, $a + $lane_max)}]
        }
        set values {}
        foreach walk $walks {
            foreach entry $walk {
                foreach sink [lindex $entry 2] {
                    if {[dict exists $arrivals $sink]} { lappend values [dict get $arrivals $sink] }
                }
            }
        }
        set low [expr {min([tcl::mathfunc::min {*}$values], $lane_low)}]
        set high [expr {max([tcl::mathfunc::max {*}$values], $lane_high)}]
        if {$hi eq ""} { set hi $high }
        set lo [expr {$hi - $::trim_window}]
        puts [format "trim: round %d, registers %.3f to %.3f, lanes %.3f to %.3f, window %.3f to %.3f ns" \
            $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $lane_low $lane_high $lo $hi]

        set changes 0
        # Lanes together, on all four branches
        if {$lane_low < $lo - $::trim_tolerance} {
            set room [expr {$hi - $lane_high + $::trim_tolerance}]
            set pick [trim_pick $room [expr {$lo - $lane_low}]]
            if {$pick ne ""} {
                foreach branch $lane_branches { trim_pad $branch $pick }
                incr changes
            }
        }
        foreach walk $walks {
            set ranges [trim_ranges $walk $arrivals]
            set done {}
            foreach entry $walk {
                lassign $entry node children sinks
                if {$node in $done || ![dict exists $ranges $node]} {
                    lappend done {*}$children
                    continue
                }
                lassign [dict get $ranges $node] min max
                if {$min >= $lo - $::trim_tolerance} { lappend done {*}$children; continue }
                set inst [$::block findInst $node]
                # The designed trunk, branches and group pads stay as they are; an SRAM's own
                # clock buffer may take a delay cell like any leaf
                if {$inst eq "NULL" || ![trim_is_buffer $inst]} continue
                if {$node in $::designed_cells && ![string match clock_sram_* $node]} continue
                set pick [trim_pick [expr {$hi - $max + $::trim_tolerance}] [expr {$lo - $min}]]
                if {$pick ne ""} {
                    trim_pad $node $pick
                    incr changes
                    lappend done {*}$children
                    continue
                }
                # A leaf that no delay cell fits: one size smaller, if the slew allows
                if {![llength $children] && [llength $sinks]} {
                    set master [[$inst getMaster] getName]
                    set index [lsearch $::trim_leaf_sizes $master]
                    if {$index > 0} {
                        set slew [trim_net_slew [[[$inst findITerm X] getNet] getName]]
                        if {$slew < $::trim_leaf_slew} {
                            $inst swapMaster [[ord::get_db] findMaster [lindex $::trim_leaf_sizes [expr {$index - 1}]]]
                            incr resized
                            incr changes
                        }
                    }
                }
            }
        }
        puts "trim: round $round, $changes changes"
        if {!$changes} break
        trim_update
    }
    puts "trim: $::trim_count delay cells, $resized leaves made smaller"
}

# The longest delay cell that fits in room and closes at least half the need
proc trim_pick {room need} {
    set best ""
    set best_delay 0
    dict for {master delay} $::trim_pads {
        if {$delay <= $room && $delay >= $need / 2.0 && $delay > $best_delay} {
            set best $master
            set best_delay $delay
        }
    }
    return $best
}

# Split the tree nets whose slew is over a limit
# On global routes, some of the tree builder's upper nets run 2 to 3.4 mm round the
# lanes and macros and reach 0.78 ns of slew at the slow corner. The sinks of such a
# net are parted in two groups by distance, and the group farther from the driver
# gets a buffer of its own beside its sink nearest to the group's centre. A copy of the
# driver fed from the driver's input, which keeps the group's number of stages, was
# tried instead: the longer upper nets made the latest register 0.18 ns later.
proc trim_split {root_nets limit} {
    set split 0
    foreach root $root_nets {
        foreach entry [trim_walk [$::block findNet $root]] {
            lassign $entry node
            set inst [$::block findInst $node]
            if {$inst eq "NULL" || ![trim_is_buffer $inst]} continue
            set net [[$inst findITerm X] getNet]
            set slew [trim_net_slew [$net getName]]
            if {$slew <= $limit} continue
            lassign [centre_of [$inst getBBox]] dx dy
            set points {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [trim_is_diode [$iterm getInst]]} continue
                lappend points [list $iterm {*}[centre_of [[$iterm getInst] getBBox]]]
            }
            if {[llength $points] < 2} continue
            # Two means over the sinks, seeded with the sinks nearest to and farthest from
            # the driver, which the legalizer can leave far from all of its sinks
            set by_distance [lsort -real -index 0 [lmap point $points {
                list [expr {abs([lindex $point 1] - $dx) + abs([lindex $point 2] - $dy)}] {*}[lrange $point 1 2]
            }]]
            set centres [list [lrange [lindex $by_distance 0] 1 2] [lrange [lindex $by_distance end] 1 2]]
            for {set pass 0} {$pass < 8} {incr pass} {
                set groups {{} {}}
                foreach point $points {
                    lassign $point iterm x y
                    set distances [lmap centre $centres {
                        expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
                    }]
                    set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
                    lset groups $index [concat [lindex $groups $index] [list $point]]
                }
                set centres [lmap group $groups centre $centres {
                    if {![llength $group]} { set centre } else {
                        list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
                             [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
                    }
                }]
            }
            set distances [lmap centre $centres { expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)} }]
            set index [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
            set far [lindex $groups $index]
            if {![llength $far] || [llength $far] == [llength $points]} continue
            lassign [lindex $centres $index] cx cy
            set best [lindex [lsort -real -index 0 [lmap point $far {
                list [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}] {*}[lrange $point 1 2]
            }]] 0]
            # A group far from the driver gets its buffer half way, beside the standard
            # cell nearest to the middle, so that each stage drives half the wire
            if {abs($cx - $dx) + abs($cy - $dy) > $::trim_split_reach} {
                set best [trim_cell_near [expr {($cx + $dx) / 2.0}] [expr {($cy + $dy) / 2.0}]]
            }
            incr ::trim_split_count
            set name [trim_free_name clock_split]
            set output [add_buffer $name sky130_fd_sc_hd__clkbuf_16 [lindex $best 1] [lindex $best 2] $net $name]
            foreach point $far {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr split
            puts [format "trim: %s split, slew %.3f ns, %d of %d sinks onto %s_buffer at %.0f %.0f" \
                [$net getName] $slew [llength $far] [llength $points] $name [lindex $best 1] [lindex $best 2]]
        }
    }
    return $split
}
set trim_split_count 0
# Distance from the driver beyond which a split buffer goes half way
set trim_split_reach 600.0

# The standard cell nearest to a point, as distance, x and y, for a spot that can be
# legalized near the point
proc trim_cell_near {x y} {
    set best [list inf $x $y]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
        lassign [centre_of [$inst getBBox]] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $ix $iy] }
    }
    return $best
}

# Bring the lanes' clock pins level
# The four branches are equal on placement estimates, but the routed wires are not
# (lane 0 0.16 ns late on one global route). An early lane's branch buffer, then its
# lane buffer, is made one size smaller while the branch net's slew allows; a lane more
# than a delay cell early gets one in front of its lane buffer.
proc trim_lanes {lanes tolerance limit} {
    for {set round 1} {$round <= 6} {incr round} {
        set arrivals [dict create]
        foreach lane $lanes {
            set pin [get_pins $lane/clk]
            dict set arrivals $lane [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        puts "trim: lane pins [join [lmap lane $lanes { format %.3f [dict get $arrivals $lane] }] {, }] ns"
        set changes 0
        dict for {lane arrival} $arrivals {
            set early [expr {$latest - $arrival}]
            if {$early <= $tolerance} continue
            set small [dict get $::trim_pads sky130_fd_sc_hd__clkbuf_1]
            if {$early >= $small} {
                trim_pad clock_lane_${lane}_buffer sky130_fd_sc_hd__clkbuf_1
                incr changes
                continue
            }
            foreach cell [list clock_branch_${lane}_buffer clock_lane_${lane}_buffer] {
                set inst [$::block findInst $cell]
                set master [[$inst getMaster] getName]
                set index [lsearch $::trim_leaf_sizes $master]
                if {$index <= 0} continue
                $inst swapMaster [[ord::get_db] findMaster [lindex $::trim_leaf_sizes [expr {$index - 1}]]]
                set net [[$inst findITerm X] getNet]
                estimate_parasitics -$::trim_parasitics
                if {[trim_net_slew [$net getName]] > $limit} {
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    continue
                }
                incr changes
                break
            }
        }
        if {!$changes} break
        trim_update
    }
}
