#!/usr/bin/env bash
# Checks of one landing

set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
STEPS=(function revision-rtl function-saturating flow equivalence early trace scan-flush netlist-reset
    layout-checks-fail-on-bad-inputs metal-checks-fail-on-bad-inputs)

# Two lanes run side by side, so a landing takes twelve cores. The sign-off
# runs get six each, and the make steps keep the counts pinned in tools/, at
# most six.
LANE_CORES=6

# Run one named step into its own log, and keep its verdict and time
step() {
    local name="$1"
    shift
    local log="${CI_DIR}/${name}.log"
    local start=$SECONDS
    local result=FAIL
    echo "ci: ${name}: $* (log in ${log})"
    if "$@" > "${log}" 2>&1; then
        result=pass
    fi
    echo "${result} $((SECONDS - start))" > "${CI_DIR}/${name}.verdict"
    echo "ci: ${name}: ${result} ($((SECONDS - start)) s)"
}

# Pass a sign-off run on its exit status and its partial verdict, read from the step's log
partial() {
    "$@" && grep -q "^SIGNOFF PARTIAL" "${log}"
}

# Wait for the flow's verdict, or for its lane to end without one
await_flow() {
    while [ ! -f "${CI_DIR}/flow.verdict" ] && kill -0 "${layout_lane_pid}" 2>/dev/null; do
        sleep 10
    done
}

# Lay out through the stitched global placement, then run the early sign-off and the layout checks
layout_lane() {
    step flow make ci-flow
    step early partial signoff run signoff/menton_fsc.toml --early build/layout/4_2_stitch.def \
        --out "${CI_DIR}/early" -j "${LANE_CORES}"
    step layout-checks-fail-on-bad-inputs make layout-check-tests
}

# Check both revisions on the RTL and the trace, then the flow's netlists
function_lane() {
    step function partial signoff run signoff/menton_fsc.toml --only lock,design,bench,mutants,coverage \
        --out "${CI_DIR}/function" -j "${LANE_CORES}"
    step revision-rtl make build/eco/rtl/patched
    step function-saturating partial signoff run signoff/menton_fsc_eco.toml --only lock,design,bench \
        --out "${CI_DIR}/function_saturating" -j "${LANE_CORES}"
    step trace python3 scripts/trace_match.py
    step metal-checks-fail-on-bad-inputs make metal-check-tests

    # Check the flow's netlists in this lane, because the early run holds the other one for minutes
    await_flow
    step equivalence make eqcheck EQCHECK_NETLIST=build/layout/4_2_stitch.v EQCHECK_DIR="${CI_DIR}/eqcheck"
    step scan-flush make scan-flush SCAN_FLUSH_NETLIST=build/layout/4_2_stitch.v
    step netlist-reset make netlist-reset
}

# Start from an empty record, so that no verdict is left from an earlier run
rm -rf "${CI_DIR}"
mkdir -p "${CI_DIR}"

# Run both lanes and wait for them
started=$SECONDS
layout_lane &
layout_lane_pid=$!
function_lane &
wait

# Print each step's log in order
for name in "${STEPS[@]}"; do
    echo "ci: ${name}: log"
    cat "${CI_DIR}/${name}.log" 2>/dev/null || echo "ci: ${name}: no log"
done

# Summarize, failing every step that left no verdict
passed=0
failures=()
echo "ci: summary"
for name in "${STEPS[@]}"; do
    result="FAIL"
    seconds="-"
    if [ -f "${CI_DIR}/${name}.verdict" ]; then
        read -r result seconds < "${CI_DIR}/${name}.verdict"
    else
        echo "ci: ${name}: left no verdict, so it did not run to its end"
    fi
    printf "ci: %-34s %-4s %5s s\n" "${name}" "${result}" "${seconds}"
    if [ "${result}" = pass ]; then
        passed=$((passed + 1))
    else
        failures+=("${name}")
    fi
done
echo "ci: all steps in $((SECONDS - started)) s, two lanes of ${LANE_CORES} cores"
echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
