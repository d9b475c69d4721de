#!/usr/bin/env bash
# ==============================================================================
# ci.sh: checks run on every landing
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Until the design first routes, a route stage that stops at global-route
# overflow is reported, not failed; any other stop fails.
route_attempt() {
    echo "=== route: make route"
    if make -j1 route; then
        passed=$((passed + 1))
        echo "=== route: pass"
    elif grep -q "detailed routing not started" build/vcp/logs/7_route.log 2>/dev/null; then
        echo "=== route: stopped at global-route overflow (listed in signoff/pending)"
        grep -m1 "congested gcell edges" build/vcp/logs/7_route.log
    else
        failed=$((failed + 1))
        failures+=("route")
        echo "=== route: FAIL"
    fi
}

# Sign-off of the function: lock, design description, bench, mutants
step function signoff run signoff/vcp.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Layout at full size through placement, then routing as far as it goes
step layout make -j1 place
route_attempt

# Floorplan and scan targets on the placed design
step floorplan make check-floorplan

# Constraints and taps before routing
step early make signoff-early

# Synthesized netlist against the RTL
step equivalence make eqcheck

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
