#!/usr/bin/env bash
# ============================================================================
# run.sh: antenna check of a GDS with the strict copy of the kit's deck
# ============================================================================
#   tests/antenna/run.sh GDS OUT_DIR [--cases]
#
# The kit's antenna deck counts a protection diode, or a driver's drain, once
# anything on the net joins it, at whatever metal. This copy counts one only
# from the layer that joins it to the gate, and sums the metal of every layer
# up to that one: a gate inside an SRAM whose net reaches its driver on
# Metal4 shows its whole Metal2 and Metal3 wire. Three edits make the copy,
# each of which must apply exactly once, or the check fails:
#   1. no diode takes a gate to the deck's lenient ratio (Ant.e, 20,000);
#   2. each layer's ratio is evaluated with the diodes in the connectivity;
#   3. a layer's ratio counts 0 where a diode above 0.16 um2 is joined by then.
# The copy runs from OUT_DIR, with script_dir pointed at the kit's deck
# folder for its rule values. Verdict: tests/antenna/check.py. THREADS sets
# KLayout's threads (default 4). With ODB set to the layout's database, each
# marker is named by its cell and input nets (tests/antenna/name_markers.tcl).
set -euo pipefail

gds=${1:?usage: run.sh GDS OUT_DIR [--cases]}
out=${2:?usage: run.sh GDS OUT_DIR [--cases]}
mode=${3:-}
top=${TOP:-aqm}
threads=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)

fail() { echo "ANTENNA CHECK FAIL: $*"; exit 1; }

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$deck" ] || fail "no kit deck $deck"
[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "klayout is not on PATH"

mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log" "$out/antenna.txt"

count() { grep -c -F -- "$1" "$2" || true; }
[ "$(count 'area(d) > 0.16 ? 1 : 0' "$deck")" = 1 ] || fail "kit deck: the diode flag is not where the copy expects it"
[ "$(count '{ var =>' "$deck")" = 1 ] || fail "kit deck: the layer evaluation is not where the copy expects it"
[ "$(count 'area(#{var})' "$deck")" = 1 ] || fail "kit deck: the layer ratio is not where the copy expects it"
[ "$(grep -c '^ *script_dir = ' "$deck" || true)" = 1 ] || fail "kit deck: script_dir is not where the copy expects it"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"

[ "$(count "put('has_diode', 0)" "$out/strict.drc")" = 1 ] || fail "copy: edit 1 did not apply"
[ "$(count '{ "d" => diode, var =>' "$out/strict.drc")" = 1 ] || fail "copy: edit 2 did not apply"
[ "$(count 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc")" = 1 ] || fail "copy: edit 3 did not apply"
[ "$(count "script_dir = '$deck_dir'" "$out/strict.drc")" = 1 ] || fail "copy: script_dir did not apply"

start=$(date +%s)
status=0
out_abs=$(realpath "$out")
gds_abs=$(realpath "$gds")
(cd "$out" && klayout -b -r strict.drc -rd input="$gds_abs" -rd topcell="$top" \
    -rd report="$out_abs/antenna.lyrdb" -rd threads="$threads") > "$out/klayout.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -eq 0 ] || { tail -n 20 "$out/klayout.log"; fail "klayout exited $status after $seconds s"; }
grep -q 'Executing rule Ant.i' "$out/klayout.log" || fail "klayout's log ends before the last rule"
[ -f "$out/antenna.lyrdb" ] || fail "klayout wrote no report"
echo "ANTENNA deck ran in $seconds s on $gds (top $top, $threads threads)"

args=()
[ "$mode" = "--cases" ] && args=(--cases)
status=0
python3 "$here/check.py" "$out/antenna.lyrdb" "${args[@]}" > "$out/antenna.txt" || status=$?
cat "$out/antenna.txt"

# With ODB set, the cell and input nets under each marker
if [ -n "${ODB:-}" ]; then
    sed -n -E 's/^ANTENNA Ant[^ ]* cell [^ ]* gate at \(([-0-9.]+), ([-0-9.]+)\) \(([-0-9.]+), ([-0-9.]+)\).*/\1 \2 \3 \4/p' \
        "$out/antenna.txt" | sort -u > "$out/markers.txt"
    if [ -s "$out/markers.txt" ]; then
        ODB="$ODB" MARKERS="$out/markers.txt" openroad -no_init -exit "$here/name_markers.tcl" \
            > "$out/name_markers.log" 2>&1 || true
        grep '^ANTENNA-NAME' "$out/name_markers.log" || true
        if ! grep -q '^ANTENNA-NAME (' "$out/name_markers.log" || grep -q '^ANTENNA-NAME FAIL' "$out/name_markers.log"; then
            tail -n 5 "$out/name_markers.log"
            echo "ANTENNA CHECK FAIL: the markers could not be named from $ODB"
            status=1
        fi
    fi
fi
exit $status
