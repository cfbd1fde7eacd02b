#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh                        Landing checks with a pass count
# ==============================================================================

# Two lanes run side by side: the checks on the RTL, which share no build
# files with the flow, and the flow through placement with the checks on
# its database, which run one after another since they share the flow's
# stamps. Each step writes its own log, printed whole once both lanes end,
# in the order of the steps below.

set -u
cd "$(dirname "$0")/.."

LOGS=${BUILD:-build}/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# A step's log ends with its verdict line; a step that leaves no verdict
# (a killed lane) counts as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    {
        echo "=== ${name}: $*"
        if "$@"; then
            echo "=== ${name}: passed in $((SECONDS - start)) s"
        else
            echo "=== ${name}: FAILED after $((SECONDS - start)) s"
        fi
    } > "$LOGS/$name.log" 2>&1
}

rtl_lane() {
    step lock                signoff lock
    step function            make signoff-function
    step reset-cone          make reset-cone
    step reset-cone-selftest make reset-cone-selftest
    step four-state          make four-state
    step four-state-selftest make four-state-selftest
    step sim                 make sim
    step age-selftest        make sim-age-selftest
}

flow_lane() {
    step flow                make place flow-check
    step early               make signoff-early
    step floorplan           make check-floorplan
    step floorplan-selftest  make check-floorplan-selftest
}

STEPS=(lock function reset-cone reset-cone-selftest four-state four-state-selftest sim age-selftest
       flow early floorplan floorplan-selftest)

start=$SECONDS
rtl_lane &
flow_lane &
wait

passed=0
failed=0
failures=()
for name in "${STEPS[@]}"; do
    if [[ -f "$LOGS/$name.log" ]]; then cat "$LOGS/$name.log"; fi
    if [[ -f "$LOGS/$name.log" ]] && tail -n 1 "$LOGS/$name.log" | grep -q "=== ${name}: passed in [0-9]* s$"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("${name}")
    fi
done

if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed in $((SECONDS - start)) s"
((failed == 0))
