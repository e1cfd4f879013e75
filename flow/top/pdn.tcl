# Top power grid
source flow/common.tcl
source flow/top/views.tcl

# Strap sizes
# The top's share of the static drop is 2.0% of 1.8 V, 36 mV on each net. The die draws about
# 4 x 25 mW (lanes) + 6 x 8 mW (SRAMs) + 30 mW (top) = 178 mW, or 99 mA, over 4.4 mm2. The densest
# part, a lane, draws 25 mW over 0.44 mm2, so the straps are sized for J = 3.2e-8 A/um2.
# The grid is fed at the strap ends on the die edge, and only met5 crosses the lanes and SRAMs,
# so a met5 strap of length L = 1770 um, fed at both ends, carries the current of a band as tall
# as its pitch p. At width w and 0.0285 ohm/sq its drop at the middle is
#   J x p x (0.0285 / w) x L^2 / 8 = 3.2e-8 x 54.4 x 0.0089 x 391,600 = 6.1 mV (0.34%)
# for p = 54.4 um (16 met5 tracks) and w = 3.2 um. A met1 rail (0.48 um, 0.125 ohm/sq) between
# met4 straps 55.2 um apart drops J x 2.72 x 0.26 x 55.2^2 / 8 = 0.01 mV, and a met4 strap carries
# current only to the next met5 strap, 27 um away. That leaves most of the 36 mV for vias and
# the SRAMs' and lanes' own pins. Each net then has about 45 straps fed at both ends, 1.1 mA each.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 55.2
set met4_offset 13.8
set met5_width 3.2
set met5_pitch 54.4
set met5_offset 13.6

# Feed pins are as long as a strap is wide, at each end on the die edge.
set feed_length 3.2

open_stage 2_floorplan.odb
connect_supplies

# Core grid on the top's rows
# met4 runs only over the top's own logic; the macros' obstructions cut it.
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset \
    -extend_to_boundary
add_pdn_stripe -grid top -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# Macro grid joining met5 to the lanes' and SRAMs' met4 supply pins
# Its halo keeps the top's met4 straps 10 um clear of the macros' met4 signal pins.
define_pdn_grid -name macros -macro -cells [list $lane_master $profile_master $tile_master] \
    -voltage_domains CORE -grid_over_boundary -halo {10 10 10 10}
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Put the supply pins at the strap ends on the die edge
set block [ord::get_db_block]
set die [$block getDieArea]
set length [expr {round($feed_length * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $net_name] }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set ends {}
            if {$layer eq "met5"} {
                if {[$box xMin] <= [$die xMin]} { lappend ends [list [$die xMin] [$box yMin] [expr {[$die xMin] + $length}] [$box yMax]] }
                if {[$box xMax] >= [$die xMax]} { lappend ends [list [expr {[$die xMax] - $length}] [$box yMin] [$die xMax] [$box yMax]] }
            } elseif {$layer eq "met4"} {
                if {[$box yMin] <= [$die yMin]} { lappend ends [list [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $length}]] }
                if {[$box yMax] >= [$die yMax]} { lappend ends [list [$box xMin] [expr {[$die yMax] - $length}] [$box xMax] [$die yMax]] }
            }
            foreach end $ends {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] {*}$end
                $pin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    puts "pdn: $net_name fed at $feeds strap ends"
    if {$feeds == 0} { error "pdn: $net_name has no strap on the die edge" }
}

# Check the grid
check_supplies
foreach net_name {VPWR VGND} {
    check_power_grid -net $net_name
}
finish_stage 3_pdn
