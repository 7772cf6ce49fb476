#!/usr/bin/env bash
# ============================================================================
# run.sh: clock insertion delay and skew at every corner
# ============================================================================

# Runs flow/clock_report.tcl on one database at the slow, typical and fast
# corners, one OpenROAD session a corner, and fails unless each clock has a
# line at each corner within the limits of flow/settings.tcl (insertion delay
# 3.0 ns, skew 0.6 ns). PARASITICS is extract (OpenRCX on the routed wires,
# the default), route or placement.

set -uo pipefail
cd "$(dirname "$0")/../.."

db=${1:-build/${VARIANT:-base}/6_final.odb}
parasitics=${PARASITICS:-extract}
out=${OUT:-build/owncheck/clock/${VARIANT:-base}}
clocks="clk reg_clk"
corners="slow typ fast"

fail() {
  echo "CLOCK CHECK FAIL: $*"
  exit 1
}

command -v openroad >/dev/null || fail "missing tool openroad"
[ -r "$db" ] || fail "no database $db"

rm -rf "$out"
mkdir -p "$out"
echo "clock check: $db, parasitics $parasitics"

failed=0
for corner in $corners; do
  log=$out/$corner.log
  if ! IN_DB=$db CORNER=$corner PARASITICS=$parasitics REPORT=$out/$corner.txt \
       openroad -no_init -exit -threads "${THREADS:-8}" flow/clock_report.tcl > "$log" 2>&1; then
    tail -n 5 "$log"
    fail "openroad stopped at $corner, see $log"
  fi
  grep -q '^\[ERROR' "$log" && { grep '^\[ERROR' "$log"; fail "errors at $corner, see $log"; }
  for clock in $clocks; do
    line=$(grep "^CLOCK $clock corner=$corner " "$log") || fail "no line for $clock at $corner in $log"
    echo "$line"
    # insertion_max and skew against the limits
    read -r insertion skew < <(sed -E 's/.*insertion_max=([-0-9.]+) skew=([-0-9.]+).*/\1 \2/' <<< "$line")
    [[ $insertion =~ ^-?[0-9]+\.[0-9]+$ && $skew =~ ^-?[0-9]+\.[0-9]+$ ]] \
      || fail "unparsed line: $line"
    if awk -v i="$insertion" -v s="$skew" 'BEGIN { exit !(i > 3.0 || s > 0.6) }'; then
      echo "  over the limits: insertion $insertion ns (3.0), skew $skew ns (0.6)"
      failed=1
    fi
  done
  grep '^TIMING' "$log" || fail "no slack line at $corner in $log"
done

[ "$failed" -eq 0 ] || fail "insertion delay or skew over the limits"
echo "CLOCK CHECK PASS: $db at $corners"
