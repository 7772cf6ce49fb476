#!/usr/bin/env bash
# ============================================================================
# ci.sh: checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: ---- $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED"
    fi
}

# Sign-off verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
verdict() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Function: lock, design, bench and mutants
# ----------------------------------------------------------------------------
step function verdict build/ci/function.log signoff/aqm.toml \
    --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function

# ----------------------------------------------------------------------------
# The antenna check on its bad input: three inverters with long input wires
# ----------------------------------------------------------------------------
step antenna-bad make check-antenna-bad

# ----------------------------------------------------------------------------
# Flow through global placement of the base outline, with its checks
# ----------------------------------------------------------------------------
step place make ci-place VARIANT=base THREADS="$threads"

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------
step early verdict build/ci/early.log signoff/aqm.toml \
    --early build/base/3_3_detail_place.odb -j "$threads" --out build/signoff/ci-early

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
