#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# access_sim.sh  Four-state runs of the register access testbench
# ------------------------------------------------------------------------------
# Usage: scripts/access_sim.sh RTL_DIR|NETLIST OUT_DIR

set -uo pipefail

if (( $# != 2 )); then
    echo "usage: scripts/access_sim.sh RTL_DIR|NETLIST OUT_DIR"
    echo "access bench: no design given: FAIL"
    exit 1
fi
design=$1
out_dir=$2
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The clock gate wrapper holds a kit cell, which needs a model in RTL too. The
# RTL takes the level's lane count as the Makefile exports it, and a netlist
# has its own built in.
lanes=${DSER_LANES:-2}
if [[ ! $lanes =~ ^[23]$ ]]; then
    echo "access bench: lane count $lanes is not 2 or 3: FAIL"
    exit 1
fi
if [[ -d $design ]]; then
    sources=$(ls "$design"/*.sv 2>/dev/null)
    define=""
    if (( lanes != 2 )); then
        define="+define+DSER_DECODE_LANES=$lanes"
    fi
elif [[ -f $design ]]; then
    sources=$design
    define="+define+GATE_NETLIST"
else
    sources=""
fi
if [[ -z $sources ]]; then
    echo "access bench, $design: no RTL or netlist found: FAIL"
    exit 1
fi
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources || {
    echo "access bench, $design: no cell models: FAIL"
    exit 1
}
printf '%s\n' $define "$out_dir/cells.v" macros/*.sv $sources tb/dser_access_tb.sv > "$out_dir/files.f"

# The image is built for these inputs alone, so a stale one is never taken.
rm -rf "$out_dir/image"

# ------------------------------------------------------------------------------
# Core period of the speed grade
# ------------------------------------------------------------------------------

grade_sdc=constraints/grade_${DSER_GRADE:-850mhz}.sdc
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "$grade_sdc" 2>/dev/null || true)
if [[ -z $period_ps ]]; then
    echo "access bench: no core period in $grade_sdc: FAIL"
    exit 1
fi
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run ends with a line that starts with its name and gives its count.
tests=(core_reset_wait reg_reset_hold size_alone double_reset)
misses=0
printf '%-15s  %-6s  %-5s  %s\n' test result time note
for test in "${tests[@]}"; do
    log="$out_dir/$test.log"
    start=$SECONDS
    tools/fourstate_cached.sh "$out_dir/image" "$out_dir/files.f" dser_access_tb "${SEED:-1}" \
        "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(( SECONDS - start ))

    last=$(grep -v '^\s*$' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
    count=$(grep -m1 -E "^$test: " "$log" | cut -d' ' -f2- | cut -c1-90)
    if (( status == 0 )) && [[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
        result=pass
        note="$(grep -m1 -o -E '[0-9]+ decode lanes' "$log"), $count"
    else
        result=miss
        misses=$(( misses + 1 ))
        note="exit $status, $({ grep -m1 -E '^ERROR' "$log" || grep -m1 -i 'error' "$log"; } | cut -c1-100)"
    fi
    printf '%-15s  %-6s  %3d s  %s\n' "$test" "$result" "$seconds" "$note"
done

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

summary="access bench, $design: ${#tests[@]} runs at $period_ns ns with $lanes lanes"
if (( misses != 0 )); then
    echo "$summary, $misses missed, logs in $out_dir: FAIL"
    exit 1
fi
echo "$summary, each ended with BENCH PASS: pass"
