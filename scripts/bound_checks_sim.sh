#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# bound_checks_sim.sh  Bench runs with the assertions bound into the RTL
# ------------------------------------------------------------------------------
# Usage: scripts/bound_checks_sim.sh [--rtl RTL_DIR] [OUT_DIR [EXTRA_FILE]]
# RTL_DIR takes the place of rtl, for a changed copy such as build/eco_rtl/rtl.

set -uo pipefail

rtl_dir=rtl
if [[ ${1:-} == --rtl ]]; then
    rtl_dir=${2%/}
    shift 2
fi
out_dir=${1:-build/dft/bound_checks}
extra=${2:-}
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Sources and runs
# ------------------------------------------------------------------------------
# The runs are the sign-off bench's own, read from the design description.

sources=$(python3 -c 'import json, sys
files = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in files))' "$rtl_dir") || exit 1
for source in $sources; do
    if [[ ! -f $source ]]; then
        echo "bound checks: no source $source: FAIL"
        exit 1
    fi
done
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources || exit 1
printf '%s\n' "$out_dir/cells.v" $sources macros/*.sv +incdir+tb tb/dser_tb.sv tb/bound_checks.sv $extra \
    > "$out_dir/files.f"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if (( ${#runs[@]} == 0 )); then
    echo "bound checks: no bench runs in design.json: FAIL"
    exit 1
fi

# The bench runs at the core period of the speed grade in DSER_GRADE, as the
# sign-off runs it at the design description's.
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
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
    log="$out_dir/$name.log"
    # shellcheck disable=SC2086
    tools/fourstate_cached.sh "$out_dir/cache" "$out_dir/files.f" dser_tb 1 $run "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^bound checks: ' "$log" | tail -1)
    count=$(sed -n 's/^select changes checked: \([0-9]*\).*/\1/p' "$log" | tail -1)
    if (( status != 0 )) || ! grep -q '^BENCH PASS' "$log" || [[ $verdict != *": pass" ]]; then
        failed=$((failed + 1))
        echo "$name: ${verdict:-no bound check line} (exit $status, $log)"
        grep -m 3 -E 'ERROR|rror' "$log"
    else
        changes=$((changes + ${count:-0}))
        echo "$name: ${count:-0} select changes, $verdict"
    fi
done

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if (( failed != 0 )); then
    echo "bound checks, $rtl_dir: $failed of ${#runs[@]} runs failed: FAIL"
    exit 1
fi
echo "bound checks, $rtl_dir: ${#runs[@]} of ${#runs[@]} runs, $changes select changes, every check held: pass"
