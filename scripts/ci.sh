#!/usr/bin/env bash
# ==============================================================================
# ci.sh: checks run on every landing
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

# The three levels are laid out side by side, each flow on 8 threads
# (THREADS in flow/settings.mk), and the steps beside them share the rest of
# the 15 cores. Sign-off's layout and timing groups on the final layouts run
# in make signoff, not here: their constrained group alone took 50 and 72
# minutes a level in r39.
#
# Each stop that the specification asks of the flow fails one of the steps
# below:
#   unconstrained endpoint             early
#   constraint that matches nothing    place (its synthesis), early
#   illegal macro                      floorplan, routed
#   unconnected supply                 power-grid
#   unrouted net                       routed
#   router violation                   route, finish (the ECO's route)
#   negative slack not in pending      routed
FUNCTION_JOBS=${CI_FUNCTION_JOBS:-2}
EARLY_JOBS=${CI_EARLY_JOBS:-2}

LOGS=build/ci
LEVELS=(vcp vcp_1g25 vcp_compact)
LEVEL_STEPS=(place floorplan power-grid early route finish routed equivalence-final)
STEPS=(function)
for level in "${LEVELS[@]:1}"; do
    STEPS+=("function-$level")
done
STEPS+=(lanes8 equivalence-case)
for level in "${LEVELS[@]}"; do
    for name in "${LEVEL_STEPS[@]}"; do
        STEPS+=("$name-$level")
    done
done

rm -rf "$LOGS"
mkdir -p "$LOGS"
ci_start=$(date +%s)

elapsed() {
    local seconds=$(($(date +%s) - ci_start))
    printf '+%d:%02d' $((seconds / 60)) $((seconds % 60))
}

# step NAME COMMAND..: runs COMMAND with its output in build/ci/NAME.log and
# writes its result, time and start to build/ci/NAME.result
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "$(elapsed) $name: start $*"
    local result=PASS
    "$@" > "$LOGS/$name.log" 2>&1 || result=FAIL
    local seconds=$(($(date +%s) - start))
    echo "$result $seconds $((start - ci_start))" > "$LOGS/$name.result"
    echo "$(elapsed) $name: $result ($seconds s)"
    [ "$result" = PASS ]
}

# ------------------------------------------------------------------------------
# Machine load, sampled every 30 s
# ------------------------------------------------------------------------------

uptime > "$LOGS/load.txt"
while sleep 30; do
    echo "$(elapsed) $(cut -d' ' -f1-4 /proc/loadavg) $(free -g | awk '/^Mem/ { print $3 " GB used" }')"
done >> "$LOGS/load.txt" &
sampler=$!

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Sign-off of the function: lock, design description, bench, coverage and
# mutants of vcp; the lock, design description and bench of each other level
# at its own period
function_lane() {
    step function signoff run signoff/vcp.toml -j "$FUNCTION_JOBS" \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
    for level in "${LEVELS[@]:1}"; do
        step "function-$level" signoff run "signoff/$level.toml" -j "$FUNCTION_JOBS" \
            --only lock,design,bench --out "build/signoff/ci-function-$level"
    done
    step lanes8 make -j1 check-lanes8
}

# Floorplan and scan rules, the power grid, and the constraints and taps, all
# on the placed design while it routes
placed_lane() {
    local level=$1
    step "floorplan-$level" make -j1 GRADE="$level" check-floorplan
    step "power-grid-$level" make -j1 GRADE="$level" check-power-grid
    step "early-$level" signoff run "signoff/$level.toml" -j "$EARLY_JOBS" \
        --early "build/$level/5_place.def" --out "build/signoff/ci-early-$level"
}

# Macros, routed nets and slack of the final layout, and the proof of its
# netlist against the RTL. The proof's bad input runs on vcp alone.
final_lane() {
    local level=$1
    step "routed-$level" make -j1 GRADE="$level" check-routed
    step "equivalence-final-$level" make -j1 GRADE="$level" equivalence-final
    if [ "$level" = vcp ]; then
        step equivalence-case make -j1 GRADE="$level" case-equivalence
    fi
}

# Layout at full size through detailed routing, which stops on any router
# violation, then the hold ECO with its own detailed route, fill and the
# final netlist
layout_lane() {
    local level=$1
    step "place-$level" make -j1 GRADE="$level" place || return 1
    placed_lane "$level" &
    if step "route-$level" make -j1 GRADE="$level" route && step "finish-$level" make -j1 GRADE="$level" finish; then
        final_lane "$level"
    fi
    wait
}

pids=()
function_lane &
pids+=($!)
for level in "${LEVELS[@]}"; do
    layout_lane "$level" &
    pids+=($!)
done
wait "${pids[@]}"
kill "$sampler"
uptime >> "$LOGS/load.txt"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

passed=0
failed=0
echo
printf '%-30s %-6s %7s %8s  %s\n' step result seconds start log
for name in "${STEPS[@]}"; do
    if [ -f "$LOGS/$name.result" ]; then
        read -r result seconds start < "$LOGS/$name.result"
        start=$(printf '+%d:%02d' $((start / 60)) $((start % 60)))
    else
        result=FAIL
        seconds=-
        start="not run"
    fi
    printf '%-30s %-6s %7s %8s  %s\n' "$name" "$result" "$seconds" "$start" "$LOGS/$name.log"
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "wall time $(elapsed), load $(head -1 "$LOGS/load.txt" | sed 's/.*load average: //') at start and" \
     "$(tail -1 "$LOGS/load.txt" | sed 's/.*load average: //') at the end"

for name in "${STEPS[@]}"; do
    if [ -f "$LOGS/$name.result" ] && ! grep -q '^PASS' "$LOGS/$name.result"; then
        echo
        echo "=== $name: last lines of $LOGS/$name.log"
        tail -15 "$LOGS/$name.log"
    fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
