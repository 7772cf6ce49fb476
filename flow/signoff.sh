#!/usr/bin/env bash
# ============================================================================
# signoff.sh: both revisions to GDS, own checks, sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

variants=${VARIANTS:-base ceded}
jobs=${SIGNOFF_JOBS:-7}
# RELEASE=1 applies the release bars (signoff run --release), in which an
# item of signoff/pending fails as well
release_flag=()
if [ "${RELEASE:-0}" = 1 ]; then
    release_flag=(--release)
fi
logs=build/logs
mkdir -p "$logs"
results=()
failed=0
declare -A pids
started=$(date +%s)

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

# A step in the background, with a log of its own
background() {
    local name=$1
    shift
    echo "signoff: ---- $name started, log $logs/$name.log"
    "$@" > "$logs/$name.log" 2>&1 &
    pids[$name]=$!
}

collect() {
    local name
    for name in "$@"; do
        if wait "${pids[$name]}"; then
            results+=("$name PASS")
        else
            results+=("$name FAIL")
            failed=1
        fi
        echo "signoff: ---- $name ended"
        tail -n 5 "$logs/$name.log"
    done
}

# ----------------------------------------------------------------------------
# Synthesis, then the layout of both revisions side by side
# ----------------------------------------------------------------------------

step synth make synth
for variant in $variants; do
    background "build-$variant" make VARIANT="$variant" views
done

# The four-state simulation needs only the synthesised netlist
step xcheck make xcheck
step xcheck-bad make xcheck-bad

# ----------------------------------------------------------------------------
# Each revision's sign-off as soon as its layout ends, its own checks meanwhile
# ----------------------------------------------------------------------------

# Base ends its layout about an hour and a half before ceded (R15: 9,353 s
# of stages against 14,556 s), so its sign-off and checks run beside the
# ceded layout instead of after it. Cores: a layout stage takes 7 threads,
# so that a sign-off beside a running layout takes 4 (early_jobs) and leaves
# the rest to the checks (the hand-off 3, scan 1; the clock check's 7 for a
# few minutes), one beside another sign-off takes $jobs, and the one that
# starts when nothing else runs takes 11 (last_jobs).
early_jobs=${SIGNOFF_EARLY_JOBS:-4}
antenna_jobs=${ANTENNA_JOBS:-2}
last_jobs=${SIGNOFF_LAST_JOBS:-11}
declare -A build_of
for variant in $variants; do
    build_of[${pids[build-$variant]}]=$variant
done
left=$(echo $variants | wc -w)
while [ "$left" -gt 0 ]; do
    ended_pid=
    wait -n -p ended_pid "${!build_of[@]}"
    status=$?
    variant=${build_of[$ended_pid]}
    unset "build_of[$ended_pid]"
    left=$((left - 1))
    echo "signoff: ---- build-$variant ended"
    tail -n 5 "$logs/build-$variant.log"
    if [ "$status" -ne 0 ]; then
        results+=("build-$variant FAIL")
        failed=1
        continue
    fi
    results+=("build-$variant PASS")
    cores=$jobs
    running=0
    for other in $variants; do
        if [ -n "${pids[signoff-$other]:-}" ] && kill -0 "${pids[signoff-$other]}" 2>/dev/null; then
            running=1
        fi
    done
    if [ "$left" -gt 0 ]; then
        cores=$early_jobs
    elif [ "$running" -eq 0 ]; then
        cores=$last_jobs
    fi
    echo "signoff: ---- signoff-$variant at -j $cores"
    background "signoff-$variant" signoff run signoff/aqm.toml -D variant="$variant" -j "$cores" \
        "${release_flag[@]}" --out "build/signoff/aqm-$variant"
    # The strict antenna deck takes about half an hour a revision, on its own
    # threads beside the sign-off
    background "antenna-$variant" make VARIANT="$variant" check-antenna ANTENNA_THREADS="$antenna_jobs"
    step "floorplan-$variant" make VARIANT="$variant" check-floorplan
    step "scan-sim-$variant" make VARIANT="$variant" scan-sim
    step "clock-$variant" make VARIANT="$variant" check-clock
    step "pins-$variant" make VARIANT="$variant" check-pins
    step "handoff-$variant" make VARIANT="$variant" handoff
    step "check-handoff-$variant" make VARIANT="$variant" check-handoff
done

# Checks across both revisions, and each own check once more on a damaged
# input, which it must fail
step revision tests/revision/run.sh
step revision-bad make check-revision-bad
step scan-sim-bad make VARIANT=base scan-sim-bad
step clock-bad make VARIANT=base check-clock-bad
step pins-bad make VARIANT=base check-pins-bad
step handoff-bad make VARIANT=base check-handoff-bad
step antenna-bad make check-antenna-bad

started_signoffs=()
for variant in $variants; do
    for job in signoff antenna; do
        if [ -n "${pids[$job-$variant]:-}" ]; then
            started_signoffs+=("$job-$variant")
        else
            results+=("$job-$variant FAIL")
            failed=1
        fi
    done
done
collect "${started_signoffs[@]}"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

printf 'signoff: %s\n' "${results[@]}"
for variant in $variants; do
    grep -h '^SIGNOFF ' "$logs/signoff-$variant.log" || echo "signoff: no verdict line for aqm-$variant"
done
echo "signoff: wall time $(( ($(date +%s) - started) / 60 )) min"
exit $failed
