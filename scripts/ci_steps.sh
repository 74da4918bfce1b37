#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# REPORT
# report: name, command as shown, exit status, seconds
report() {
    local name=$1 shown=$2 status=$3 seconds=$4
    local log=build/ci/$name.log
    echo "== $name: $shown"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "   pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($seconds s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

run_step() {
    local name=$1
    shift
    local start=$SECONDS status=0
    "$@" > "build/ci/$name.log" 2>&1 || status=$?
    report "$name" "$*" "$status" $((SECONDS - start))
}

# STEPS SIDE BY SIDE
# A step starts once the steps that it follows have ended, passed or not, and its threads fit in
# the budget beside those of the steps still running. The list order gives the priority. A step's
# threads are what it can keep busy: THREADS for synthesis, layout and equivalence, -j for the
# sign-off command, and 6 for an early sign-off, whose make target passes no -j and which times
# two modes at three corners at once. A 15-core machine then keeps a core for make and the shell.
budget=14
names=()
declare -A threads follows command shown started ended step_of_pid

# step: name, threads, steps that it follows (comma-separated, or -), command
step() {
    local name=$1
    names+=("$name")
    threads[$name]=$2
    follows[$name]=$3
    shift 3
    command[$name]=$(printf '%q ' "$@")
    shown[$name]=$*
}

ready() {
    local before
    for before in ${follows[$1]//,/ }; do
        [ "$before" = - ] || [ -n "${ended[$before]:-}" ] || return 1
    done
}

run_side_by_side() {
    local used=0 running=0 name pid status
    local waiting=("${names[@]}")
    while :; do
        local still=()
        for name in "${waiting[@]}"; do
            if ready "$name" && { [ $((used + ${threads[$name]})) -le $budget ] || [ $running -eq 0 ]; }; then
                started[$name]=$SECONDS
                eval "${command[$name]}" > "build/ci/$name.log" 2>&1 &
                step_of_pid[$!]=$name
                used=$((used + ${threads[$name]}))
                running=$((running + 1))
            else
                still+=("$name")
            fi
        done
        waiting=("${still[@]}")
        [ $running -eq 0 ] && break
        pid=
        wait -n -p pid
        status=$?
        [ -n "$pid" ] || continue
        name=${step_of_pid[$pid]}
        ended[$name]=1
        used=$((used - ${threads[$name]}))
        running=$((running - 1))
        report "$name" "${shown[$name]}" "$status" $((SECONDS - started[$name]))
    done
}

# TOOLS PRESENT
run_step tools bash -c 'for t in signoff verilator openroad python3 make klayout; do command -v $t >/dev/null || { echo "missing: $t"; exit 1; }; done'

# SHARED PREREQUISITES
# The steps below read these files side by side, so one make builds them first.
run_step prerequisites make --no-print-directory macro-libs eco-source

# Every make call runs the stamp rules of its prerequisites. So that no step's make can start the
# copy or a stage again under a running check, each step takes the patched copy and the placed
# design as they are (make -o).
eco_source=(-o build/eco/late_framing/source/design.json)
placed=(-o build/synth/rau.v -o build/flow/3_place.odb)
compact_placed=(-o build/compact/synth/rau.v -o build/compact/flow/3_place.odb)

# LONG STEPS
# The sign-off command claims 4 threads for each bench compile. At 8 threads it held the mutant
# bench's compile back until the bench's own had ended, and the RTL checks took 16 minutes, so
# they get 10.
step rtl-checks 10 - make --no-print-directory rtl-checks THREADS=10
step place 4 - make --no-print-directory place THREADS=4
step grade-place 4 - make --no-print-directory "${eco_source[@]}" grade-place THREADS=4
step eco-rtl-checks 2 - make --no-print-directory "${eco_source[@]}" eco-rtl-checks THREADS=2
step early 6 place make --no-print-directory "${placed[@]}" early
step grade-early 6 grade-place make --no-print-directory "${eco_source[@]}" grade-early THREADS=4
step compact-place 4 - make --no-print-directory "${eco_source[@]}" compact-place THREADS=4
step compact-early 6 compact-place make --no-print-directory "${eco_source[@]}" "${compact_placed[@]}" compact-early THREADS=4
# The ECO's synthesis follows the base synthesis's choices, which the place step writes.
step eco-early 6 place make --no-print-directory "${eco_source[@]}" "${placed[@]}" eco-early THREADS=4

# CHECKS OF THE PLACED DESIGN
step floorplan-test 2 place make --no-print-directory "${placed[@]}" check-floorplan-test THREADS=2
step floorplan 2 place make --no-print-directory "${placed[@]}" check-floorplan THREADS=2
step compact-floorplan-test 2 compact-place make --no-print-directory "${eco_source[@]}" "${compact_placed[@]}" compact-check-floorplan-test THREADS=2
step compact-spare-cells 1 compact-place make --no-print-directory "${eco_source[@]}" "${compact_placed[@]}" compact-check-spare-cells compact-check-spare-cells-test
step compact-floorplan 2 compact-place make --no-print-directory "${eco_source[@]}" "${compact_placed[@]}" compact-check-floorplan THREADS=2
step equivalence 2 place make --no-print-directory "${placed[@]}" equivalence THREADS=2
step async-flops 1 place make --no-print-directory check-async-flops
step vt-share 1 place make --no-print-directory check-vt
step scan-shift 2 place make --no-print-directory check-scan-shift SCAN_NETLIST=build/flow/3_place.v CHECK_THREADS=2

# SHORT STEPS
# Last, so that they take only threads that no longer step can use.
step tables 1 - make --no-print-directory tables
step macro-libs-test 1 - make --no-print-directory macro-libs-test
step model 1 - make --no-print-directory check-model
step eco-source-test 1 - make --no-print-directory eco-source-test
step eco-model 1 - make --no-print-directory "${eco_source[@]}" eco-model-check eco-model-check-test

run_side_by_side

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
