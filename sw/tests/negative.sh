#!/bin/sh
# Break each library check once
#
# Usage: sh sw/tests/negative.sh BUILD/tests/rbm-lib-test
# Every check is run with its expected value flipped, and the test must fail.

test_program=$1
if [ ! -x "$test_program" ]; then
    echo "negative: test program '$test_program' not found"
    exit 1
fi
log=$(mktemp "${TMPDIR:-/tmp}/lib_negative.XXXXXX")
list=$(mktemp "${TMPDIR:-/tmp}/lib_checks.XXXXXX")
trap 'rm -f "$log" "$list"' EXIT

# List the checks, each with its case
if ! "$test_program" --list > "$list"; then
    echo "negative: listing the checks failed"
    exit 1
fi
total=$(wc -l < "$list")
if [ "$total" -eq 0 ]; then
    echo "negative: no checks listed"
    exit 1
fi
echo "negative: $total checks"

# Flip each one and expect a failure
caught=0
missed=0
while read -r case_name check; do
    if "$test_program" --case "$case_name" --break "$check" > "$log" 2>&1; then
        echo "negative: $check did not fail"
        missed=$((missed + 1))
    else
        echo "negative: $check fails: $(grep -m1 -E 'FAIL|never evaluated' "$log" | sed 's/^ *//')"
        caught=$((caught + 1))
    fi
done < "$list"

echo "checks = $total"
echo "failed when flipped = $caught"
echo "passed when flipped = $missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq "$total" ]
