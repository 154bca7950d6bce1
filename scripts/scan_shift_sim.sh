#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift_sim.sh  Shift simulation through every scan chain
# ------------------------------------------------------------------------------
# Usage: scripts/scan_shift_sim.sh NETLIST CHAIN_FILE [OUT_DIR]

set -euo pipefail

netlist=$1
chain_file=$2
out_dir=${3:-build/dft/scan_shift}
seed=${SEED:-1}
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

plusargs=()
while read -r chain leg length order; do
    [[ $chain == \#* || -z $chain ]] && continue
    plusargs+=("+length_${chain}=${length}")
done < "$chain_file"
if (( ${#plusargs[@]} != 32 )); then
    echo "scan shift: $chain_file describes ${#plusargs[@]} chains, not 32"
    exit 1
fi

# ------------------------------------------------------------------------------
# Models and bench
# ------------------------------------------------------------------------------

python3 scripts/cell_models.py --out "$out_dir/cells.v" "$netlist"
{
    echo "$out_dir/cells.v"
    ls macros/*.sv
    echo "$netlist"
    echo tb/scan_shift_tb.sv
} > "$out_dir/files.f"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

status=0
tools/fourstate.sh "$out_dir/files.f" scan_shift_tb "$seed" "+seed=$seed" "${plusargs[@]}" \
    > "$out_dir/scan_shift.log" 2>&1 || status=$?
grep -E "^chain |FIGURE|BENCH|rror" "$out_dir/scan_shift.log" | tail -40

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

shifted=$(awk '$1 == "FIGURE" && $2 == "scan_chains_shifted" { print $3 }' "$out_dir/scan_shift.log")
flops=$(awk '!/^#/ && NF { print $3 }' "$chain_file" | sort -n | sed -n '1p;$p' | paste -sd' ')
name="scan shift, $(basename "$netlist")"
if (( status != 0 )) || [[ -z $shifted ]] || [[ $(grep -c "BENCH PASS" "$out_dir/scan_shift.log") -ne 1 ]]; then
    echo "$name: ${shifted:-no count of} of 32 chains shift (exit $status, log in $out_dir/scan_shift.log): FAIL"
    exit 1
fi
echo "$name: $shifted of 32 chains shift, ${flops/ / to } flops: pass"
