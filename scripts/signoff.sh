#!/bin/bash
# Sign-off of both levels and the project's own checks
# Runs every check even after a failure, then lists the failures and exits nonzero.
set -uo pipefail

mkdir -p build/logs
failed=()
open=()
passed=()

# Run one check, keeping its output in build/logs
# The sign-off command exits 0 on SIGNOFF OPEN as well, so its runs pass only on SIGNOFF PASS.
check() {
    local name=$1
    shift
    echo "signoff: $name"
    local log="build/logs/signoff_$name.log"
    if ! "$@" > "$log" 2>&1; then
        failed+=("$name")
    elif [ "$1" != signoff ] || tail -n 1 "$log" | grep -q '^SIGNOFF PASS'; then
        passed+=("$name")
    elif tail -n 1 "$log" | grep -q '^SIGNOFF OPEN'; then
        open+=("$name")
    else
        failed+=("$name")
    fi
    tail -n 3 "$log"
}

# The sign-off command, the lane first since the top reads its run, then the ECO builds
check tfm_lane signoff run signoff/tfm_lane.toml --record
check tfm signoff run signoff/tfm.toml --record
check tfm_lane_eco signoff run signoff/tfm_lane_eco.toml --record
check tfm_eco signoff run signoff/tfm_eco.toml --record

# The project's own checks
check flat_timing scripts/flat_timing.sh
check clock_insertion scripts/clock_insertion.sh
check scan_shift scripts/scan_shift.sh
check four_state scripts/xprop.sh
check ir_drop scripts/ir_drop.sh
check floorplan_lane make check-lane
check floorplan_top make check-top
check route_detours env LEVEL=tfm openroad -exit -no_init -no_splash scripts/route_detours.tcl

# The same checks across both levels of the ECO build (make eco-lane eco-top-lanes)
eco_flat=(env FLAT_REPORTS=build/tfm_eco/flat_timing FLAT_TOP_NETLIST=build/tfm_eco/10_final.v
    "FLAT_TOP_SPEF=build/tfm_eco/10_final_{corner}.spef" FLAT_LANE_NETLIST=build/tfm_lane_eco/10_final.v
    "FLAT_LANE_SPEF=build/tfm_lane_eco/10_final_{corner}.spef" FLAT_SDC=constraints/tfm_eco.sdc FLAT_RESULT_BIT=live)
check eco_flat_timing "${eco_flat[@]}" scripts/flat_timing.sh
check eco_clock_insertion "${eco_flat[@]}" scripts/clock_insertion.sh
check eco_scan_shift env SCAN_BUILD=build/scan_sim_eco LANE_NETLIST=build/tfm_lane_eco/10_final.v \
    TOP_NETLIST=build/tfm_eco/10_final.v scripts/scan_shift.sh
check eco_ir_drop env IR_OUT=build/tfm_eco/ir_drop scripts/ir_drop.sh build/tfm_lane_eco/10_final.odb build/tfm_eco/10_final.odb

echo "signoff: ${#passed[@]} passed (${passed[*]:-none}), ${#open[@]} open (${open[*]:-none}), ${#failed[@]} failed (${failed[*]:-none})"
[ ${#failed[@]} -eq 0 ] && [ ${#open[@]} -eq 0 ]
