#!/usr/bin/env bash
# Scan shift simulation on gate-level netlists

set -u
cd "$(dirname "$0")/.."

# Pick the level and its netlists
level=${1:-all}
lane_netlist=${LANE_NETLIST:-build/tfm_lane/10_final.v}
top_netlist=${TOP_NETLIST:-build/tfm/10_final.v}
case "$level" in
    lane)
        lane_netlist=${2:-$lane_netlist}
        ;;
    top)
        top_netlist=${2:-$top_netlist}
        lane_netlist=${3:-$lane_netlist}
        ;;
    all)
        ;;
    *)
        echo "usage: $0 [all|lane|top] [netlist [lane netlist]]"
        echo "       $0 lane [tfm_lane.v]"
        echo "       $0 top [tfm.v [tfm_lane.v]]"
        echo "LANE_NETLIST and TOP_NETLIST change the default netlists, SIMULATOR=icarus runs four-state;"
        echo "each chain report is the reports/scan_chains.rpt beside its netlist, or LANE_SCAN_REPORT and TOP_SCAN_REPORT"
        echo "scan shift: FAIL"
        exit 2
        ;;
esac
simulator=${SIMULATOR:-verilator}
build=${SCAN_BUILD:-build/scan_sim}
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

fail() {
    echo "$1"
    echo "scan shift: FAIL"
    exit 1
}

elapsed() {
    echo $(( $(date +%s) - $1 ))
}

# Check the tools
for tool in yosys python3 timeout sha1sum; do
    command -v "$tool" > /dev/null || fail "scan_shift: $tool not found"
done
case "$simulator" in
    verilator) command -v verilator > /dev/null || fail "scan_shift: verilator not found" ;;
    icarus) command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "scan_shift: iverilog or vvp not found" ;;
    *) fail "scan_shift: unknown SIMULATOR $simulator" ;;
esac
[ -f "$liberty" ] || fail "scan_shift: no liberty file $liberty"
mkdir -p "$build/models" || fail "scan_shift: cannot create $build"

# Write functional cell models from the liberty file
cells=$build/models/sky130_fd_sc_hd.v
if [ ! -s "$cells" ] || [ "$liberty" -nt "$cells" ]; then
    echo "scan_shift: writing cell models to $cells"
    if ! yosys -q -l "$build/models/yosys.log" \
            -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp" > /dev/null 2>&1; then
        tail -n 5 "$build/models/yosys.log"
        fail "scan_shift: yosys could not read $liberty"
    fi
    mv "$cells.tmp" "$cells"
fi
echo "scan_shift: $(grep -c '^module' "$cells") cell models from $(basename "$liberty")"
models="$cells tb/scan/scan_cells.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

