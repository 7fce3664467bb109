#!/usr/bin/env bash
# Usage: scripts/reset_x/run.sh [NETLIST.v ...] [-- extra iverilog flags]
set -euo pipefail

cd "$(dirname "$0")/../.."
design=()
while (($#)) && [[ "$1" != -- ]]; do
    design+=("$1")
    shift
done
[[ "${1:-}" == -- ]] && shift
if ((${#design[@]} == 0)); then
    design=(build/tfp_top/synth.v build/tfp_partition/synth.v)
fi
for file in "${design[@]}"; do
    if [[ ! -f "$file" ]]; then
        echo "RESET X CHECK FAIL: missing netlist $file"
        exit 1
    fi
done
out=build/reset_x
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s tfp_reset_x_tb "$@" \
    "${design[@]}" scripts/reset_x/tfp_reset_x_tb.sv "${models[@]}" > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "RESET X CHECK FAIL: compile error"
    exit 1
}
timeout 600 vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^RESET X CHECK PASS" "$out/sim.log"
