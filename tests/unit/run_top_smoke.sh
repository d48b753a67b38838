#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate}
if [ ! -x "$simulate" ]; then
    echo "simulator hook $simulate not found"
    echo "0 passed, 1 failed"
    exit 1
fi

log_dir=build/unit/top_smoke
mkdir -p "$log_dir"

# RUNS
runs=(
    "one_pass +seed=1 +passes=1"
    "four_passes +seed=2 +passes=4"
    "two_lanes +seed=3 +passes=1 --param=LANES=2"
)

passed=0
failed=0
for run in "${runs[@]}"; do
    name=${run%% *}
    arguments=${run#* }
    # shellcheck disable=SC2086
    "$simulate" tests/unit/top_smoke_tb.f top_smoke_tb $arguments > "$log_dir/$name.log" 2>&1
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
