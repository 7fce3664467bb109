#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
source=${1:-constraints/tfp_top.func.sdc}
target=${2:-build/flat-timing-bad/tfp_top.func.sdc}
mkdir -p "$(dirname "$target")"

# clk_core at 4 ns, shorter than the template SRAM's clock-to-output alone
awk '/^create_clock -name clk_core -period 8.333 / { sub(/-period 8.333/, "-period 4.0"); edits++ }
     { print }
     END { exit edits == 1 ? 0 : 1 }' "$source" > "$target" || {
    echo "no clk_core clock of 8.333 ns in $source"
    exit 1
}
echo "$target"
