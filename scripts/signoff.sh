#!/bin/bash
# Full sign-off of one variant from a clean checkout: the flow to GDS, the bump check, the
# signoff command in full and the project's own checks. Every step runs; the exit status is
# non-zero if any failed.
set -u
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
build=build/$variant
logs=$build/signoff-logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 5 "$logs/$name.log"
}

step flow make VARIANT="$variant" gds
step bumps make VARIANT="$variant" bumps
step signoff signoff run signoff/capim_td.toml -D variant="$variant" --out "build/signoff/$variant"
for check in scan-flush scan-flush-test xcheck xcheck-test vt-mix vt-mix-test utilization utilization-test clock-skew clock-skew-test; do
    step "$check" make VARIANT="$variant" "$check"
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
