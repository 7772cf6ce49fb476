#!/usr/bin/env bash
# ============================================================================
# run.sh: pin order table of a revision against the committed one
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

revision=${1:-${VARIANT:-base}}
table=${2:-doc/pins/aqm_${revision}_pins.tsv}
db=build/$revision/6_final.odb
out=${OUT:-build/owncheck/pins}
built=$out/$revision.tsv
log=$out/$revision.log

fail() {
  echo "PINS FAIL $revision: $*"
  exit 1
}

case $revision in
  base | ceded) ;;
  *) fail "no revision '$revision' (base or ceded)" ;;
esac
for tool in openroad python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -r "$db" ] || fail "no database $db"
[ -r "$table" ] || fail "no table $table"

mkdir -p "$out" || fail "cannot make $out"
rm -f "$built" "$log"

if ! IN_DB=$db OUT=$built openroad -no_init -exit flow/pin_order.tcl > "$log" 2>&1 \
   || grep -q '^\[ERROR' "$log" || [ ! -r "$built" ]; then
  tail -n 5 "$log"
  fail "openroad stopped on $db, see $log"
fi

python3 tests/pins/compare.py "$revision" "$table" "$built"
