#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 25 "$logs/$name.log"
    fi
}

# signoff prints PARTIAL for a clean --only or --early run and exits 1 on a miss
step function make function
step xprop make xprop
step place make place
step early make early
step floorplan make check-floorplan
step slvt make check-slvt
step scan make check-scan
step cases make check-cases

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
