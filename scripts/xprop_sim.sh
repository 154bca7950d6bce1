#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xprop_sim.sh  Four-state reset simulation of the RTL or a netlist
# ------------------------------------------------------------------------------
# Usage: scripts/xprop_sim.sh RTL_DIR|NETLIST [OUT_DIR]
# RTL_DIR is rtl for the released RTL or a changed copy such as build/eco_rtl/rtl.

set -euo pipefail

design=${1%/}
out_dir=${2:-build/dft/xprop/$(basename "$design" .v)}
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The clock gate wrapper holds a kit cell, which needs a model in RTL too.
if [[ -d $design ]]; then
    sources=$(ls "$design"/*.sv)
else
    sources=$design
fi
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources
printf '%s\n' "$out_dir/cells.v" $sources macros/*.sv tb/xprop_tb.sv > "$out_dir/files.f"

# ------------------------------------------------------------------------------
# Core period of the speed grade
# ------------------------------------------------------------------------------

grade_sdc=constraints/grade_${DSER_GRADE:-850mhz}.sdc
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "$grade_sdc" 2>/dev/null || true)
if [[ -z $period_ps ]]; then
    echo "four-state: no core period in $grade_sdc: FAIL"
    exit 1
fi
clk_period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

status=0
tools/fourstate.sh "$out_dir/files.f" xprop_tb "${SEED:-1}" "+clk_period_ns=$clk_period_ns" \
    > "$out_dir/xprop.log" 2>&1 || status=$?
grep -E "unknown|in_ready|reg_ack|BENCH|rror" "$out_dir/xprop.log" | tail -20

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

counts=$(sed -n 's/^unknown: core outputs \([0-9]*\), reg_ack \([0-9]*\), reg_rdata at reg_ack \([0-9]*\)$/\1 \2 \3/p' \
    "$out_dir/xprop.log")
name="four-state, $([[ -d $design ]] && echo "$design" || basename "$design")"
if [[ -z $counts ]]; then
    echo "$name: no count of unknown outputs (exit $status, log in $out_dir/xprop.log): FAIL"
    exit 1
fi
read -r core register data <<< "$counts"
figure="cycles with a control output unknown after reset: in_ready/wr_valid/done_valid $core, reg_ack $register, reg_rdata at reg_ack $data"
if (( status != 0 )) || [[ $(grep -c "BENCH PASS" "$out_dir/xprop.log") -ne 1 ]]; then
    echo "$name: $figure, none allowed (exit $status, log in $out_dir/xprop.log): FAIL"
    exit 1
fi
echo "$name: $figure, none allowed: pass"
