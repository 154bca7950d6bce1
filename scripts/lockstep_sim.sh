#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# lockstep_sim.sh  Bench runs of the RTL in lockstep with release 4.0
# ------------------------------------------------------------------------------
# Usage: scripts/lockstep_sim.sh [--rtl RTL_DIR] [--reference COMMIT] [--config CONFIG]
#        [--runs NAME,..] [OUT_DIR]
# RTL_DIR holds the new RTL, COMMIT the release 4.0 RTL and macro models.
# --runs keeps the named runs alone.

set -uo pipefail

rtl_dir=rtl
reference=9fd019b
config=
only=
while [[ ${1:-} == --* ]]; do
    case $1 in
        --rtl)       rtl_dir=${2%/} ;;
        --reference) reference=$2 ;;
        --config)    config=$2 ;;
        --runs)      only=$2 ;;
        *)           echo "lockstep: unknown option $1: FAIL"; exit 1 ;;
    esac
    shift 2
done
out_dir=${1:-build/dft/lockstep}
rm -rf "$out_dir/reference" "$out_dir/new" "$out_dir"/cache_*
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

lanes=${DSER_LANES:-2}
case $lanes in
    2) bench_top=dser_tb;  bench_file=tb/dser_tb.sv;  define="" ;;
    3) bench_top=dser3_tb; bench_file=tb/dser3_tb.sv; define="+define+DSER_DECODE_LANES=3" ;;
    *) echo "lockstep: lane count $lanes is not 2 or 3: FAIL"; exit 1 ;;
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
# Release 4.0 copy
# ------------------------------------------------------------------------------
# The RTL and macro models of the reference commit are taken from git and
# every module gets the prefix ref40_, so that both copies elaborate in one
# simulation. The macro models' fault include is written into each model.

tree=$out_dir/reference/tree
mkdir -p "$tree"
if ! git archive "$reference" design.json rtl macros | tar -x -C "$tree"; then
    echo "lockstep: no RTL at commit $reference: FAIL"
    exit 1
fi

# The copy takes the repairs made after the 5.0 RTL freeze: the register
# crossing with its delivery phase (the module under test, whole), the reset
# value of arena_empty, and the ring left unset by a DEST_SIZE write.
cp "$rtl_dir/reg_port.sv" "$tree/rtl/reg_port.sv" || {
    echo "lockstep: no register crossing in $rtl_dir: FAIL"
    exit 1
}
if ! patch -s -p1 -d "$tree" < tests/cases/lockstep/reference_repairs.patch; then
    echo "lockstep: the repairs do not apply to the release 4.0 copy: FAIL"
    exit 1
