#!/bin/bash
# Full sign-off of both revisions from a clean checkout: the flow to GDS, the bump check, the
# signoff command in full, the hand-off views and the project's own checks. Every step runs; the exit status is
# non-zero if any failed.
set -u
cd "$(dirname "$0")/.."

# The base first: the final drop's sign-off holds its pins and outline to the routed base.
variants=${VARIANTS:-base final}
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

for variant in $variants; do
    logs=build/$variant/signoff-logs
    mkdir -p "$logs"
    if [ "$variant" = final ]; then
        step final-src make final-src
    fi
    step "$variant-flow" make VARIANT="$variant" gds
    step "$variant-bumps" make VARIANT="$variant" bumps
    step "$variant-pins" make VARIANT="$variant" pins
    # SIGNOFF_ARGS passes more options to the signoff command, such as -j 12 or --record.
    step "$variant-signoff" signoff run signoff/capim_td.toml -D variant="$variant" --out "build/signoff/$variant" ${SIGNOFF_ARGS:-}
    step "$variant-handoff" make VARIANT="$variant" handoff
    for check in scan-flush scan-flush-test xcheck xcheck-test vt-mix vt-mix-test utilization utilization-test clock-skew clock-skew-test logic-sources logic-sources-test; do
        step "$variant-$check" make VARIANT="$variant" "$check"
    done
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
