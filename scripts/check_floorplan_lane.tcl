# tfm_lane floorplan check
# Holds the placed lane and the flow's settings to the floorplan targets, and
# exits 1 when one is missed. START and PLACED name other databases to check.
set ::env(LEVEL) tfm_lane
source flow/common.tcl

set start_db [expr {[info exists ::env(START)] ? $::env(START) : "$build_dir/4_scan.odb"}]
set placed_db [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build_dir/5_global_place.odb"}]

# Targets
set utilization_target 50.0
set utilization_tolerance 2.0
set margin_min 2.0
set margin_max 10.0
set signal_pin_layer met3
set supply_pin_layer met4
set supply_nets {VPWR VGND}
set routing_top met4
set chains 4
set chain_spread 0.10

set failures 0
proc verdict {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

# Utilization where placement starts, taps and endcaps included
puts "check: utilization of $start_db"
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $cells / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization at placement start %.1f%% (target %.0f +- %.0f)" \
        $utilization $utilization_target $utilization_tolerance]

# Everything else on the placed lane
puts "check: floorplan of $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Keep-out ring between die and core
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
    [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
set ok 1
foreach margin $margins {
    if {[microns $margin] < $margin_min || [microns $margin] > $margin_max} { set ok 0 }
}
verdict $ok [format "core margins %s um (each %.0f to %.0f)" \
    [lmap margin $margins {format %.2f [microns $margin]}] $margin_min $margin_max]
set outside {}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName]; continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict [expr {![llength $unplaced]}] "every cell placed ([llength $unplaced] not, first: [lrange $unplaced 0 2])"
verdict [expr {![llength $outside]}] "no cell centre in the keep-out ring ([llength $outside] there, first: [lrange $outside 0 2])"
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
verdict [expr {$macros == 0}] "no macros in the lane ($macros)"

# Pins: signals on the east edge in met3, supplies in met4
set stray {}
set signals 0
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend stray "$name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    incr signals
    if {[llength $pins] != 1} { lappend stray "$name has [llength $pins] pins"; continue }
    set pin [lindex $pins 0]
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend stray "$name unplaced"; continue }
    foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $signal_pin_layer} { lappend stray "$name on $layer" }
        if {[$box xMax] != [$die xMax]} { lappend stray "$name off the east edge" }
    }
}
verdict [expr {![llength $stray]}] "$signals signal pins on the east edge in $signal_pin_layer, supplies in $supply_pin_layer ([llength $stray] stray: [lrange $stray 0 4])"
verdict [expr {[lsort $supplies] eq [lsort $supply_nets]}] "supply pins $supplies"

# Routing layers: the flow's top layer and no supply shape above it
set top_level [[[ord::get_db_tech] findLayer $routing_top] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] on [$layer getName]" }
        }
    }
}
verdict [expr {$top_layer eq $routing_top}] "flow's top routing layer $top_layer (target $routing_top)"
verdict [expr {![llength $high]}] "no supply wire above $routing_top ([llength [lsort -unique $high]] found)"

# Scan chains: trace each from scan_in through SCD and Q to scan_out
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $nets
}
proc next_stage {net} {
    set found {}
    foreach iterm [concat {*}[lmap each [buffered_nets $net] {$each getITerms}]] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SCD" || ($pin eq "D" && [$master getName] eq $::lockup_cell)} { lappend found $iterm }
    }
    return $found
}
set scan_flops 0
set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set off_enable 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] ni $enable_nets} { incr off_enable }
}
verdict [expr {$scan_flops > 0 && $off_enable == 0}] "scan_en reaches every SCE ($off_enable of $scan_flops do not)"
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set seen {}
    while {1} {
        set ports {}
        foreach each [buffered_nets $net] { lappend ports {*}[lmap bterm [$each getBTerms] {$bterm getName}] }
        if {"scan_out\[$chain\]" in $ports} break
        set next [next_stage $net]
        if {[llength $next] != 1} { lappend broken "chain $chain breaks after $length flops"; break }
        set inst [[lindex $next 0] getInst]
        if {[dict exists $seen [$inst getName]]} { lappend broken "chain $chain loops"; break }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] getName] ne $lockup_cell} { incr length }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { lappend broken "chain $chain ends open at [$inst getName]"; break }
    }
    lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
verdict [expr {![llength $broken] && $total == $scan_flops}] "$chains chains from scan_in to scan_out hold $total of $scan_flops scan flops ([join $broken {, }])"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && $longest <= (1 + $chain_spread) * $shortest}] \
    "chains balanced within [expr {round(100 * $chain_spread)}]% (lengths $lengths)"

if {$failures} {
    puts "check_floorplan_lane: $failures targets missed"
    exit 1
}
puts "check_floorplan_lane: all targets met"
