#!/bin/bash
# Runs the relaxation core testbench for both lane counts, several seeds and a random start.
set -u
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate}
if [ ! -x "$simulate" ]; then
    echo "simulator hook $simulate not found"
    echo "0 passed, 1 failed"
    exit 1
fi

log_dir=build/unit/relax
mkdir -p "$log_dir"
export RANDOM_START_MODULE=occ_sequencer

# RUNS
runs=(
    "lanes4_seed1 +seed=1"
    "lanes4_seed2 +seed=2"
    "lanes2_seed3 +seed=3 --param=LANES=2"
    "lanes2_seed4 +seed=4 --param=LANES=2"
    "random_start +seed=5 --random-start=5"
)

passed=0
failed=0
for run in "${runs[@]}"; do
    name=${run%% *}
    arguments=${run#* }
    # shellcheck disable=SC2086
    "$simulate" tests/unit/relax_tb.f relax_tb $arguments > "$log_dir/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log_dir/$name.log")" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "PASS $name"
        grep -E '^(relaxation|tile period)' "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $log_dir/$name.log)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
