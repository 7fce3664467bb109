#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out/log

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tfp_top.json"))["files"]))')

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# BUILD
# Verilator's default -Os build runs the bench a third slower.
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY +define+FUNCTIONAL \
        -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
        --top-module tfp_tb -Mdir $out/obj -o tfp_tb \
        $rtl tb/tfp_bench_pkg.sv tb/tfp_tb.sv $models > $out/log/build.log 2>&1; then
    grep -m 20 "%Error" $out/log/build.log
    echo "build failed, see $out/log/build.log"
    exit 1
fi

# RUNS
# The list is sign-off's, from the design file, unless arguments replace it.
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tfp_top.json"))["bench"]["plusargs"]))')
fi

passed=0
failed=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
    log=$out/log/$name.log
    start=$(date +%s.%N)
    timeout 300 $out/obj/tfp_tb $run +period_ns=8.333 > $log 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    cpu=$(grep -o -m 1 '^- Verilator: cpu [0-9.]*' $log | awk '{print $4}')
    # Verilator's own report lines start with a dash.
    last=$(grep -v '^- ' $log | tail -n 1)
    figure=$(grep -m 1 '^FIGURE' $log)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
        passed=$((passed + 1))
        printf '%-11s PASS %6.1f s (cpu %5.1f s) %s\n' "$name" "$seconds" "${cpu:-0}" "$figure"
    else
        failed=$((failed + 1))
        printf '%-11s FAIL %6.1f s (cpu %5.1f s) %s\n' "$name" "$seconds" "${cpu:-0}" \
            "$(grep -m 1 'BENCH FAIL' $log || echo "$last")"
    fi
done

printf '%d passed, %d failed, %.1f s\n' $passed $failed $total
[ $failed -eq 0 ]
