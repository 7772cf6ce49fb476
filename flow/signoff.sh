#!/usr/bin/env bash
# ============================================================================
# signoff.sh: both revisions to GDS, own checks, sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
variants=${VARIANTS:-base ceded}
results=()
failed=0

step() {
    local name=$1
    shift
    echo "signoff: ---- $name"
    if "$@"; then
        results+=("$name PASS")
    else
        results+=("$name FAIL")
        failed=1
    fi
}

# ----------------------------------------------------------------------------
# Layout of each revision
# ----------------------------------------------------------------------------

for variant in $variants; do
    step "build-$variant" make VARIANT="$variant" THREADS="$threads" views
done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step xcheck make THREADS="$threads" xcheck
step revision tests/revision/run.sh
for variant in $variants; do
    step "floorplan-$variant" make VARIANT="$variant" THREADS="$threads" check-floorplan
    step "scan-sim-$variant" make VARIANT="$variant" scan-sim
    step "clock-$variant" make VARIANT="$variant" THREADS="$threads" check-clock
    step "pins-$variant" make VARIANT="$variant" check-pins
done

# Each own check once more on a damaged input, which it must fail
step xcheck-bad make xcheck-bad
step revision-bad make check-revision-bad
step scan-sim-bad make VARIANT=base scan-sim-bad
step clock-bad make VARIANT=base THREADS="$threads" check-clock-bad
step pins-bad make VARIANT=base check-pins-bad

# ----------------------------------------------------------------------------
# Sign-off, every check
# ----------------------------------------------------------------------------

for variant in $variants; do
    step "signoff-$variant" signoff run signoff/aqm.toml -D variant="$variant" -j "$threads" \
        --out "build/signoff/aqm-$variant"
done

printf 'signoff: %s\n' "${results[@]}"
exit $failed
