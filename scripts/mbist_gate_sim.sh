#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mbist_gate_sim.sh  Memory test runs with a fault in each macro
# ------------------------------------------------------------------------------
# Usage: scripts/mbist_gate_sim.sh [RTL_DIR|NETLIST [RUN_LIST [OUT_DIR]]]
# RTL_DIR is rtl for the released RTL or a changed copy such as build/eco_rtl/rtl.
# DSER_LANES gives the lane count of the level (2 or 3), as the Makefile
# exports it.

set -uo pipefail

# ------------------------------------------------------------------------------
# Lane count and macros
# ------------------------------------------------------------------------------

lanes=${DSER_LANES:-2}
if [[ ! $lanes =~ ^[23]$ ]]; then
    echo "mbist gate: lane count $lanes is not 2 or 3: FAIL"
    exit 1
fi
macros=$(( 12 + 2 * lanes ))
digits=$(( (macros + 3) / 4 ))

design=${1:-build/flow/11_final.v}
design=${design%/}
run_list=${2:-tests/cases/mbist_gate/macros$( (( lanes == 2 )) || echo "$lanes").txt}
out_dir=${3:-build/dft/mbist_gate/$(basename "$design" .v)}
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

names=()
bits=()
while read -r name bit rest; do
    [[ -z $name || $name == \#* ]] && continue
    if [[ -n $rest || ! $bit =~ ^(-|[0-9]+)$ ]] || { [[ $bit != - ]] && (( bit >= macros )); }; then
        echo "mbist gate: unparsed line in $run_list: $name $bit $rest"
        exit 1
    fi
    names+=("$name")
    bits+=("$bit")
done < "$run_list"
if (( ${#names[@]} == 0 )); then
    echo "mbist gate: no runs in $run_list"
    exit 1
fi

# The list must fault every macro of the lane count once, beside a run with
# none. The runs go ahead either way, and a list that falls short fails.
coverage=""
for (( bit = 0; bit < macros; bit++ )); do
    count=0
    for listed in "${bits[@]}"; do
        [[ $listed == "$bit" ]] && count=$(( count + 1 ))
    done
    (( count == 1 )) || coverage="$coverage bit $bit listed $count times,"
done
count=0
for listed in "${bits[@]}"; do
    [[ $listed == - ]] && count=$(( count + 1 ))
done
(( count == 1 )) || coverage="$coverage run without a fault listed $count times,"

# ------------------------------------------------------------------------------
# Models and bench
# ------------------------------------------------------------------------------

if [[ -d $design ]]; then
    sources=$(ls "$design"/*.sv)
    define=""
    if (( lanes != 2 )); then
        define="+define+DSER_DECODE_LANES=$lanes"
    fi
else
    sources=$design
    define="+define+GATE_NETLIST +define+DSER_DECODE_LANES=$lanes"
fi
if [[ ! -d $design && ! -f $design ]]; then
    echo "mbist gate: no netlist $design"
    exit 1
fi
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources || exit 1
printf '%s\n' $define "$out_dir/cells.v" macros/*.sv $sources tb/mbist_gate_tb.sv > "$out_dir/files.f"

# The image is built for these inputs alone, so a stale one is never taken.
rm -rf "$out_dir/image"

# ------------------------------------------------------------------------------
# Core period of the speed grade
# ------------------------------------------------------------------------------

grade_sdc=constraints/grade_${DSER_GRADE:-850mhz}.sdc
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "$grade_sdc" 2>/dev/null || true)
if [[ -z $period_ps ]]; then
    echo "mbist gate: no core period in $grade_sdc: FAIL"
    exit 1
fi
clk_period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

printf '%-18s  %-9s  %-9s  %-6s  %-4s  %s\n' macro fail expected cycles pass result
misses=0
longest=0
cycle_limit=8000
for index in "${!names[@]}"; do
    name=${names[$index]}
    bit=${bits[$index]}
    if [[ $bit == - ]]; then
        expected=$(printf '%0*x' "$digits" 0)
        plusargs=("+expect_fail=$expected")
    else
        expected=$(printf '%0*x' "$digits" $(( 1 << bit )))
        plusargs=("+sram_fault=$name" "+expect_fail=$expected")
    fi
    plusargs+=("+clk_period_ns=$clk_period_ns")

    log="$out_dir/$name.log"
    start=$SECONDS
    tools/fourstate_cached.sh "$out_dir/image" "$out_dir/files.f" mbist_gate_tb "${SEED:-1}" \
        "${plusargs[@]}" > "$log" 2>&1
    status=$?
    seconds=$(( SECONDS - start ))

    line=$(grep -m1 '^mbist result:' "$log")
    if [[ -z $line ]]; then
        printf '%-18s  %-9s  %-9s  %-6s  %-4s  %s\n' "$name" - "$expected" - - "no result (exit $status, $log)"
        misses=$(( misses + 1 ))
        continue
    fi
    read -r fail_bits pass cycles < <(sed -E 's/.* fail ([0-9a-fA-F]+) expected [0-9a-fA-F]+ pass ([01xXzZ]) cycles ([0-9]+).*/\1 \2 \3/' <<< "$line")

    result=ok
    if (( status != 0 )) || [[ $(grep -c '^BENCH PASS' "$log") -ne 1 ]]; then
        result="miss ($(grep -m1 '^ERROR' "$log" | cut -c1-80))"
    elif [[ ${fail_bits,,} != "$expected" ]]; then
        result=miss
    fi
    [[ $result != ok ]] && misses=$(( misses + 1 ))
    printf '%-18s  %-9s  %-9s  %-6s  %-4s  %s, %d s\n' "$name" "$fail_bits" "$expected" "$cycles" "$pass" "$result" "$seconds"
    if [[ $cycles =~ ^[0-9]+$ ]] && (( cycles > longest )); then
        longest=$cycles
    fi
done

summary="memory test, $([[ -d $design ]] && echo "$design" || basename "$design"), $lanes lanes and $macros macros: ${#names[@]} runs, longest $longest cycles (at most $cycle_limit)"
if [[ -n $coverage ]]; then
    echo "mbist gate: $run_list does not fault each of the $macros macros once:${coverage%,}"
fi
if (( misses != 0 || longest > cycle_limit )) || [[ -n $coverage ]]; then
    echo "$summary, $misses missed the expected fail bits, logs in $out_dir: FAIL"
    exit 1
fi
echo "$summary, each gave the expected fail bits: pass"
