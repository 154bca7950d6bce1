#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xprop_sim.sh  Four-state reset simulation of the RTL or a netlist
# ------------------------------------------------------------------------------
# Usage: scripts/xprop_sim.sh rtl|NETLIST [OUT_DIR]

set -euo pipefail

design=$1
if [[ $design == rtl ]]; then
    out_dir=${2:-build/dft/xprop/rtl}
else
    out_dir=${2:-build/dft/xprop/$(basename "$design" .v)}
fi
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The clock gate wrapper holds a kit cell, which needs a model in RTL too.
if [[ $design == rtl ]]; then
    sources=$(ls rtl/*.sv)
else
    sources=$design
fi
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources
printf '%s\n' "$out_dir/cells.v" $sources macros/*.sv tb/xprop_tb.sv > "$out_dir/files.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

status=0
tools/fourstate.sh "$out_dir/files.f" xprop_tb "${SEED:-1}" > "$out_dir/xprop.log" 2>&1 || status=$?
grep -E "unknown|in_ready|reg_ack|BENCH|rror" "$out_dir/xprop.log" | tail -20
if (( status != 0 )) || [[ $(grep -c "BENCH PASS" "$out_dir/xprop.log") -ne 1 ]]; then
    echo "xprop: FAIL (exit $status), log in $out_dir/xprop.log"
    exit 1
fi
echo "xprop: PASS"