fi
reference_files=$(python3 -c 'import json, sys
print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$tree") \
    || exit 1
reference_sources=$(python3 scripts/rename_modules.py --prefix ref40_ --include-root "$tree" \
    --out "$out_dir/reference/renamed" $reference_files "$tree"/macros/*.sv) || {
    echo "lockstep: the release 4.0 copy could not be renamed: FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# New copy
# ------------------------------------------------------------------------------
# Only the top is renamed, to dser_new, because the lockstep wrapper takes
# the name dser that the benches instantiate.

new_files=$(python3 -c 'import json, sys
files = json.load(open("design.json"))["files"]
print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in files))' "$rtl_dir") || exit 1
for source in $new_files $bench_file tb/lockstep_dser.sv; do
    if [[ ! -f $source ]]; then
        echo "lockstep: no source $source: FAIL"
        exit 1
    fi
done
new_sources=$(python3 scripts/rename_modules.py --rename dser=dser_new --out "$out_dir/new" $new_files) || {
    echo "lockstep: the new RTL could not be renamed: FAIL"
    exit 1
}
python3 scripts/cell_models.py --out "$out_dir/cells.v" $new_sources $reference_sources || exit 1

# ------------------------------------------------------------------------------
# Benches and runs
# ------------------------------------------------------------------------------
# The runs are those of the specification's bench and of every extra bench of
# the level's configuration, as in the assertion run. The memory test runs
# are kept: the macro models find their fault by instance path, and both
# copies keep the instance names, so a fault plusarg acts on the same macro in
# both at the same time.

python3 - "$config" "$bench_top" "$bench_file" "$only" > "$out_dir/runs.txt" <<'EOF' || exit 1
import json, sys, tomllib

config, bench_top, bench_file, only = sys.argv[1:5]
with open(config, "rb") as handle:
    benches = tomllib.load(handle).get("extra_bench", [])
runs = []
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    runs.append((bench_top, bench_file, plusargs))
for bench in benches:
    for plusargs in bench.get("plusargs", []):
        runs.append((bench["top"], " ".join(bench["files"]), plusargs))
wanted = set(filter(None, only.split(",")))
found = set()
for top, files, plusargs in runs:
    name = plusargs.split()[0].removeprefix("+test=")
    if top != bench_top:
        name = top.removeprefix("dser_").removesuffix("_tb") + "_" + name
    if not wanted or name in wanted:
        found.add(name)
        print(f"{name}\t{top}\t{files}\t{plusargs}")
if wanted - found:
    sys.exit(f"lockstep: no run named {', '.join(sorted(wanted - found))}")
EOF
mapfile -t runs < "$out_dir/runs.txt"
if (( ${#runs[@]} == 0 )); then
    echo "lockstep: no bench runs: FAIL"
    exit 1
fi

declare -A listed
for run in "${runs[@]}"; do
    IFS=$'\t' read -r _ top files _ <<< "$run"
    [[ -n ${listed[$top]:-} ]] && continue
    listed[$top]=1
    for file in $files; do
        [[ -f $file ]] || { echo "lockstep: no bench file $file: FAIL"; exit 1; }
    done
    printf '%s\n' $define "$out_dir/cells.v" $new_sources macros/*.sv $reference_sources +incdir+tb \
        tb/lockstep_dser.sv $files > "$out_dir/files_$top.f"
done

grade_sdc=constraints/grade_${DSER_GRADE:-850mhz}.sdc
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "$grade_sdc" 2>/dev/null || true)
if [[ -z $period_ps ]]; then
    echo "lockstep: no core period in $grade_sdc: FAIL"
    exit 1
fi
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# A run passes only with exit 0, BENCH PASS and a lockstep verdict of PASS.

failed=0
lockstep_failed=0
cycles=0
for run in "${runs[@]}"; do
    IFS=$'\t' read -r name top _ plusargs <<< "$run"
    log="$out_dir/$name.log"
    start=$SECONDS
    # shellcheck disable=SC2086
    tools/fourstate_cached.sh "$out_dir/cache_$top" "$out_dir/files_$top.f" "$top" 1 $plusargs \
        "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(( SECONDS - start ))
    verdict=$(grep -E '^lockstep: .* mismatches: (PASS|FAIL)$' "$log" | tail -1)
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    compared=$(echo "$verdict" | sed -n -E 's/^lockstep: ([0-9]+) clk .*/\1/p')

    if [[ $verdict != *": PASS" ]]; then
        lockstep_failed=$(( lockstep_failed + 1 ))
    fi
    if (( status != 0 )) || [[ $bench != "BENCH PASS" ]] || [[ $verdict != *": PASS" ]]; then
        failed=$(( failed + 1 ))
        echo "$name: ${bench:-no bench verdict}, ${verdict:-no lockstep verdict} (exit $status, $seconds s, $log)"
        grep -m 3 -E 'lockstep: [0-9.]+ ns ' "$log"
        grep -E '^ERROR' "$log" | grep -m 2 -v 'lockstep: '
    else
        cycles=$(( cycles + compared ))
        echo "$name: $bench, $(grep -E '^lockstep: .* compared, [0-9]+ lanes$' "$log" | tail -1 | sed 's/^lockstep: //'), ${verdict#lockstep: } ($seconds s)"
    fi
done

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

summary="lockstep, $rtl_dir against $reference, $lanes lanes"
if (( failed != 0 )); then
    echo "$summary: $failed of ${#runs[@]} runs failed, $lockstep_failed of them on the lockstep: FAIL"
    exit 1
fi
echo "$summary: ${#runs[@]} of ${#runs[@]} runs of ${#listed[@]} benches, $cycles clk cycles compared," \
    "no mismatch: pass"
