#!/usr/bin/env bash
# Checks of one landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "ci: ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "ci: ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# Require a sign-off verdict line in a log
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "${log}"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF PARTIAL" "${log}" && [ "${status}" -eq 0 ]
}

mkdir -p build/ci

step function verdict build/ci/function.log \
    signoff run signoff/menton_fsc.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 8
step revision-rtl make build/eco/rtl/patched
step function-saturating verdict build/ci/function_saturating.log \
    signoff run signoff/menton_fsc_eco.toml --only lock,design,bench --out build/ci/function_saturating -j 8
step flow make ci-flow
step equivalence make eqcheck EQCHECK_NETLIST=build/layout/4_2_stitch.v EQCHECK_DIR=build/ci/eqcheck
step early verdict build/ci/early.log \
    signoff run signoff/menton_fsc.toml --early build/layout/4_2_stitch.def --out build/ci/early -j 8
step trace python3 scripts/trace_match.py
step scan-flush make scan-flush SCAN_FLUSH_NETLIST=build/layout/4_2_stitch.v
step netlist-reset make netlist-reset
step layout-checks-fail-on-bad-inputs make layout-check-tests

echo "ci: failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
