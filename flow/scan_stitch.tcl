# Scan chain stitching by location
# Sourced after global placement, with the design loaded. A level can set
# scan_chains, scan_first_chain, scan_band and scan_sync_first before sourcing.

if {![info exists scan_chains]} { set scan_chains 4 }
if {![info exists scan_first_chain]} { set scan_first_chain 0 }
if {![info exists scan_band]} { set scan_band 20.0 }
if {![info exists scan_sync_first]} { set scan_sync_first {} }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Collect the scan flops by clock net
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} { error "[$inst getName] is already stitched" }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "[$inst getName] has no clock" }
    set box [$inst getBBox]
    lappend flops [list $inst [$clock getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

# Flag synchronizer first stages, which must never end a chain
# A flop counts as one when its name matches scan_sync_first, or when its D is
# driven straight from a port or from a flop of another clock.
proc first_stage {inst clock} {
    foreach pattern $::scan_sync_first {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set driver_clock [$driver findITerm CLK]
        if {$driver_clock ne "NULL" && [$driver_clock getNet] ne "NULL" &&
            [[$driver_clock getNet] getName] ne $clock} { return 1 }
    }
    return 0
}

# Order each clock's flops in a snake of horizontal bands, clocks one after another
set clocks {}
foreach flop $flops { dict lappend clocks [lindex $flop 1] $flop }
set ordered {}
dict for {clock members} $clocks {
    set bands {}
    foreach flop $members { dict lappend bands [expr {int([lindex $flop 3] / $scan_band)}] $flop }
    set reverse 0
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 2 [dict get $bands $band]]
        if {$reverse} { set row [lreverse $row] }
        lappend ordered {*}$row
        set reverse [expr {!$reverse}]
    }
}

# Cut the snake into balanced chains
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
}

# Run each chain from the end nearer its scan input
set index 0
foreach members $chains {
    set port [$block findBTerm scan_in\[[expr {$scan_first_chain + $index}]\]]
    if {$port eq "NULL"} { error "no port scan_in\[[expr {$scan_first_chain + $index}]\]" }
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set head [lindex $members 0]
    set tail [lindex $members end]
    if {hypot([lindex $tail 2] - $px, [lindex $tail 3] - $py) < hypot([lindex $head 2] - $px, [lindex $head 3] - $py)} {
        lset chains $index [lreverse $members]
    }
    incr index
}

# Move a synchronizer first stage off the end of each clock's run in a chain
# A first stage's Q may feed only its second stage and scan paths that case analysis
# blocks. At a chain's end it would feed scan_out, and where the clock changes it would
# feed the lockup latch, whose D no case analysis blocks. So each run of one clock ends
# in another flop of that clock, which is moved there from earlier in the run.
set index 0
foreach members $chains {
    set last [expr {[llength $members] - 1}]
    for {set end 0} {$end <= $last} {incr end} {
        set clock [lindex $members $end 1]
        if {$end < $last && [lindex $members [expr {$end + 1}] 1] eq $clock} continue
        if {![first_stage [lindex $members $end 0] $clock]} continue
        set swap -1
        for {set position [expr {$end - 1}]} {$position >= 0} {incr position -1} {
            if {[lindex $members $position 1] ne $clock} break
            if {![first_stage [lindex $members $position 0] $clock]} { set swap $position; break }
        }
        if {$swap < 0} { error "chain $index has a run of $clock that holds first stages only" }
        set moved [lindex $members $swap]
        set members [linsert [lreplace $members $swap $swap] $end $moved]
    }
    lset chains $index $members
    incr index
}

# Stitch SCD to the previous Q, with a lockup latch where the clock changes
# The latch opens while the launching clock is low, so the capturing clock's
# edge meets data held from the launch edge half a period earlier.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set report {}
set lockups 0
set index 0
foreach members $chains {
    set chain [expr {$scan_first_chain + $index}]
    set previous [port_net scan_in\[$chain\]]
    set previous_clock ""
    set crossings 0
    foreach flop $members {
        lassign $flop inst clock x y
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$crossings]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
            set previous [scan_net_of [$latch findITerm Q]]
            $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $latch setPlacementStatus PLACED
            incr crossings
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [scan_net_of [$inst findITerm Q]]
        set previous_clock $clock
    }

    # Hand the last Q to scan_out, and drop the tie that held the port low
    set port [$block findBTerm scan_out\[$chain\]]
    if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used && [[$tie getMaster] getName] eq $tie_cell} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old
        }
    }
    lappend report [list $chain [llength $members] $crossings \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
    incr index
}
connect_supplies

# Report the chains and check their balance
set lengths {}
foreach line $report { lappend lengths [lindex $line 1] }
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set out [open $reports_dir/scan_chains.rpt w]
puts $out "chain flops lockups first last"
foreach line $report { puts $out [join $line " "] }
puts $out "flops $count, lockup latches $lockups, longest $longest, shortest $shortest"
close $out
set out [open $build_dir/scan_chains.txt w]
set index 0
foreach members $chains {
    foreach flop $members { puts $out "[expr {$scan_first_chain + $index}] [[lindex $flop 0] getName]" }
    incr index
}
close $out
puts "scan_stitch: $count flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches"
if {$longest > 1.1 * $shortest} { error "scan chains differ by more than 10%" }
