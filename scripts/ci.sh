#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# threads on the 15 cores of the CI machine
# The function run overlaps the flow while synthesis and the floorplan hold one thread. Once the block is
# placed, its checks run side by side on one thread each, beside the early run's sessions, up to
# check_threads in all. The CI_ variables lower these on a shared machine.
flow_cores=${CI_FLOW_CORES:-8}
signoff_cores=${CI_SIGNOFF_CORES:-6}
early_cores=${CI_EARLY_CORES:-4}
check_threads=${CI_CHECK_THREADS:-15}
started=$SECONDS

# Steps run in the background, so each writes its verdict to a file of its own.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if make --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $((SECONDS - start))" > "$logs/$name.result"
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$logs/$name.result"
        echo "FAIL  $name ($((SECONDS - start)) s)"
    fi
}

limit() {
    while [ "$(jobs -rp | wc -l)" -ge "$1" ]; do
        wait -n
    done
}

# Every make below reads the flow's set-up, which is written once here, before they run side by side.
step setup flow-setup

# sources alone, beside the flow
step function function SIGNOFF_CORES=$signoff_cores &
(step xprop xprop; step case-xprop case-xprop) &
(step case-slvt case-slvt; step case-floorplan-def case-floorplan-def; step case-stage-margins case-stage-margins) &
step proof proof &

# flow through global placement
# No check reads the stages' timing reports, which take about 6 minutes of the floorplan and placement.
step place global-place FLOW_CORES=$flow_cores SKIP_REPORT_METRICS=1

# checks on the placed block, the longest first
if grep -q PASS "$logs/place.result"; then
    step early early SIGNOFF_CORES=$early_cores &
    flow_cases=$(for case in tests/cases/flow_*; do echo "flow-case-$(basename "$case")"; done)
    for name in case-clock-no-tree case-clock-open-macro check-scan case-scan-inverted case-scan-cut \
            global-place-checks $flow_cases check-floorplan case-chain-on-sync case-floorplan-settings check-slvt; do
        limit $((check_threads - early_cores + 1))
        step "$name" "$name" FLOW_CORES=1 SCAN_THREADS=1 &
    done
else
    echo "FAIL  the checks on the placed block, since the flow stopped"
fi
wait

failed=$(grep -l FAIL "$logs"/*.result | wc -l)
for result in $(grep -l FAIL "$logs"/*.result); do
    name=$(basename "$result" .result)
    echo
    echo "--- $name"
    tail -n 25 "$logs/$name.log"
done
echo "$(grep -l PASS "$logs"/*.result | wc -l) passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && grep -q PASS "$logs/place.result"
