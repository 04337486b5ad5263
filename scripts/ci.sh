#!/bin/bash
# CI steps: sign-off function checks, the flow through global placement,
# early constraint checks on the placed database and the floorplan check.
set -u
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/ci}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "build/ci-logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 15 "build/ci-logs/$name.log"
}

mkdir -p build/ci-logs

step function make ci-function
step place make FLOW_BUILD="$build" ci-place
step early make FLOW_BUILD="$build" ci-early

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
