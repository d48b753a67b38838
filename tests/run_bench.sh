#!/bin/bash
set -u
cd "$(dirname "$0")/.."

simulate=${SIMULATE:-tools/simulate}
if [ ! -x "$simulate" ]; then
    echo "simulator hook $simulate not found"
    echo "0 passed, 1 failed"
    exit 1
fi

log_dir=build/bench_four_state
mkdir -p "$log_dir"

# The runs of design.json, in four states, with the core period of the specification.
mapfile -t runs < <(python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ ${#runs[@]} -eq 0 ]; then
    echo "no bench runs listed in design.json"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -c 'a-z0-9\n' '_')
    # shellcheck disable=SC2086
    "$simulate" tests/bench.f occ_tb $run +period_ns=1.0 > "$log_dir/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log_dir/$name.log")" = "BENCH PASS" ]; then
        passed=$((passed + 1))
        echo "PASS $run"
    else
        failed=$((failed + 1))
        echo "FAIL $run (see $log_dir/$name.log)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
