#!/bin/bash
# CI steps for each revision: sign-off function checks, the flow through global placement,
# early constraint checks on the placed database and the floorplan check.
set -u
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/ci}
variants=${VARIANTS:-base final}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    local status=0
    echo "=== $name"
    if "$@" > "build/ci-logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($((SECONDS - start)) s)"
    else
        status=1
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
    tail -n 15 "build/ci-logs/$name.log"
    return $status
}

# A step left out counts as failed.
not_run() {
    failed=$((failed + 1))
    failures+=("$1")
    echo "=== $1"
    echo "FAIL $1 (not run: $2)"
}

mkdir -p build/ci-logs

for variant in $variants; do
    case $variant in
    base)
        step function make ci-function
        step place make FLOW_BUILD="$build" ci-place
        step early make FLOW_BUILD="$build" ci-early
        ;;
    final)
        # The copy is made again even when make finds it current, so a patch that no longer
        # applies fails here and no later step reads an older copy.
        if step final-src make -B final-src; then
            step final-function make VARIANT=final ci-function
            step final-place make VARIANT=final FLOW_BUILD="$build-final" ci-place
            step final-early make VARIANT=final FLOW_BUILD="$build-final" ci-early
        else
            for name in final-function final-place final-early; do
                not_run "$name" "final-src failed"
            done
        fi
        ;;
    *)
        not_run "$variant" "no CI steps for this revision"
        ;;
    esac
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
