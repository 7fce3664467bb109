#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
check=${1:-}
if [[ "$check" != slack && "$check" != clocks ]]; then
    echo "FAIL flat timing: name the check, slack or clocks"
    exit 1
fi

# INPUTS
top_netlist=${FLAT_TOP_NETLIST:-build/signoff/tfp_top/layout/final.v}
partition_netlist=${FLAT_PARTITION_NETLIST:-build/signoff/tfp_partition/layout/final.v}
top_parasitics=${FLAT_TOP_PARASITICS:-build/signoff/tfp_top/parasitics}
partition_parasitics=${FLAT_PARTITION_PARASITICS:-build/signoff/tfp_partition/parasitics}
sdc_func=${FLAT_SDC_FUNC:-constraints/tfp_top.func.sdc}
sdc_shift=${FLAT_SDC_SHIFT:-constraints/tfp_top.shift.sdc}
partition_sdc_shift=${FLAT_PARTITION_SDC_SHIFT:-constraints/tfp_partition.shift.sdc}
out=${FLAT_OUT:-build/flat_timing/$check}
read -r -a corners <<< "${FLAT_CORNERS:-slow typ fast}"
read -r -a modes <<< "${FLAT_MODES:-func shift}"
parallel=${FLAT_JOBS:-3}
timeout_s=${FLAT_TIMEOUT:-3600}

# Signoff names its parasitics after the standard-cell corner. The SRAM views of the
# fast corner are characterized at -55 C, not -40 C.
declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corners=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
declare -A sdc_files=([func]=$sdc_func [shift]=$sdc_shift)
macros=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)

# OpenROAD links a hierarchy only with link_design -hier, which it marks as in
# development, and a trial there left most partition nets unannotated. The check
# therefore needs the sta binary.
if ! command -v sta > /dev/null; then
    echo "FAIL flat $check: OpenSTA (sta) is not installed"
    exit 1
fi

missing=0
require() {
    if [[ ! -s "$1" ]]; then
        echo "FAIL flat $check: missing input $1"
        missing=1
    fi
}
require "$top_netlist"
require "$partition_netlist"
for mode in "${modes[@]}"; do
    if [[ -z "${sdc_files[$mode]:-}" ]]; then
        echo "FAIL flat $check: unknown mode $mode"
        exit 1
    fi
    require "${sdc_files[$mode]}"
done
for corner in "${corners[@]}"; do
    if [[ -z "${corner_names[$corner]:-}" ]]; then
        echo "FAIL flat $check: unknown corner $corner"
        exit 1
    fi
    require "$top_parasitics/${corner_names[$corner]}.spef"
    require "$partition_parasitics/${corner_names[$corner]}.spef"
    require "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_names[$corner]}.lib"
    for macro in "${macros[@]}"; do
        require "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram_corners[$corner]}.lib"
    done
done
if ((missing)); then
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
{
    echo "top_netlist $top_netlist"
    echo "partition_netlist $partition_netlist"
    echo "top_parasitics $top_parasitics"
    echo "partition_parasitics $partition_parasitics"
    echo "modes ${modes[*]}"
    echo "corners ${corners[*]}"
} > "$out/inputs.txt"

# SESSIONS
# One session per mode and corner, as signoff times each level. Each gets
# 4 / FLAT_JOBS threads, so that the run keeps to four.
threads=$((4 / parallel))
((threads < 1)) && threads=1
session() {
    local mode=$1 corner=$2
    local name=$mode.$corner
    local libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_names[$corner]}.lib"
    for macro in "${macros[@]}"; do
        libs+=" $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram_corners[$corner]}.lib"
    done
    local start=$SECONDS
    FLAT_LIBS=$libs FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION=$name FLAT_OUT=$out \
        FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
        FLAT_TOP_SPEF=$top_parasitics/${corner_names[$corner]}.spef \
        FLAT_PARTITION_SPEF=$partition_parasitics/${corner_names[$corner]}.spef \
        FLAT_SDC=${sdc_files[$mode]} FLAT_RESULT=$out/$name.tsv \
        timeout "$timeout_s" sta -no_splash -no_init -threads "$threads" -exit \
        "scripts/flat_timing/$check.tcl" > "$out/$name.log" 2>&1
    echo "$name $? $((SECONDS - start))" >> "$out/sessions.txt"
}

start=$SECONDS
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        while (($(jobs -r | wc -l) >= parallel)); do
            wait -n
        done
        session "$mode" "$corner" &
    done
done
wait
echo "flat $check: $((SECONDS - start)) s for ${#modes[@]} modes at ${#corners[@]} corners"

# VERDICT
tclsh scripts/flat_timing/verdict.tcl "$check" "$out" "${modes[*]}" "${corners[*]}" "$partition_sdc_shift"
