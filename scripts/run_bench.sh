#!/usr/bin/env bash
# Top-level testbench runs
#
# Usage: scripts/run_bench.sh [test ...]
# DESIGN_SOURCES replaces rtl/*.sv and CASE_DIR replaces tests/cases.

set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

# Plusargs of every run, one run per entry
runs=(
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=backpressure +seed=2"
    "+test=core_reset"
    "+test=axi_reset"
    "+test=profile +seed=3"
    "+test=registers +seed=4"
    "+test=grids"
    "+test=ends"
    "+test=phase"
    "+test=settings"
    "+test=stall"
)

# Keep the runs named on the command line
if [ $# -gt 0 ]; then
    selected=()
    for run in "${runs[@]}"; do
        for name in "$@"; do
            case " $run " in
                *" +test=$name "*) selected+=("$run") ;;
            esac
        done
    done
    runs=("${selected[@]}")
fi

design=${DESIGN_SOURCES:-rtl/*.sv}
extra=()
if [ -n "${CASE_DIR:-}" ]; then
    extra+=("+cases=$CASE_DIR")
fi

# Build
echo "building tfm_tb with Verilator into $out/obj"
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal --top-module tfm_tb -Irtl -j 4 -Mdir "$out/obj" \
        $design tb/models/*.v tb/tfm_tb.sv > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "build failed, see $out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
echo "built in $(( $(date +%s) - start )) s, log in $out/build.log"

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/.*+test=\([^ ]*\).*/\1/')
    seed=$(echo "$run" | sed -n -e 's/.*+seed=\([^ ]*\).*/\1/p')
    log="$out/$name${seed:+_$seed}.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/Vtfm_tb" $run "${extra[@]}" +period_ns=10 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

    # Judge by the last line before the simulator's own report
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '] ERROR ' "$log"; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    figure=$(grep '^FIGURE' "$log" | head -n 1)
    printf '%-34s %s %6.2f s  %s\n' "$run" "$result" "$seconds" "$figure"
    if [ $result = FAIL ]; then
        grep -m 5 -e '] ERROR ' -e '%Error' "$log" | sed -e 's/^/    /'
        echo "    log: $log"
    fi
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
