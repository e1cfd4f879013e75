# tfm_lane power grid
source flow/common.tcl

# Strap sizes
# At 25 mW the lane draws 14 mA. Each met1 rail then carries under 0.1 mA across
# the lane, and with straps of one net every 50 um a rail drops about 10 uV
# between them, the via stacks about 30 uV. That is far inside the 18 mV (1%)
# the specification allows, so the pitch is set by met4 tracks, about 7% of which
# the straps take.
set strap_width 1.6
set strap_pitch 50.0
set strap_offset 25.0
set rail_width 0.48

open_stage 2_floorplan.odb

# Connect supplies
connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the grid: met1 rails, met4 straps that are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins met4
add_pdn_stripe -grid lane -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer met4 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -snap_to_grid
add_pdn_connect -grid lane -layers {met1 met4}
pdngen

# Check every supply pin and both nets
check_supplies
check_power_grid -net VPWR
check_power_grid -net VGND

finish_stage 3_pdn
