#!/usr/bin/env bash
# Runs each CI step in order, keeps going after a failure, and ends with one count line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# TOOLS PRESENT
run_step tools bash -c 'for t in signoff verilator openroad python3 make klayout; do command -v $t >/dev/null || { echo "missing: $t"; exit 1; }; done'

# RTL
run_step tables make --no-print-directory tables
run_step macro-libs-test make --no-print-directory macro-libs-test
run_step rtl-checks make --no-print-directory rtl-checks
run_step model make --no-print-directory check-model

# ECO LEVEL
run_step eco-source-test make --no-print-directory eco-source-test
run_step eco-rtl-checks make --no-print-directory eco-rtl-checks

# LAYOUT THROUGH GLOBAL PLACEMENT
run_step place make --no-print-directory place
run_step equivalence make --no-print-directory equivalence
run_step early make --no-print-directory early
run_step floorplan make --no-print-directory check-floorplan
run_step floorplan-test make --no-print-directory check-floorplan-test
run_step async-flops make --no-print-directory check-async-flops
run_step vt-share make --no-print-directory check-vt
run_step scan-shift make --no-print-directory check-scan-shift SCAN_NETLIST=build/flow/3_place.v

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
