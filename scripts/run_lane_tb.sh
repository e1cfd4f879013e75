#!/usr/bin/env bash
# Lane testbench runs

set -u
cd "$(dirname "$0")/.."

contexts_values=${CONTEXTS_VALUES:-"12 16 24"}
cases=${CASES:-tests/cases}
seed=${SEED:-1}
sources=${LANE_SOURCES:-$(ls rtl/tfm_lane*.sv 2>/dev/null)}
passed=0
failed=0

if [ -z "$sources" ]; then
    echo "no lane sources found (rtl/tfm_lane*.sv)"
    echo "0 passed, 1 failed"
    exit 1
fi

for contexts in $contexts_values; do
    build=build/lane_tb/CONTEXTS_$contexts
    mkdir -p "$build"

    # Build the bench with the lane at this context count
    echo "CONTEXTS $contexts: building in $build"
    if ! verilator --binary --timing -j 4 -Wno-fatal \
            --x-assign unique --x-initial unique \
            --top-module tfm_lane_tb -GCONTEXTS="$contexts" \
            -Mdir "$build" -o tfm_lane_tb \
            tb/tfm_lane_tb.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $sources \
            > "$build/build.log" 2>&1; then
        tail -n 20 "$build/build.log"
        echo "CONTEXTS $contexts: build failed, log in $build/build.log"
        failed=$((failed + 1))
        continue
    fi
    warnings=$(grep -c '^%Warning' "$build/build.log")
    echo "CONTEXTS $contexts: built with $warnings warning(s), log in $build/build.log"

    # Run it with random values in every register without a reset
    echo "CONTEXTS $contexts: running"
    start=$(date +%s)
    timeout 300 "$build/tfm_lane_tb" +cases="$cases" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        2>&1 | tee "$build/run.log"
    echo "CONTEXTS $contexts: run took $(( $(date +%s) - start )) s"
    if grep -q '^LANE PASS' "$build/run.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