run_level() {
    local name=$1 top=$2 chains=$3 bench=$4
    shift 4
    local netlists="$*"
    local dir=$build/$name
    local start
    local level_models=$models
    mkdir -p "$dir"
    [ "$name" = top ] && level_models="$models tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

    echo "scan_shift: $name: netlists $netlists"
    for netlist in $netlists; do
        [ -s "$netlist" ] || { echo "scan_shift: $name: no netlist $netlist"; return 1; }
    done

    # Trace the chains through the netlist
    start=$(date +%s)
    rm -f "$dir/trace.json" "$dir/stubs.v" "$dir/netlists.txt" "$dir"/renamed_*
    # shellcheck disable=SC2086
    python3 scripts/scan_trace.py --top "$top" --chains "$chains" --models $level_models \
        --stubs "$dir/stubs.v" --json "$dir/trace.json" --sim-list "$dir/netlists.txt" $netlists 2>&1 \
        | tee "$dir/trace.log"
    [ -s "$dir/trace.json" ] && [ -f "$dir/stubs.v" ] && [ -s "$dir/netlists.txt" ] \
        || { echo "scan_shift: $name: trace gave no result"; return 1; }
    local simulated
    simulated=$(tr '\n' ' ' < "$dir/netlists.txt")
    echo "scan_shift: $name: trace took $(elapsed "$start") s"

    # Size the shift from the longest traced chain, or from every scan flop if a chain was lost
    local longest
    longest=$(python3 -c '
import json, sys
trace = json.load(open(sys.argv[1]))
lengths = [chain.get("flops") for chain in trace["chains"]]
print(max(lengths) if lengths and None not in lengths else trace["scan_flops"])' "$dir/trace.json") \
        || { echo "scan_shift: $name: cannot read $dir/trace.json"; return 1; }
    local random_cycles=$((2 * longest + 512))
    local flush_cycles=$((longest + 256))

    # Build the bench, unless its sources are unchanged
    local sources="tb/scan/scan_driver.sv tb/scan/$bench.sv $level_models $dir/stubs.v $simulated"
    local stamp
    # shellcheck disable=SC2086
    stamp=$( (echo "$simulator"; sha1sum $sources scripts/scan_shift.sh) | sha1sum | cut -d' ' -f1)
    local binary=$dir/obj_$simulator/$bench
    start=$(date +%s)
    if [ -x "$binary" ] && [ "$(cat "$dir/obj_$simulator/stamp" 2>/dev/null)" = "$stamp" ]; then
        echo "scan_shift: $name: sources unchanged, reusing $binary"
    else
        echo "scan_shift: $name: building with $simulator, log in $dir/build.log"
        rm -rf "$dir/obj_$simulator"
        mkdir -p "$dir/obj_$simulator"
        local status
        if [ "$simulator" = verilator ]; then
            # The DFG optimizer doubles the build time on flat netlists and gains nothing here
            # shellcheck disable=SC2086
            timeout 2400 verilator --binary --timing -j 4 -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
                --x-assign unique --x-initial unique --top-module "$bench" \
                -Mdir "$dir/obj_$simulator" -o "$bench" $sources > "$dir/build.log" 2>&1
            status=$?
        else
            # shellcheck disable=SC2086
            timeout 2400 iverilog -g2012 -s "$bench" -o "$binary" $sources > "$dir/build.log" 2>&1
            status=$?
        fi
        if [ "$status" -ne 0 ] || [ ! -x "$binary" ]; then
            tail -n 20 "$dir/build.log"
            echo "scan_shift: $name: build failed with status $status (124 is a time-out)"
            return 1
        fi
        echo "$stamp" > "$dir/obj_$simulator/stamp"
        echo "scan_shift: $name: built in $(elapsed "$start") s with $(grep -c '^%Warning' "$dir/build.log") warning(s)"
    fi

    # Shift twice from random start states, or once with X starts in four-state simulation
    local streams=""
    local seeds="1 2"
    [ "$simulator" = icarus ] && seeds="1"
    for seed in $seeds; do
        local stream=$dir/stream_$seed.txt
        rm -f "$stream"
        start=$(date +%s)
        echo "scan_shift: $name: shifting $random_cycles random and $flush_cycles flush cycles, seed $seed"
        local status
        if [ "$simulator" = verilator ]; then
            timeout 1200 "$binary" +random_cycles=$random_cycles +flush_cycles=$flush_cycles +seed=$seed \
                +stream="$stream" +verilator+rand+reset+2 +verilator+seed+$seed 2>&1 \
                | tee "$dir/run_$seed.log" | grep --line-buffered '^scan_driver: [0-9]*0000 cycles\|^scan_driver: done'
            status=${PIPESTATUS[0]}
        else
            timeout 3600 vvp -n "$binary" +random_cycles=$random_cycles +flush_cycles=$flush_cycles +seed=$seed \
                +stream="$stream" 2>&1 | tee "$dir/run_$seed.log" | grep --line-buffered '^scan_driver:'
            status=${PIPESTATUS[0]}
        fi
        if [ "$status" -ne 0 ] || ! grep -q '^scan_driver: done' "$dir/run_$seed.log"; then
            tail -n 10 "$dir/run_$seed.log"
            echo "scan_shift: $name: simulation ended with status $status (124 is a time-out)"
            return 1
        fi
        echo "scan_shift: $name: seed $seed took $(elapsed "$start") s"
        streams="$streams $stream"
    done

    # Compare the streams with the trace
    # The flow's chain report lies beside each netlist, as in build/tfm_lane_eco/reports
    local report=${LANE_SCAN_REPORT:-$(dirname "$lane_netlist")/reports/scan_chains.rpt}
    local resets="rst_n"
    if [ "$name" = top ]; then
        report=${TOP_SCAN_REPORT:-$(dirname "$top_netlist")/reports/scan_chains.rpt}
        resets="rst_n and axi_aresetn"
    fi
    # shellcheck disable=SC2086
    python3 scripts/scan_check.py --trace "$dir/trace.json" --report "$report" --label "$name" \
        --resets "$resets" $streams | tee "$dir/check.log"
    grep -q '^scan_check: PASS$' "$dir/check.log"
}

result=0
if [ "$level" = lane ] || [ "$level" = all ]; then
    started=$(date +%s)
    run_level lane tfm_lane 4 tfm_lane_scan_tb "$lane_netlist" || result=1
    echo "scan_shift: lane: $( [ $result -eq 0 ] && echo passed || echo failed ) in $(elapsed "$started") s"
fi
if [ "$level" = top ] || [ "$level" = all ]; then
    started=$(date +%s)
    top_result=0
    run_level top tfm 20 tfm_scan_tb "$lane_netlist" "$top_netlist" || top_result=1
    echo "scan_shift: top: $( [ $top_result -eq 0 ] && echo passed || echo failed ) in $(elapsed "$started") s"
    [ $top_result -eq 0 ] || result=1
fi

if [ $result -eq 0 ]; then
    echo "scan shift: PASS"
else
    echo "scan shift: FAIL"
fi
exit $result
