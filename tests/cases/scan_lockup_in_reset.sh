#!/usr/bin/env bash
# Deliberate test bug: the lockup latch at the domain change of the partition's
# chain 1 is held in reset, so the chain is cut there while its wiring still
# traces. scripts/scan_shift/run.sh must fail on the netlist written here.
set -euo pipefail

cd "$(dirname "$0")/../.."
source=${1:-build/tfp_partition/repair.v}
target=${2:-build/scan-shift/lockup_in_reset/tfp_partition.v}
mkdir -p "$(dirname "$target")"

awk '/^ sg13g2_dllrq_1 scan_lockup_1_2 / { latch = 1 }
     latch && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b0)"); latch = 0; edits++ }
     { print }
     END { exit edits == 1 ? 0 : 1 }' "$source" > "$target" || {
    echo "scan_lockup_1_2 not found in $source"
    exit 1
}
echo "$target"
