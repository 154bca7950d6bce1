#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eqcheck_job.sh  Equivalence of a scan-stitched netlist with the RTL
# ------------------------------------------------------------------------------
# Usage: tools/eqcheck_job.sh NETLIST STAGES_DIR OUT_DIR SOURCES..

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$PWD
mkdir -p "$3"
out=$(realpath "$3")
shift 3
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavor in LVT RVT SLVT; do
    for group in AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                 OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
                 SEQ_${flavor}_SS_nldm_220123.lib; do
        libraries+=("$lib_dir/asap7sc7p5t_$group")
    done
done
for macro in fakeram7_64x256 fakeram7_128x64 fakeram_256x64 fakeram_32x46; do
    libraries+=("$lib_dir/$macro.lib")
done

# ------------------------------------------------------------------------------
# Inputs one folder below the working folder
# ------------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its own folder.
rm -rf "$out/in"
mkdir -p "$out/in"
cp -r "$stages" "$out/in/stages"

# The scan outputs leave both designs: the RTL ties them low, and in the
# netlist they carry the chains, which are compared in functional mode only.
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
# RTL_DEFINES holds the level's macros, such as its lane count.
define_args=()
for define in ${RTL_DEFINES:-}; do
    define_args+=(-D "$define")
done
gatesyn ref --top dser "${lib_args[@]}" "${define_args[@]}" --remove-port scan_out --findings "$out/in/findings.txt" \
    -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

python3 - "$netlist" "$out/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*output\s+\[31:0\]\s+scan_out\s*;", " wire [31:0] scan_out;", text, count=1, flags=re.M)
text = re.sub(r"(module\s+dser\s*\()(.*?)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + m.group(3),
              text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PYTHON

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Both resets are held for the core's minimum of 16 cycles, since most data
# registers have none and only a common reset relates the two designs.

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dser'
verilog_design2_top: 'dser'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 16
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 1500
JOB

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if (( status != 0 )); then
    echo "equivalence: FAIL (exit $status), see $out/run.log"
    exit 1
fi
echo "equivalence: PASS"
