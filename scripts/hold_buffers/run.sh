#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
partition_odb=${HOLD_PARTITION_ODB:-build/tfp_partition/eco.odb}
top_odb=${HOLD_TOP_ODB:-build/tfp_top/patch.odb}
slack=${HOLD_SLACK:-build/flat_timing/slack}
out=${HOLD_OUT:-build/hold_buffers}
timeout_s=${HOLD_TIMEOUT:-1200}

if ! command -v openroad > /dev/null; then
    echo "FAIL hold buffers: openroad is not installed"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# AREA PER LEVEL
for level in tfp_partition tfp_top; do
    odb=$partition_odb
    [[ $level == tfp_top ]] && odb=$top_odb
    echo "$level $odb" >> "$out/inputs.txt"
    if [[ ! -s "$odb" ]]; then
        echo "FAIL hold buffers: missing database $odb"
        continue
    fi
    start=$SECONDS
    HOLD_ODB=$odb HOLD_RESULT=$out/$level.tsv timeout "$timeout_s" \
        openroad -no_splash -no_init -threads 4 -exit scripts/hold_buffers/area.tcl > "$out/$level.log" 2>&1
    echo "$level $? $((SECONDS - start))" >> "$out/sessions.txt"
done

# VERDICT
tclsh scripts/hold_buffers/verdict.tcl "$out" "$slack"
