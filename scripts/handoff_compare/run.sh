#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."

# INPUTS
handoff=${COMPARE_HANDOFF:-build/handoff}
models=${COMPARE_MODELS:-$handoff}
block_netlist=${COMPARE_BLOCK_NETLIST:-$handoff/tfp_top.v}
partition_netlist=${COMPARE_PARTITION_NETLIST:-$handoff/tfp_partition.v}
sdc_func=${COMPARE_SDC_FUNC:-constraints/tfp_top.func.sdc}
sdc_shift=${COMPARE_SDC_SHIFT:-constraints/tfp_top.shift.sdc}
out=${COMPARE_OUT:-build/handoff_compare}
read -r -a corners <<< "${COMPARE_CORNERS:-slow typ fast}"
read -r -a modes <<< "${COMPARE_MODES:-func shift}"
parallel=${COMPARE_JOBS:-2}
timeout_s=${COMPARE_TIMEOUT:-1800}

declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corners=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
declare -A sdc_files=([func]=$sdc_func [shift]=$sdc_shift)
macros=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist)

if ! command -v sta > /dev/null; then
    echo "FAIL handoff compare: OpenSTA (sta) is not installed"
    exit 1
fi

missing=0
require() {
    if [[ ! -s "$1" ]]; then
        echo "FAIL handoff compare: missing input $1"
        missing=1
    fi
}
require "$block_netlist"
require "$partition_netlist"
for mode in "${modes[@]}"; do
    if [[ -z "${sdc_files[$mode]:-}" ]]; then
        echo "FAIL handoff compare: unknown mode $mode"
        exit 1
    fi
    require "${sdc_files[$mode]}"
done
for corner in "${corners[@]}"; do
    if [[ -z "${corner_names[$corner]:-}" ]]; then
        echo "FAIL handoff compare: unknown corner $corner"
        exit 1
    fi
    require "$handoff/tfp_top_$corner.spef"
    require "$handoff/tfp_partition_$corner.spef"
    for mode in "${modes[@]}"; do
        require "$models/tfp_top_${mode}_$corner.lib"
    done
done
if ((missing)); then
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"
{
    echo "block_netlist $block_netlist"
    echo "partition_netlist $partition_netlist"
    echo "models $models"
    echo "parasitics $handoff"
    echo "modes ${modes[*]}"
    echo "corners ${corners[*]}"
} > "$out/inputs.txt"

# SESSIONS
# For each mode and corner, one session times the model inside a wrapper and one
# times both levels flat from their netlists and parasitics. The flat sessions share
# four threads.
threads=$((4 / parallel))
((threads < 1)) && threads=1
session() {
    local side=$1 mode=$2 corner=$3
    local name=$side.$mode.$corner
    local start=$SECONDS
    if [[ $side == model ]]; then
        COMPARE_MODE=$mode COMPARE_RESULT=$out/$name.tsv COMPARE_CELL=tfp_top \
            COMPARE_LIBERTY=$models/tfp_top_${mode}_$corner.lib COMPARE_NETLIST=$block_netlist \
            COMPARE_WRAPPER=$out/$name.wrapper.v \
            timeout "$timeout_s" sta -no_splash -no_init -threads 1 -exit \
            scripts/handoff_compare/model.tcl > "$out/$name.log" 2>&1
    else
        local libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner_names[$corner]}.lib"
        for macro in "${macros[@]}"; do
            libs+=" $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram_corners[$corner]}.lib"
        done
        COMPARE_MODE=$mode FLAT_SCRIPTS=scripts/flat_timing FLAT_LIBS=$libs FLAT_OUT=$out FLAT_SESSION=$name \
            FLAT_TOP_NETLIST=$block_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
            FLAT_TOP_SPEF=$handoff/tfp_top_$corner.spef FLAT_PARTITION_SPEF=$handoff/tfp_partition_$corner.spef \
            FLAT_SDC=${sdc_files[$mode]} FLAT_RESULT=$out/$name.tsv \
            timeout "$timeout_s" sta -no_splash -no_init -threads "$threads" -exit \
            scripts/handoff_compare/flat.tcl > "$out/$name.log" 2>&1
    fi
    echo "$name $? $((SECONDS - start))" >> "$out/sessions.txt"
}

start=$SECONDS
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        session model "$mode" "$corner"
    done
done
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        while (($(jobs -r | wc -l) >= parallel)); do
            wait -n
        done
        session flat "$mode" "$corner" &
    done
done
wait
echo "handoff compare: $((SECONDS - start)) s for ${#modes[@]} modes at ${#corners[@]} corners"

# VERDICT
tclsh scripts/handoff_compare/verdict.tcl "$out" "${modes[*]}" "${corners[*]}"
