#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# window_power.sh  Power of the routed block in the sustained-rate window
# ------------------------------------------------------------------------------
# Usage: scripts/window_power.sh [FLOW_DIR [OUT_DIR]]
# DSER_GRADE and DSER_LANES select the level, as the Makefile exports them.

set -uo pipefail

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------
# The three-lane level has its own bench copy, limits and window row, and two
# more descriptor macros.

grade=${DSER_GRADE:-850mhz}
lanes=${DSER_LANES:-2}
case $lanes in
    2) level=dser$([[ $grade == 850mhz ]] || echo "_$grade")
       bench_top=dser_tb;  bench_file=tb/dser_tb.sv;  window_row=$grade ;;
    3) level=dser3
       bench_top=dser3_tb; bench_file=tb/dser3_tb.sv; window_row=dser3 ;;
    *) echo "window power: lane count $lanes is not 2 or 3: FAIL"; exit 1 ;;
esac
if (( lanes == 3 )) && [[ $grade != 850mhz ]]; then
    echo "window power: no three-lane level at $grade: FAIL"
    exit 1
fi
macros=$(( 12 + 2 * lanes ))

suffix=${level#dser}
flow_dir=${1:-build/flow$suffix}
out_dir=${2:-build/power$suffix/window}
limits=signoff/$level.limits.toml
config=signoff/$level.toml
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out_dir"

fail() {
    echo "window power, $level: $1: FAIL"
    exit 1
}

for file in "$flow_dir/11_final.v" "$flow_dir/11_final.odb" "$flow_dir/11_final.spef" "$limits" "$config" \
    "$bench_file"; do
    [[ -f $file ]] || fail "no file $file"
done

# ------------------------------------------------------------------------------
# Window and period of the level
# ------------------------------------------------------------------------------

read -r from_ns to_ns < <(awk -v row="$window_row" '$1 == row { print $2, $3 }' scripts/power_window.txt)
if [[ ! ${from_ns:-} =~ ^[0-9.]+$ || ! ${to_ns:-} =~ ^[0-9.]+$ ]]; then
    fail "no window $window_row in scripts/power_window.txt"
fi
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "constraints/grade_$grade.sdc" 2>/dev/null || true)
[[ -n $period_ps ]] || fail "no core period in constraints/grade_$grade.sdc"
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# ------------------------------------------------------------------------------
# Workload on the routed netlist, with the window dumped
# ------------------------------------------------------------------------------

# The plusargs are those of the design file that the level's sign-off reads.
design=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' "$config") \
    || fail "no design file in $config"
