#!/usr/bin/env bash
# ============================================================================
# run.sh: reading check of one revision's hand-off folder
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:?usage: tests/handoff/run.sh base|ceded [folder]}
folder=${2:-build/handoff/$variant}
out=${OUT:-build/owncheck/handoff/$variant}
threads=${THREADS:-3}

top=aqm
corners="slow typ fast"
macros=RM_IHPSG13_2P_512x32_c2_bm_bist,RM_IHPSG13_2P_512x16_c2_bm_bist
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2

failures=()

fail() {
    failures+=("$*")
    echo "  FAIL: $*"
}

# A step passes when its tool exits cleanly, prints no error and prints
# its closing line.
run_step() {
    local log=$1 closing=$2
    shift 2
    if ! "$@" > "$log" 2>&1; then
        return 1
    fi
    ! grep -qE '^(\[ERROR|Error|ERROR)|^[A-Z]+ ERROR' "$log" && grep -q "$closing" "$log"
}

rm -rf "$out"
mkdir -p "$out"
echo "handoff check: $folder"

for tool in klayout yosys sta openroad python3; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -d "$kit" ] || fail "no kit at $kit"

# ----------------------------------------------------------------------------
# Files and manifest
# ----------------------------------------------------------------------------

expected=("$top.gds" "$top.lef" "$top.v" "${top}_physical.v")
for corner in $corners; do
    expected+=("${top}_$corner.spef" "${top}_$corner.lib")
done
expected+=("${top}_func.sdc" "${top}_shift.sdc")

manifest=$folder/MANIFEST.txt
[ -s "$manifest" ] || fail "MANIFEST.txt missing or empty"
touch "$out/listed.txt"
if [ -s "$manifest" ]; then
    sed -n '/^file  *bytes  *sha256  *commit$/,$p' "$manifest" | tail -n +2 > "$out/listed.txt"
    [ -s "$out/listed.txt" ] || fail "MANIFEST.txt lists no file"
fi

for file in "${expected[@]}"; do
    if [ ! -s "$folder/$file" ]; then
        fail "$file missing or empty"
        continue
    fi
    read -r name bytes sum commit < <(awk -v file="$file" '$1 == file' "$out/listed.txt")
    if [ -z "${name:-}" ]; then
        fail "$file not in MANIFEST.txt"
    elif [ "$bytes" != "$(stat -c %s "$folder/$file")" ]; then
        fail "$file has $(stat -c %s "$folder/$file") bytes, MANIFEST.txt says $bytes"
    elif [ "$sum" != "$(sha256sum "$folder/$file" | cut -d' ' -f1)" ]; then
        fail "$file sha256 differs from MANIFEST.txt"
    elif [ -z "$commit" ]; then
        fail "$file has no commit in MANIFEST.txt"
    fi
    name=""
done
while read -r name rest; do
    [[ " ${expected[*]} " == *" $name "* ]] || fail "MANIFEST.txt lists unexpected $name"
done < "$out/listed.txt"

database=$(awk '$1 == "database" { print $2 }' "$manifest" 2>/dev/null)
database_sum=$(awk '$1 == "sha256" { print $2 }' "$manifest" 2>/dev/null)
if [ -z "$database" ] || [ ! -s "$database" ]; then
    fail "database '$database' of MANIFEST.txt not found"
elif [ "$database_sum" != "$(sha256sum "$database" | cut -d' ' -f1)" ]; then
    fail "$database changed since the hand-off was assembled"
fi
echo "files: ${#expected[@]} expected, listed in MANIFEST.txt ($(awk '$1 == "commit" { print $2 }' "$manifest" 2>/dev/null))"
ls -l "$folder" | awk 'NR > 1 { printf "  %-20s %12d\n", $9, $5 }'

# ----------------------------------------------------------------------------
# LEF and GDS in KLayout
# ----------------------------------------------------------------------------

echo "layout: KLayout over $kit/libs.tech/klayout/tech/sg13g2.lyt"
if run_step "$out/layout.log" '^gds: .* layers:' \
       klayout -b -r tests/handoff/layout.py -rd lef_file="$folder/$top.lef" -rd gds_file="$folder/$top.gds" \
       -rd tech_file="$kit/libs.tech/klayout/tech/sg13g2.lyt" \
       -rd tech_lef="$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" -rd top=$top -rd macros=$macros; then
    sed 's/^/  /' "$out/layout.log"
else
    sed 's/^/  /' "$out/layout.log" | tail -n 20
    fail "LEF or GDS not read, see $out/layout.log"
fi
lef_pins=$(sed -n 's/^lef: .* pins, \([0-9]*\) signal.*/\1/p' "$out/layout.log")
lef_all_pins=$(sed -n 's/^lef: \([0-9]*\) pins, .*/\1/p' "$out/layout.log")

# ----------------------------------------------------------------------------
# Netlists in Yosys
# ----------------------------------------------------------------------------

