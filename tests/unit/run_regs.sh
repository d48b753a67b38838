#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate}
if [ ! -x "$simulate" ]; then
    echo "simulator hook $simulate not found"
    echo "0 passed, 1 failed"
    exit 1
fi

log_dir=build/unit/regs
mkdir -p "$log_dir"
export RANDOM_START_MODULE=occ_regs

# RUNS
runs=(
    "default +seed=1"
    "reg_fast +seed=2 +reg_period_ps=2333"
    "reg_faster_than_core +seed=3 +reg_period_ps=300"
    "reg_slow +seed=4 +reg_period_ps=31000"
    "lanes2 +seed=5 --param=LANES=2"
    "random_start +seed=6 --random-start=6"
)

passed=0
failed=0
for run in "${runs[@]}"; do
    name=${run%% *}
    arguments=${run#* }
    # shellcheck disable=SC2086
    "$simulate" tests/unit/regs_tb.f regs_tb $arguments > "$log_dir/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log_dir/$name.log")" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $log_dir/$name.log)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