run=$(python3 -c 'import json, sys
print(next(r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.split()[0] == "+test=workload"))' "$design") \
    || fail "no workload run in $design"
python3 scripts/cell_models.py --out "$out_dir/cells.v" "$flow_dir/11_final.v" > /dev/null || fail "no cell models"

# The dump module binds to the specification's bench top by name, so the
# level's bench gets a copy that names its own.
sed "s/\bdser_tb\b/$bench_top/g" tb/window_dump.sv > "$out_dir/window_dump.sv"
printf '%s\n' "$out_dir/cells.v" "$flow_dir/11_final.v" macros/*.sv +incdir+tb "$bench_file" "$out_dir/window_dump.sv" \
    > "$out_dir/files.f"

vcd=$out_dir/window.vcd
rm -f "$vcd"
start=$SECONDS
# shellcheck disable=SC2086
tools/fourstate_cached.sh "$out_dir/cache" "$out_dir/files.f" "$bench_top" 1 $run "+period_ns=$period_ns" \
    "+dump_file=$vcd" "+dump_from_ns=$from_ns" "+dump_to_ns=$to_ns" > "$out_dir/simulation.log" 2>&1
status=$?
echo "workload on $flow_dir/11_final.v at $period_ns ns: $((SECONDS - start)) s, log $out_dir/simulation.log"
if (( status != 0 )) || ! grep -q '^BENCH PASS' "$out_dir/simulation.log"; then
    grep -m 3 -E '^ERROR|rror' "$out_dir/simulation.log"
    fail "the workload did not pass on the netlist (exit $status)"
fi
[[ -s $vcd ]] || fail "no dump $vcd"

# The reader takes its bounds in the dump's own time steps.
step_ps=$(awk '/\$timescale/ { text = text $0; while (text !~ /\$end/ && (getline line) > 0) text = text " " line
               if (match(text, /[0-9]+ *(fs|ps|ns)/)) { unit = substr(text, RSTART, RLENGTH)
                   value = unit + 0; scale = unit ~ /fs/ ? 0.001 : unit ~ /ns/ ? 1000 : 1; print value * scale }
               exit }' "$vcd")
[[ -n $step_ps ]] || fail "no time scale in $vcd"
begin=$(awk "BEGIN { printf \"%d\", $from_ns * 1000 / $step_ps }")
end=$(awk "BEGIN { printf \"%d\", $to_ns * 1000 / $step_ps }")

# ------------------------------------------------------------------------------
# Power at TT
# ------------------------------------------------------------------------------

rm -f "$out_dir"/*.json
start=$SECONDS
POWER_DB=$flow_dir/11_final.odb POWER_SPEF=$flow_dir/11_final.spef POWER_VCD=$vcd POWER_BEGIN=$begin \
    POWER_END=$end POWER_PERIOD_NS=$period_ns POWER_SCOPE=$bench_top/dut POWER_OUT=$out_dir FLOW_THREADS=${THREADS:-4} \
    tools/layout_script.sh scripts/window_power.tcl > "$out_dir/power.log" 2>&1
status=$?
echo "power of $flow_dir/11_final.odb: $((SECONDS - start)) s, log $out_dir/power.log"
(( status == 0 )) || fail "the power run ended with exit $status"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Sign-off adds a fixed figure per macro from the limits to the Liberty power,
# and so does this table.

python3 - "$out_dir" "$out_dir/power.log" "$limits" "$from_ns" "$to_ns" "$period_ns" "$level" "$macros" <<'EOF'
import json, re, sys, tomllib

out_dir, log_path, limits_path, from_ns, to_ns, period_ns, level, expected = sys.argv[1:]
from_ns, to_ns, period_ns, expected = float(from_ns), float(to_ns), float(period_ns), int(expected)


def fail(text):
    print(f"window power, {level}: {text}: FAIL")
    sys.exit(1)


def load(name):
    try:
        with open(f"{out_dir}/{name}.json") as file:
            return json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"no power report {name}.json ({error})")


def summed(entries):
    return [sum(entry[key] * 1e3 for entry in entries) for key in ("internal", "switching", "leakage", "total")]


groups = load("groups")
buffers = summed(load("clock_buffers"))
gates = summed(load("clock_gates"))
try:
    with open(limits_path, "rb") as file:
        macro_mw = tomllib.load(file)["power"]["macro_mw"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"no power.macro_mw in {limits_path} ({error})")

log = open(log_path).read()
masters = {name: int(count) for name, count in re.findall(r"^macro master (\S+) (\d+)$", log, re.M)}
activity = dict((port, (float(density), float(duty), origin))
                for port, density, duty, origin in re.findall(r"^activity (\S+) (\S+) (\S+) (\S+)$", log, re.M))
annotated = re.search(r"^unannotated\s+(\d+)$", log, re.M)
if sum(masters.values()) != expected:
    fail(f"{sum(masters.values())} macros in the database, {expected} expected")
if any(name not in macro_mw for name in masters):
    fail(f"no power.macro_mw in {limits_path} for every macro")
if not annotated or int(annotated.group(1)) != 0:
    fail("pins without activity from the dump")

# The dump must hold the window: the clock at the level's rate, and the
# ingress valid high throughout.
cycles = (to_ns - from_ns) / period_ns
clock = activity.get("clk")
valid = activity.get("in_valid")
if not clock or clock[2] != "vcd" or abs(clock[0] * 1e-9 * period_ns / 2 - 1) > 0.005:
    fail(f"clk activity {clock} does not match the period of {period_ns} ns")
if not valid or valid[1] < 0.999:
    fail(f"in_valid activity {valid}, not high through the window")

group = {name: [groups[name][key] * 1e3 for key in ("internal", "switching", "leakage", "total")]
         for name in ("Sequential", "Combinational", "Macro", "Total")}
fixed = sum(macro_mw[name] * count for name, count in masters.items())
clock_tree = [b + g for b, g in zip(buffers, gates)]
flops = [s - g for s, g in zip(group["Sequential"], gates)]
logic = [c - b for c, b in zip(group["Combinational"], buffers)]
total = group["Total"][3] + fixed
macros = group["Macro"][3] + fixed

print()
print(f"Window power at TT, {from_ns:.0f} to {to_ns:.0f} ns, {cycles:.0f} clk cycles at {period_ns} ns ({level})")
print(f"{'class':<26}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}")
rows = [("macros, Liberty", group["Macro"]), ("clock tree buffers", buffers), ("clock gates", gates),
        ("flops", flops), ("other logic", logic), ("sum of Liberty power", group["Total"])]
for label, values in rows:
    print(f"{label:<26}" + "".join(f"{value:>10.3f}" for value in values))
by_value = {}
for name, count in masters.items():
    by_value[macro_mw[name]] = by_value.get(macro_mw[name], 0) + count
terms = " + ".join(f"{count} x {value:g}" for value, count in sorted(by_value.items(), reverse=True))
print(f"{'fixed macro figure':<26}{'':>30}{fixed:>10.3f}  ({terms}, power.macro_mw)")
print(f"{'total':<26}{group['Total'][0]:>10.3f}{group['Total'][1]:>10.3f}{group['Total'][2]:>10.3f}{total:>10.3f}")
print(f"{'macro share':<26}{'':>30}{100 * macros / total:>9.1f}%  ({macros:.3f} mW with the fixed figure)")
print(f"{'energy per cycle':<26}{'':>30}{total * period_ns:>10.1f}  pJ")
idle = load("idle_flops")
units = {unit: int(count) for unit, count in re.findall(r"^flops of unit (.+) (\d+)$", log, re.M)}
idle_units = {}
for entry in idle:
    unit = entry["name"].split(".", 1)[0] if "." in entry["name"] else "(no unit)"
    count, power = idle_units.get(unit, (0, 0.0))
    idle_units[unit] = (count + 1, power + entry["total"] * 1e3)
print()
print("Flops whose output changes in under 1 of 100 cycles of the window, by unit")
print(f"{'unit':<26}{'flops':>10}{'idle':>10}{'idle mW':>10}")
for unit in sorted(units, key=lambda unit: -idle_units.get(unit, (0, 0.0))[1]):
    count, power = idle_units.get(unit, (0, 0.0))
    print(f"{unit:<26}{units[unit]:>10}{count:>10}{power:>10.3f}")
print(f"{'sum':<26}{sum(units.values()):>10}{len(idle):>10}{sum(e['total'] for e in idle) * 1e3:>10.3f}")

print()
print(f"window power, {level}: {total:.1f} mW over {cycles:.0f} cycles, macros {100 * macros / total:.1f}%, "
      f"fixed macro figure of {fixed:.1f} mW included: pass")
EOF
