#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
level=${1:-}
case "$level" in
    tfp_partition)
        define=()
        default=(build/tfp_partition/repair.v)
        ;;
    tfp_top)
        define=(-DLEVEL_TOP)
        default=(build/tfp_top/repair.v build/tfp_partition/repair.v)
        ;;
    *)
        echo "SCAN SHIFT FAIL: level must be tfp_partition or tfp_top"
        exit 1
        ;;
esac
shift
design=("$@")
if ((${#design[@]} == 0)); then
    design=("${default[@]}")
fi
for file in "${design[@]}"; do
    if [[ ! -f "$file" ]]; then
        echo "SCAN SHIFT FAIL $level: missing netlist $file"
        exit 1
    fi
done
out=build/scan-shift/$level
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros=(
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
)

# The kit's flops are zero-delay, so a flop on a later clock buffer or gate
# would sample its neighbour's new Q. Give every flop Q 0.1 ns so that the
# whole clock tree switches first.
cells=$out/sg13g2_stdcell_q_delay.v
awk '/^module /            { inside = 1; text = "" }
     inside                { text = text $0 "\n" }
     inside && /^endmodule/ { if (text ~ /ihp_dff/) gsub(/buf \(Q,/, "buf #0.1 (Q,", text)
                             printf "%s", text; inside = 0; next }
     !inside               { print }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"

# CHAIN STRUCTURE
start=$SECONDS
python3 scripts/scan_shift/trace_chains.py "$level" "$out/lengths.plusargs" "${design[@]}" -- \
    "$cells" "${macros[@]}" | tee "$out/trace.log"
structure=${PIPESTATUS[0]}

# SHIFT SIMULATION
iverilog -g2012 -DFUNCTIONAL "${define[@]}" -o "$out/sim" -s tfp_scan_shift_tb \
    scripts/scan_shift/tfp_scan_shift_tb.sv "${design[@]}" "$cells" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "${macros[@]}" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/compile.log" 2>&1 || {
    grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log"
    echo "SCAN SHIFT FAIL $level: compile error"
    exit 1
}
timeout 3600 vvp -n "$out/sim" $(cat "$out/lengths.plusargs") > "$out/sim.log" 2>&1
grep -E "^$level|SCAN SHIFT" "$out/sim.log"
echo "$level: $((SECONDS - start)) s"

verdict=$(grep "^SCAN SHIFT" "$out/sim.log" | tail -n 1)
if [[ "$verdict" != "SCAN SHIFT PASS"* ]]; then
    echo "${verdict:-SCAN SHIFT FAIL $level: simulation gave no verdict, see $out/sim.log}"
    exit 1
fi
if ((structure != 0)); then
    echo "SCAN SHIFT FAIL $level: chain structure, see $out/trace.log"
    exit 1
fi
echo "$verdict"
