#!/usr/bin/env bash
# Block sign-off and own checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/signoff/knapweed_ha
results=$(dirname "$(make -s placed-db)")

# Run one named step and count its outcome
step() {
    local name=$1
    shift
    echo "signoff: start $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: pass $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: FAIL $name ($((SECONDS - start)) s)"
    fi
}

# Pass only on SIGNOFF PASS; an open item still counts as a miss here. With SIGNOFF_RECORD set, the run writes its
# figures to runs/signoff.csv, which later runs are compared against (the record check).
signoff_whole() {
    mkdir -p "$(dirname "$out")"
    signoff run signoff/knapweed_ha.toml -j 8 -D database=6_final.odb ${SIGNOFF_RECORD:+--record} --out "$out" \
        > "$out.log" 2>&1
    local status=$?
    tail -80 "$out.log"
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$out.log" | tail -1)
    echo "signoff: verdict ${verdict:-none}"
    [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS "* ]]
}

for name in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
    if [ ! -f "$results/$name" ]; then
        echo "signoff: FAIL, missing $results/$name"
        exit 1
    fi
done

# The sign-off compares the committed views with the ones built here
step handoff make handoff

# The whole sign-off runs in the background while the own checks run, since neither writes what the other reads; its
# longest group takes most of three hours
echo "signoff: start signoff in the background"
mkdir -p "$(dirname "$out")"
signoff_start=$SECONDS
signoff_whole > "$out.summary" 2>&1 &
signoff_job=$!

step fourstate make fourstate
step scan-shift make scan-shift NETLIST="$results/6_final.v"
step final-check make final-check
step final-floorplan make final-floorplan
# The placed block's gate also writes the placement column of the stage slack table (3_place_endpoint_slack.tsv);
# make signoff builds no other step that does (run 010 stopped here without it)
step placed-check make ci-check
step stage-slack python3 scripts/stage_slack.py --reports "$(dirname "$results" | sed 's|/results/|/reports/|')/base" \
    --run "make signoff at $(git rev-parse --short HEAD)" --out build/signoff/stage_slack.csv
step stage-margin make stage-margin

echo "signoff: wait for the whole sign-off"
if wait "$signoff_job"; then
    cat "$out.summary"
    passed=$((passed + 1))
    echo "signoff: pass signoff ($((SECONDS - signoff_start)) s)"
else
    cat "$out.summary"
    failed=$((failed + 1))
    failures+=("signoff")
    echo "signoff: FAIL signoff ($((SECONDS - signoff_start)) s)"
fi

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
