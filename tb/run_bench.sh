#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out/log

if [ -f designs/tfp_top.json ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tfp_top.json"))["files"]))')
else
    rtl=$(ls rtl/*.sv)
fi

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY +define+FUNCTIONAL \
        --top-module tfp_tb -Mdir $out/obj -o tfp_tb \
        $rtl tb/tfp_bench_pkg.sv tb/tfp_tb.sv $models > $out/log/build.log 2>&1; then
    grep -m 20 "%Error" $out/log/build.log
    echo "build failed, see $out/log/build.log"
    exit 1
fi

if [ $# -gt 0 ]; then
    runs=("$@")
else
runs=(
    "+test=workload"
    "+test=order"
    "+test=sync"
    "+test=cluster"
    "+test=reset_core"
    "+test=reset_ro"
    "+test=reset_apb"
    "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    "+test=loader"
    "+test=fifo"
    "+test=wrap"
    "+test=commit"
)
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
    log=$out/log/$name.log
    start=$(date +%s.%N)
    timeout 300 $out/obj/tfp_tb $run +period_ns=8.333 > $log 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator's own report lines start with a dash.
    last=$(grep -v '^- ' $log | tail -n 1)
    figure=$(grep -m 1 '^FIGURE' $log)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $log; then
        passed=$((passed + 1))
        printf '%-11s PASS %6.1f s %s\n' "$name" "$seconds" "$figure"
    else
        failed=$((failed + 1))
        printf '%-11s FAIL %6.1f s %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' $log || echo "$last")"
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
