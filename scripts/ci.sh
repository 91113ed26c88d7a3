#!/usr/bin/env bash
# runs each CI step as a make target, goes on after a failure, and
# closes with the plain pass/fail line
set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
    start=$(date +%s)
    echo "=== $step"
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
        tail -n 40 "build/ci/$step.log"
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
done

for step in "${failures[@]}"; do
    echo "failed: $step (log in build/ci/$step.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
