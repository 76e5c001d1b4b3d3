#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count its outcome
step() {
    local name=$1
    shift
    echo "ci: start $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s)"
    fi
}

# Judge a signoff verdict line, since PARTIAL and OPEN exit 0 but FAIL does not
signoff_step() {
    local out=$1
    shift
    signoff run signoff/knapweed_ha.toml -j 8 --out "$out" "$@" > "$out.log" 2>&1
    local status=$?
    cat "$out.log"
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$out.log" | tail -1)
    echo "ci: verdict $verdict"
    [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]
}

mkdir -p build/ci

step lock signoff lock

# Run the function checks beside the flow, since neither reads the other's results
echo "ci: start function checks in the background"
signoff_step build/ci/function --only lock,design,bench,coverage,mutants > build/ci/function.out 2>&1 &
function_job=$!

step fourstate make fourstate
step scan-cases make scan-shift-cases
step rc-case make rc-case
step rc-case-cut make rc-case-cut
step margin-cases make margin-cases
step formal make formal
step flow make ci-flow

echo "ci: wait for the function checks"
if wait "$function_job"; then
    cat build/ci/function.out
    passed=$((passed + 1))
    echo "ci: pass function"
else
    cat build/ci/function.out
    failed=$((failed + 1))
    failures+=("function")
    echo "ci: FAIL function"
fi
step early signoff_step build/ci/early --early "$(make -s placed-db)"
step floorplan make check-floorplan
# Bad-input cases of the Liberty order, clock and floorplan checks (the floorplan's on the placed block)
step own-cases make own-cases

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
