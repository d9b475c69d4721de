#!/usr/bin/env bash
# ==============================================================================
# ci.sh: checks run on every landing
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

# Both speed grades are laid out side by side, each flow on 8 threads
# (THREADS in flow/settings.mk), and the steps beside them share the rest of
# the 15 cores. The constrained check on each final layout is the longest
# step: six timing runs, then one audit thread a mode for about 17 minutes.
# It starts as soon as its layout is final, and the layout sign-off follows
# the equivalence steps, so that their timing runs do not share the cores at
# once. Each timing session of sign-off holds about 2 GB, so the four runs
# of the two final lanes take 2 jobs each: with 3 and 4, beside another
# sign-off run, the machine's 48 GB ran out.
FUNCTION_JOBS=${CI_FUNCTION_JOBS:-2}
EARLY_JOBS=${CI_EARLY_JOBS:-2}
AUDIT_JOBS=${CI_AUDIT_JOBS:-2}
LAYOUT_JOBS=${CI_LAYOUT_JOBS:-2}

LOGS=build/ci
GRADES=(vcp vcp_1g25)
LAYOUT_STEPS=(place floorplan power-grid early equivalence-synth route finish
              constrained equivalence-final layout-signoff)
STEPS=(function function-vcp_1g25 lanes8 equivalence-case)
for grade in "${GRADES[@]}"; do
    for name in "${LAYOUT_STEPS[@]}"; do
        STEPS+=("$name-$grade")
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

# Sign-off of the function: lock, design description, bench, coverage,
# mutants; the 1.25 GHz grade's design description and bench at its period
function_lane() {
    step function signoff run signoff/vcp.toml -j "$FUNCTION_JOBS" \
        --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
    step function-vcp_1g25 signoff run signoff/vcp_1g25.toml -j "$FUNCTION_JOBS" \
        --only design,bench --out build/signoff/ci-function-vcp_1g25
    step lanes8 make -j1 check-lanes8
}

# Floorplan and scan targets, the power grid, constraints and taps, and the
# synthesized netlist against the RTL, all on the placed design while it
# routes
placed_lane() {
    local grade=$1
    step "floorplan-$grade" make -j1 GRADE="$grade" check-floorplan
    step "power-grid-$grade" make -j1 GRADE="$grade" check-power-grid
    step "early-$grade" signoff run "signoff/$grade.toml" -j "$EARLY_JOBS" \
        --early "build/$grade/5_place.def" --out "build/signoff/ci-early-$grade"
    step "equivalence-synth-$grade" make -j1 GRADE="$grade" equivalence-synth
}

# Layout and timing checks of sign-off on the final layout, in two runs; an
# item that fails and is not listed in signoff/pending fails the run. The
# bad-input case of the proof runs on the vcp grade alone.
final_lane() {
    local grade=$1
    step "constrained-$grade" signoff run "signoff/$grade.toml" -j "$AUDIT_JOBS" \
        --only constrained --out "build/signoff/ci-constrained-$grade" &
    step "equivalence-final-$grade" make -j1 GRADE="$grade" equivalence-final
    if [ "$grade" = vcp ]; then
        step equivalence-case make -j1 GRADE="$grade" case-equivalence
    fi
    step "layout-signoff-$grade" signoff run "signoff/$grade.toml" -j "$LAYOUT_JOBS" \
        --only placement,macros,grid,routing,slack --out "build/signoff/ci-layout-$grade"
    wait
}

# Layout at full size through detailed routing, which fails on any router
# violation, then the hold ECO, fill and final views
layout_lane() {
    local grade=$1
    step "place-$grade" make -j1 GRADE="$grade" place || return 1
    placed_lane "$grade" &
    if step "route-$grade" make -j1 GRADE="$grade" route && step "finish-$grade" make -j1 GRADE="$grade" finish; then
        final_lane "$grade"
    fi
    wait
}

pids=()
function_lane &
pids+=($!)
for grade in "${GRADES[@]}"; do
    layout_lane "$grade" &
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
printf '%-28s %-6s %7s %8s  %s\n' step result seconds start log
for name in "${STEPS[@]}"; do
    if [ -f "$LOGS/$name.result" ]; then
        read -r result seconds start < "$LOGS/$name.result"
        start=$(printf '+%d:%02d' $((start / 60)) $((start % 60)))
    else
        result=FAIL
        seconds=-
        start="not run"
    fi
    printf '%-28s %-6s %7s %8s  %s\n' "$name" "$result" "$seconds" "$start" "$LOGS/$name.log"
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