# SRAMs come in as the cells of their Liberty, so each instance is checked
# against the macro's real port list.
echo "netlists: Yosys against $kit/libs.ref Liberty, SRAMs from their Liberty"
libraries="read_liberty -lib $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
for macro in ${macros//,/ }; do
    libraries+=" read_liberty -lib $kit/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"
done

declare -A cell_count
for netlist in "$top.v" "${top}_physical.v"; do
    log=$out/yosys_${netlist%.v}.log
    if ! run_step "$log" 'Local Count' \
           yosys -p "$libraries read_verilog $folder/$netlist; hierarchy -check -top $top; stat"; then
        grep -m 3 'ERROR' "$log" | sed 's/^/  /'
        fail "$netlist not read into Yosys, see $log"
        continue
    fi
    summary=$(awk -v macros="$macros" '
        /^=== / { inside = ($2 == "'$top'") }
        inside && $2 == "cells" && !cells { cells = $1 }
        inside && $2 == "port" && $3 == "bits" { bits = $1 }
        inside && NF == 2 && $1 ~ /^[0-9]+$/ {
            if (index(macros, $2)) sram += $1
            if ($2 ~ /^sg13g2_fill_/) fill += $1
            if ($2 == "sg13g2_antennanp") diode += $1
            if ($2 ~ /^sg13g2_tie/) tie += $1
        }
        END { printf "%d %d %d %d %d %d", cells, bits, sram, fill, diode, tie }' "$log")
    read -r cells bits sram fill diode tie <<< "$summary"
    cell_count[$netlist]=$cells
    echo "  $netlist: $cells cells ($sram SRAMs, $fill fill, $diode antenna diodes, $tie ties), $bits port bits, no unknown module"
    [ "$sram" -eq 16 ] || fail "$netlist has $sram SRAMs, not 16"
    [ "$tie" -gt 0 ] || fail "$netlist has no tie cells"
    if [ "$netlist" = "$top.v" ]; then
        [ "$fill" -eq 0 ] && [ "$diode" -eq 0 ] || fail "$netlist holds fill or antenna diodes"
    else
        [ "$fill" -gt 0 ] && [ "$diode" -gt 0 ] || fail "$netlist lacks fill or antenna diodes"
        physical_only=$((fill + diode))
    fi
    [ -z "$lef_pins" ] || [ "$bits" -eq "$lef_pins" ] || fail "$netlist has $bits port bits, the LEF $lef_pins signal pins"
done
if [ -n "${cell_count[$top.v]:-}" ] && [ -n "${cell_count[${top}_physical.v]:-}" ] \
   && [ $((cell_count[${top}_physical.v] - physical_only)) -ne "${cell_count[$top.v]}" ]; then
    fail "the two netlists differ in more than fill and antenna diodes"
fi

# ----------------------------------------------------------------------------
# SDC on the netlist in OpenSTA
# ----------------------------------------------------------------------------

echo "constraints: OpenSTA, $top.v at the slow corner"
for mode in func shift; do
    log=$out/constraints_$mode.log
    if run_step "$log" "^CONSTRAINTS $mode" env MODE=$mode SDC="$folder/${top}_$mode.sdc" NETLIST="$folder/$top.v" \
           sta -no_init -no_splash -exit tests/handoff/constraints.tcl \
       && ! grep -q '^Warning' "$log"; then
        grep "^CONSTRAINTS" "$log" | sed 's/^CONSTRAINTS /  /'
    else
        grep -m 3 -E 'Error|Warning|ERROR' "$log" | sed 's/^/  /'
        fail "${top}_$mode.sdc not read cleanly, see $log"
    fi
done

# ----------------------------------------------------------------------------
# Liberty models in OpenSTA and SPEF on the routed database
# ----------------------------------------------------------------------------

echo "timing: models in OpenSTA, routed database and SPEF in OpenROAD"
compared=""
for corner in $corners; do
    log=$out/model_$corner.log
    if run_step "$log" "^MODEL $corner timed" env CORNER=$corner OUT="$out" MODEL="$folder/${top}_$corner.lib" \
           NETLIST="$folder/$top.v" sta -no_init -no_splash -exit tests/handoff/model.tcl; then
        grep "^MODEL $corner library" "$log" | sed 's/^MODEL /  /'
        model_pins=$(sed -n "s/^MODEL $corner library .* with \([0-9]*\) pin bits/\1/p" "$log")
        [ -z "$lef_all_pins" ] || [ "$model_pins" = "$lef_all_pins" ] \
            || fail "${top}_$corner.lib has $model_pins pin bits, the LEF $lef_all_pins pins"
    else
        grep -m 3 -E 'Error|ERROR' "$log" | sed 's/^/  /'
        fail "${top}_$corner.lib not read or timed, see $log"
    fi

    log=$out/routed_$corner.log
    if run_step "$log" "^ROUTED $corner timed" env CORNER=$corner OUT="$out" IN_DB="$database" \
           SPEF="$folder/${top}_$corner.spef" THREADS="$threads" \
           openroad -no_init -exit -threads "$threads" tests/handoff/routed.tcl; then
        grep "^ROUTED $corner SPEF" "$log" | sed 's/^ROUTED /  /'
    else
        grep -E "^ROUTED $corner SPEF|Error|ERROR" "$log" | head -n 3 | sed 's/^ROUTED /  /'
        fail "${top}_$corner.spef not read or the routed block not timed, see $log"
    fi
    if [ -s "$out/model_${corner}_out.json" ] && [ -s "$out/derated_${corner}_out.json" ]; then
        compared+=" $corner"
    fi
done

# Largest model - routed difference accepted. The port drivers that the model
# counts twice make about 0.03 ns, a model of another corner far more.
limit=0.10

echo "port paths: clocks at the block pins, budgets of func.sdc from the clk pin"
if [ -n "$compared" ]; then
    python3 tests/handoff/compare.py "$out" "$compared" "$macros" "$limit" > "$out/compare.txt" 2>&1
    status=$?
    sed 's/^/  /' "$out/compare.txt"
    [ "$status" -eq 0 ] || fail "port paths of the model and the routed block disagree, see $out/compare.txt"
fi
for corner in $corners; do
    [[ " $compared " == *" $corner "* ]] || fail "no port path comparison at $corner"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ ${#failures[@]} -eq 0 ]; then
    echo "HANDOFF PASS $variant"
    exit 0
fi
echo "HANDOFF FAIL $variant: ${#failures[@]} problems"
printf '  %s\n' "${failures[@]}"
exit 1
