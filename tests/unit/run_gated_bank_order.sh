#!/bin/bash
# Runs the gated-clock cost-bank model on legal and rule-breaking access sequences.
set -u
cd "$(dirname "$0")/../.."

simulate=${SIMULATE:-tools/simulate}
if [ ! -x "$simulate" ]; then
    echo "simulator hook $simulate not found"
    echo "0 passed, 1 failed"
    exit 1
fi

log_dir=build/unit/gated_bank_order
mkdir -p "$log_dir"

# RUNS
# name, expected model error (empty where the run must pass), arguments
runs=(
    "legal||+seed=1 +sequence=legal"
    "legal_slow_clock||+seed=2 +sequence=legal +period_ns=1.6"
    "first_load_swapped|write at address 1 after a read|+seed=3 +sequence=first_load_swapped"
    "first_load_gap|write at address 11 after address 9|+seed=4 +sequence=first_load_gap"
    "read_in_load|write at address 64 after a read|+seed=5 +sequence=read_in_load"
    "arming_edge|write at address 7 after address 5|+seed=6 +sequence=arming_edge"
    "unchecked||+seed=7 +sequence=first_load_swapped +no_cost_bank_check"
)

passed=0
failed=0
for run in "${runs[@]}"; do
    IFS='|' read -r name expected arguments <<< "$run"
    # shellcheck disable=SC2086
    "$simulate" tests/unit/gated_bank_order_tb.f gated_bank_order_tb $arguments > "$log_dir/$name.log" 2>&1
    status=$?
    if [ -z "$expected" ]; then
        [ $status -eq 0 ] && [ "$(tail -n 1 "$log_dir/$name.log")" = "BENCH PASS" ]
    else
        # The model's error must fail the run, and no other error may come first.
        [ $status -ne 0 ] && grep -m 1 -i "error" "$log_dir/$name.log" | grep -q -F "$expected"
    fi
    if [ $? -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (see $log_dir/$name.log)"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
