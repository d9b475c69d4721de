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

# Sign-off of the function: lock, design description, bench, mutants
step function signoff run signoff/vcp.toml -j "$JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Layout at full size through detailed routing; the route stage fails on
# any router violation
step layout make -j1 route

# Fill and final views, then the layout and timing checks of sign-off; an
# item that fails and is not listed in signoff/pending fails the run
step finish make -j1 finish
step layout-signoff signoff run signoff/vcp.toml -j "$JOBS" \
    --only placement,macros,grid,routing,slack,constrained --out build/signoff/ci-layout

# Floorplan and scan targets on the placed design
step floorplan make check-floorplan

# Constraints and taps before routing
step early make signoff-early

# Synthesized netlist against the RTL
step equivalence make equivalence

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
