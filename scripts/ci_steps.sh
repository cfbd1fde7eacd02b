#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh                        Landing checks with a pass count
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAILED after $((SECONDS - start)) s"
    fi
}

step lock              signoff lock
step function          make signoff-function
step reset-cone        make reset-cone
step reset-cone-selftest make reset-cone-selftest
step four-state        make four-state
step four-state-selftest make four-state-selftest
step flow              make place flow-check
step early             make signoff-early
step floorplan         make check-floorplan
step floorplan-selftest make check-floorplan-selftest

if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
((failed == 0))
