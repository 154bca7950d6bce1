#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bound_checks_sim.sh  Bench runs with the assertions bound into the RTL
# ------------------------------------------------------------------------------
# Usage: scripts/bound_checks_sim.sh [--rtl RTL_DIR] [--config CONFIG] [OUT_DIR [EXTRA_FILE]]
# RTL_DIR takes the place of rtl, for a changed copy such as build/eco_rtl/rtl.
# CONFIG is the level's sign-off configuration, whose extra benches run too.

set -uo pipefail

rtl_dir=rtl
config=
while [[ ${1:-} == --* ]]; do
    case $1 in
        --rtl)    rtl_dir=${2%/} ;;
        --config) config=$2 ;;
        *)        echo "bound checks: unknown option $1: FAIL"; exit 1 ;;
    esac
    shift 2
done
out_dir=${1:-build/dft/bound_checks}
extra=${2:-}
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------
# The RTL takes the level's lane count as the Makefile exports it. The
# three-lane level has its own copy of the specification's bench.

lanes=${DSER_LANES:-2}
case $lanes in
    2) bench_top=dser_tb;  bench_file=tb/dser_tb.sv;  define="" ;;
    3) bench_top=dser3_tb; bench_file=tb/dser3_tb.sv; define="+define+DSER_DECODE_LANES=3" ;;
    *) echo "bound checks: lane count $lanes is not 2 or 3: FAIL"; exit 1 ;;
esac
if [[ -z $config ]]; then
    if (( lanes == 3 )); then
        config=signoff/dser3.toml
    elif [[ ${DSER_GRADE:-850mhz} == 1ghz ]]; then
        config=signoff/dser_1ghz.toml
    else
        config=signoff/dser.toml
    fi
fi

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

sources=$(python3 -c 'import json, sys
files = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in files))' "$rtl_dir") || exit 1
for source in $sources $bench_file $extra; do
    if [[ ! -f $source ]]; then
        echo "bound checks: no source $source: FAIL"
        exit 1
    fi
done
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources || exit 1

# ------------------------------------------------------------------------------
# Benches and runs
# ------------------------------------------------------------------------------
# The runs are those of the specification's bench, from the design
# description, and of every extra bench of the level's configuration, one
# line each: top, files, plusargs.

python3 - "$config" "$bench_top" "$bench_file" > "$out_dir/runs.txt" <<'EOF' || exit 1
import json, sys, tomllib

config, bench_top, bench_file = sys.argv[1:4]
with open(config, "rb") as handle:
    benches = tomllib.load(handle).get("extra_bench", [])
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(f"{bench_top}\t{bench_file}\t{plusargs}")
for bench in benches:
    if not bench.get("plusargs"):
        sys.exit(f"bound checks: extra bench {bench.get('top')} of {config} has no runs")
    for plusargs in bench["plusargs"]:
        print(f"{bench['top']}\t{' '.join(bench['files'])}\t{plusargs}")
EOF
mapfile -t runs < "$out_dir/runs.txt"
if (( ${#runs[@]} == 0 )); then
    echo "bound checks: no bench runs: FAIL"
    exit 1
fi

# Each bench top gets its own file list and compiled image.
declare -A listed
for run in "${runs[@]}"; do
    IFS=$'\t' read -r top files _ <<< "$run"
    [[ -n ${listed[$top]:-} ]] && continue
    listed[$top]=1
    for file in $files; do
        [[ -f $file ]] || { echo "bound checks: no bench file $file: FAIL"; exit 1; }
    done
    printf '%s\n' $define "$out_dir/cells.v" $sources macros/*.sv +incdir+tb $files tb/bound_checks.sv $extra \
        > "$out_dir/files_$top.f"
    rm -rf "$out_dir/cache_$top"
done

# The benches run at the core period of the speed grade in DSER_GRADE, as the
# sign-off runs them at the design description's.
grade_sdc=constraints/grade_${DSER_GRADE:-850mhz}.sdc
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "$grade_sdc" 2>/dev/null || true)
if [[ -z $period_ps ]]; then
    echo "bound checks: no core period in $grade_sdc: FAIL"
    exit 1
fi
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
changes=0
steps=0
full_steps=0
past_31=0
waits=0
declare -A check_runs
for run in "${runs[@]}"; do
    IFS=$'\t' read -r top _ plusargs <<< "$run"
    name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
    if [[ $top != "$bench_top" ]]; then
        bench=${top#dser_}
        name="${bench%_tb}_$name"
    fi
    log="$out_dir/$name.log"
    # shellcheck disable=SC2086
    tools/fourstate_cached.sh "$out_dir/cache_$top" "$out_dir/files_$top.f" "$top" 1 $plusargs \
        "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^bound checks: ' "$log" | tail -1)
    count=$(sed -n 's/^select changes checked: \([0-9]*\).*/\1/p' "$log" | tail -1)
    lane_line=$(grep -E '^lanes checked: ' "$log" | tail -1)
    read -r run_lanes run_steps run_full run_past run_waits < <(echo "$lane_line" \
        | sed -n -E 's/^lanes checked: ([0-9]+) lanes, ([0-9]+) decode steps, ([0-9]+) with every lane, ([0-9]+) from past byte 31, ([0-9]+) with .*/\1 \2 \3 \4 \5/p')

    # Checks that failed in the run, from the verdict's list
    for check in $(echo "$verdict" | sed -n -E 's/^bound checks: [0-9]+ failed \((.*)\): FAIL$/\1/p' \
            | tr ',' '\n' | awk '{ print $1 }'); do
        check_runs[$check]=$(( ${check_runs[$check]:-0} + 1 ))
    done

    if (( status != 0 )) || ! grep -q '^BENCH PASS' "$log" || [[ $verdict != *": pass" ]] \
            || [[ ${run_lanes:-} != "$lanes" ]]; then
        failed=$((failed + 1))
        echo "$name: ${verdict:-no bound check line} (${run_lanes:-no} lanes, exit $status, $log)"
        grep -m 3 -E '^ERROR .* check\]' "$log"
        grep -E '^ERROR|[Ee]rror:' "$log" | grep -m 2 -v -E '^ERROR .* check\]'
    else
        changes=$((changes + ${count:-0}))
        steps=$((steps + run_steps))
        full_steps=$((full_steps + run_full))
        past_31=$((past_31 + run_past))
        waits=$((waits + run_waits))
        echo "$name: ${count:-0} select changes, $run_steps decode steps ($run_full with every lane, $run_past from past byte 31), $verdict"
    fi
done

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

summary="bound checks, $rtl_dir, $lanes lanes"
if (( failed != 0 )); then
    by_check=""
    for check in select answer position lane ring; do
        if [[ -n ${check_runs[$check]:-} ]]; then
            by_check+=", $check check in ${check_runs[$check]}"
        fi
    done
    echo "$summary: $failed of ${#runs[@]} runs failed$by_check: FAIL"
    exit 1
fi
echo "$summary: ${#runs[@]} of ${#runs[@]} runs of ${#listed[@]} benches, $changes select changes," \
    "$steps decode steps ($full_steps with every lane, $past_31 from past byte 31, $waits with the next end" \
    "above $(( 32 * lanes - 1 ))), every check held: pass"
