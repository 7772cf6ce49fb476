#!/usr/bin/env bash
# ============================================================================
# handoff.sh: hand-off folder of one revision
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:?usage: flow/handoff.sh base|ceded}
threads=${THREADS:-3}
top=aqm
corners="slow typ fast"

build=build/$variant
database=$build/6_final.odb
stream=$build/6_final.gds
work=build/handoff/work/$variant
out=build/handoff/$variant

fail() {
    echo "handoff $variant: $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Final database and stream
# ----------------------------------------------------------------------------

[ -s "$database" ] || fail "no $database, run 'make VARIANT=$variant final' first"
[ -s "$stream" ] || fail "no $stream, run 'make VARIANT=$variant final' first"

# Stage 6_1 writes the database before the stream. A stream older than the
# database belongs to an earlier build of it.
[ "$stream" -nt "$database" ] || fail "$stream is older than $database"

# ----------------------------------------------------------------------------
# Views, one session a corner
# ----------------------------------------------------------------------------

# Written here from the final database rather than taken from stage 6_2, so
# that every view in the folder comes from the commit that the manifest names.
rm -rf "$work"
mkdir -p "$work/views" "$work/logs"

for corner in $corners; do
    echo "handoff $variant: views at $corner"
    log=$work/logs/views_$corner.log
    if ! IN_DB=$database CORNER=$corner VIEW_DIR=$work/views THREADS=$threads \
         openroad -no_init -exit -threads "$threads" flow/views.tcl > "$log" 2>&1 \
         || grep -q '^\[ERROR' "$log" || [ ! -s "$work/views/${top}_$corner.lib" ]; then
        tail -n 20 "$log"
        fail "views failed at $corner, see $log"
    fi
done

echo "handoff $variant: shift constraints and supply pins"
log=$work/logs/handoff.log
if ! IN_DB=$database VIEW_DIR=$work/views THREADS=$threads \
     openroad -no_init -exit -threads "$threads" flow/handoff.tcl > "$log" 2>&1 \
     || grep -q '^\[ERROR' "$log" || [ ! -s "$work/views/${top}_shift.sdc" ]; then
    tail -n 20 "$log"
    fail "shift constraints or supply pins failed, see $log"
fi
grep '^handoff:' "$log"

# ----------------------------------------------------------------------------
# Folder
# ----------------------------------------------------------------------------

files=("$top.gds" "$top.lef" "$top.v" "${top}_physical.v")
for corner in $corners; do
    files+=("${top}_$corner.spef")
done
for corner in $corners; do
    files+=("${top}_$corner.lib")
done
files+=("${top}_func.sdc" "${top}_shift.sdc")

rm -rf "$out"
mkdir -p "$out"
cp "$stream" "$out/$top.gds"
for file in "${files[@]:1}"; do
    mv "$work/views/$file" "$out/$file" || fail "no $file among the views"
done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

commit=$(git rev-parse HEAD) || fail "no git commit"
# A change to a tracked file marks the build dirty. Untracked files are not
# read by any stage (each stage is keyed by tracked inputs), so they are only
# counted in the manifest.
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit=$commit-dirty
fi
untracked=$(git status --porcelain --untracked-files=all | grep -c '^??')
database_sum=$(sha256sum "$database" | cut -d' ' -f1)

{
    echo "# ============================================================================"
    echo "# MANIFEST.txt: hand-off views of $top, revision $variant"
    echo "# ============================================================================"
    echo
    printf '%-12s %s\n' block "$top"
    printf '%-12s %s\n' revision "$variant"
    printf '%-12s %s\n' commit "$commit"
    printf '%-12s %s\n' untracked "$untracked files in the working tree, read by no stage"
    printf '%-12s %s\n' database "$database"
    printf '%-12s %s\n' sha256 "$database_sum"
    echo
    echo "$top.gds is the stage 6_1 stream of that database, copied as built; the"
    echo "stage keeps no record of its commit. It holds the kit's SRAM layouts"
    echo "merged in under the kit's cell names (RM_IHPSG13_2P_512x32_c2_bm_bist,"
    echo "RM_IHPSG13_2P_512x16_c2_bm_bist)."
    echo "$top.v leaves out fill and antenna diodes and keeps the tie cells, which"
    echo "drive constant inputs. ${top}_physical.v holds every instance and matches"
    echo "the SPEF. The kit has no tap cells. Like the kit's cell models, neither"
    echo "netlist has supply connections."
    echo "SPEF: slow is the maximum RC (capacitance x1.12), typ the nominal"
    echo "extraction, fast the minimum RC (x0.88). Each Liberty model was written in"
    echo "a session with its own corner alone."
    echo
    printf '%-20s %12s  %-64s  %s\n' file bytes sha256 commit
    for file in "${files[@]}"; do
        written=$commit
        if [ "$file" = "$top.gds" ]; then
            written=unrecorded
        fi
        printf '%-20s %12d  %-64s  %s\n' "$file" "$(stat -c %s "$out/$file")" \
            "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$written"
    done
} > "$out/MANIFEST.txt"

echo "handoff $variant: $out"
sed -n '/^file /,$p' "$out/MANIFEST.txt"
