#!/usr/bin/env bash
# ============================================================================
# run.sh: compare the placed base and ceded revisions
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

base_db=${1:-build/base/3_3_detail_place.odb}
ceded_db=${2:-build/ceded/3_3_detail_place.odb}
out=${OUT:-build/owncheck/revision}

for file in "$base_db" "$ceded_db" build/base/reports/outline.txt; do
  [ -r "$file" ] || { echo "REVISION FAIL: missing $file"; exit 1; }
done
command -v openroad >/dev/null || { echo "REVISION FAIL: missing tool openroad"; exit 1; }

for variant in base ceded; do
  db=$base_db
  [ $variant = ceded ] && db=$ceded_db
  mkdir -p "$out/$variant"
  IN_DB=$db OUT_DIR=$out/$variant openroad -no_init -exit tests/revision/layout.tcl > "$out/$variant.log" 2>&1 \
    || { echo "REVISION FAIL: openroad stopped on $db"; exit 1; }
done

strip=$(awk '$1 == "strip_width_um" { print $2 }' build/base/reports/outline.txt)
[[ $strip =~ ^[0-9]+\.[0-9]+$ ]] || { echo "REVISION FAIL: no strip width in the outline report"; exit 1; }
python3 tests/revision/compare.py "$out/base/pins.csv" "$out/ceded/pins.csv" \
  "$out/base/macros.csv" "$out/ceded/macros.csv" "$strip"
