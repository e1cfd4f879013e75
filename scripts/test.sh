#!/usr/bin/env bash
# Project test suite
#
# Runs the checks that every change must pass: the cases against the model,
# the lane testbench at three sizes, the four-state simulation, signoff's lock, design, bench, coverage
# and mutant checks at both levels, the lane flow through global placement
# with its floorplan check, and signoff's early constraint checks at both
# levels. The invalid-delay ECO's patched copy gets its cases, lane testbench,
# the check that it leaves the top's RTL alone, and signoff's function checks at both levels. Independent jobs run side by side.

set -u
cd "$(dirname "$0")/.."

out=build/test
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-4}

declare -A pids
start_job() {
    local name=$1
    shift
    echo "test: start $name"
    ( "$@" ) > "$out/$name.log" 2>&1 &
    pids[$name]=$!
}

# Sign-off verdicts of --only runs are PARTIAL at best
signoff_partial() {
    local log=$1
    grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^\(FAIL\|ERROR\) ' "$log"
}

# Make the ECO's patched copy once, ahead of the jobs that read it
echo "test: make eco-src"
make eco-src > "$out/eco_src.log" 2>&1
eco_src=$?

# Start the independent jobs
start_job cases python3 model/gen_cases.py --check
start_job lane_tb scripts/run_lane_tb.sh
start_job four_state scripts/xprop.sh
start_job signoff_tfm signoff run signoff/tfm.toml --only lock,design,bench,coverage,mutants \
    --out build/test/signoff_tfm -j "$threads"
start_job signoff_tfm_lane signoff run signoff/tfm_lane.toml --only lock,design,bench,coverage,mutants \
    --out build/test/signoff_tfm_lane -j "$threads"
start_job flow_lane make ci-lane THREADS="$threads"
start_job synth_top make synth-top
eco_jobs=(eco_cases eco_lane_tb eco_top_rtl signoff_tfm_eco signoff_tfm_lane_eco)
# The ECO top keeps the routed top as it is, which holds only while the patches leave the top's
# own RTL alone: the check passes on the patched copy and fails on a copy with one file changed.
eco_top_rtl() {
    python3 scripts/eco_top_rtl.py design.json designs/tfm_lane.json build/eco/src || return 1
    local bad=build/test/eco_top_rtl_bad
    rm -rf "$bad" && mkdir -p "$bad" && cp -r build/eco/src/. "$bad/" || return 1
    echo "// changed" >> "$bad/rtl/tfm_distributor.sv"
    if python3 scripts/eco_top_rtl.py design.json designs/tfm_lane.json "$bad"; then
        echo "test: eco_top_rtl passed a copy with rtl/tfm_distributor.sv changed"
        return 1
    fi
    echo "test: eco_top_rtl failed on the changed copy, as it must"
}
if [ "$eco_src" -eq 0 ]; then
    start_job eco_top_rtl eco_top_rtl
    start_job eco_cases make eco-cases
    start_job eco_lane_tb make eco-lane-tb
    start_job signoff_tfm_eco signoff run signoff/tfm_eco.toml --only lock,design,bench,coverage,mutants \
        --out build/test/signoff_tfm_eco -j "$threads"
    start_job signoff_tfm_lane_eco signoff run signoff/tfm_lane_eco.toml --only lock,design,bench,coverage,mutants \
        --out build/test/signoff_tfm_lane_eco -j "$threads"
fi

# Wait for each job and judge it
declare -A status
for name in cases lane_tb four_state signoff_tfm signoff_tfm_lane flow_lane synth_top "${eco_jobs[@]}"; do
    if [ -n "${pids[$name]:-}" ]; then
        wait "${pids[$name]}"
        status[$name]=$?
    else
        status[$name]=1
        echo "test: $name could not run, because make eco-src failed" > "$out/$name.log"
        tail -n 20 "$out/eco_src.log" >> "$out/$name.log"
    fi
    echo "test: $name finished with exit code ${status[$name]}"
done

# Early constraint checks need the placed lane and the synthesized top
if [ "${status[flow_lane]}" -eq 0 ]; then
    start_job early_tfm_lane signoff run signoff/tfm_lane.toml --early build/tfm_lane/5_global_place.odb \
        --out build/test/early_tfm_lane -j "$threads"
fi
if [ "${status[synth_top]}" -eq 0 ]; then
    start_job early_tfm signoff run signoff/tfm.toml --early build/tfm/1_synth.v \
        --out build/test/early_tfm -j "$threads"
fi
for name in early_tfm_lane early_tfm; do
    if [ -n "${pids[$name]:-}" ]; then
        wait "${pids[$name]}"
        status[$name]=$?
        echo "test: $name finished with exit code ${status[$name]}"
    else
        status[$name]=1
        echo "test: $name could not run, because its input was not built" > "$out/$name.log"
    fi
done

# Judge sign-off runs by their verdict lines as well as their exit codes
for name in signoff_tfm signoff_tfm_lane signoff_tfm_eco signoff_tfm_lane_eco early_tfm_lane early_tfm; do
    if [ "${status[$name]}" -eq 0 ] && ! signoff_partial "$out/$name.log"; then
        status[$name]=1
    fi
done

# Summary
passed=0
failed=0
for name in cases lane_tb four_state signoff_tfm signoff_tfm_lane flow_lane synth_top "${eco_jobs[@]}" \
        early_tfm_lane early_tfm; do
    if [ "${status[$name]}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $out/$name.log)"
        tail -n 20 "$out/$name.log" | sed 's/^/    /'
    fi
done
for name in signoff_tfm signoff_tfm_lane signoff_tfm_eco signoff_tfm_lane_eco early_tfm_lane early_tfm; do
    grep -h '^\(PASS\|FAIL\|ERROR\|OPEN\) \|^SIGNOFF\|figures:' "$out/$name.log" 2>/dev/null | sed "s/^/    $name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
