#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# macro_duty.sh  Access duty of every SRAM macro in a bench run
# ------------------------------------------------------------------------------
# Usage: scripts/macro_duty.sh [OUT_DIR [TEST]]

set -uo pipefail

out_dir=${1:-build/power/macro_duty}
test_name=${2:-workload}
grade=${DSER_GRADE:-850mhz}
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Sources and run
# ------------------------------------------------------------------------------
# The plusargs are the sign-off bench's own for the test. A name that the
# bench does not list is passed alone, and the bench then judges it.

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
python3 scripts/cell_models.py --out "$out_dir/cells.v" $sources || exit 1
printf '%s\n' "$out_dir/cells.v" $sources macros/*.sv +incdir+tb tb/dser_tb.sv tb/macro_duty.sv \
    > "$out_dir/files.f"
run=$(python3 - "$test_name" <<'EOF'
import json, sys
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    if run.split()[0] == "+test=" + sys.argv[1]:
        print(run)
EOF
)
run=${run:-+test=$test_name}

grade_sdc=constraints/grade_$grade.sdc
period_ps=$(sed -n -E 's/^set +core_period +([0-9.]+).*/\1/p' "$grade_sdc" 2>/dev/null || true)
if [[ -z $period_ps ]]; then
    echo "macro duty: no core period in $grade_sdc: FAIL"
    exit 1
fi
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

read -r from_ns to_ns < <(awk -v grade="$grade" '$1 == grade { print $2, $3 }' scripts/power_window.txt)
if [[ ! ${from_ns:-} =~ ^[0-9.]+$ || ! ${to_ns:-} =~ ^[0-9.]+$ ]]; then
    echo "macro duty: no window for $grade in scripts/power_window.txt: FAIL"
    exit 1
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

log=$out_dir/$test_name.log
start=$SECONDS
# shellcheck disable=SC2086
tools/fourstate_cached.sh "$out_dir/cache" "$out_dir/files.f" dser_tb 1 $run "+period_ns=$period_ns" \
    "+duty_from_ns=$from_ns" "+duty_to_ns=$to_ns" "+duty_profile_ns=${PROFILE_NS:-1000}" > "$log" 2>&1
status=$?
echo "$test_name at $period_ns ns, $grade, $((SECONDS - start)) s, log $log"

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# table SPAN: one row for each macro, in the order of the memory test's fail bits
table() {
    awk -v span="$1" '
        function count(name) { for (i = 1; i <= NF; i++) if ($i == name) return $(i + 1); return "" }
        BEGIN {
            split("u_buffer_bank0 u_buffer_bank1 u_type_table u_descriptor_l0w0 u_descriptor_l0w1 " \
                  "u_descriptor_l1w0 u_descriptor_l1w1 u_frame_ram u_arena_bank0 u_arena_bank1 " \
                  "u_arena_bank2 u_arena_bank3 u_arena_bank4 u_arena_bank5 u_arena_bank6 u_arena_bank7", order)
            format = "%-18s %8s %8s %8s %8s %7s %8s %9s %8s\n"
            printf format, "macro", "clk", "ce", "write", "read", "duty %", "idle", "idle bits", "macro clk"
        }
        $1 == "macro" && $2 == "duty:" && $4 == span && $3 != "instances" && $3 != "ingress" {
            row[$3] = sprintf(format, $3, count("cycles"), count("enabled"), count("writes"), count("reads"),
                              sprintf("%.1f", count("cycles") ? 100 * count("enabled") / count("cycles") : 0),
                              count("idle_changes"), count("idle_bits"), count("macro_clocks"))
            if (count("unknown") > 0) unknown += count("unknown")
            seen++
        }
        END {
            for (k = 1; k <= 16; k++) if (order[k] in row) { printf "%s", row[order[k]]; printed++ }
            if (printed != seen) print "rows for instances outside the list: " seen - printed
            if (unknown) print "cycles with an unknown chip or write enable: " unknown
        }' "$log"
}

echo
echo "Whole run, clk cycles out of core reset"
table run
echo
awk '$1 == "macro" && $3 == "ingress" && $4 == "window" {
        printf "Sustained-rate window, %s to %s ns: %d clk cycles, ingress beats taken in %d (%.1f%%), in_valid in %d, write beats %d\n",
               $6, $8, $10, $12, $10 ? 100 * $12 / $10 : 0, $14, $16 }' "$log"
table window
awk '$1 == "macro" && $3 == "ingress" && $4 == "run" {
        printf "\nIngress over the run: %d beats in %d cycles, first at %s ns, last at %s ns\n", $8, $6, $10, $12 }' "$log"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

instances=$(sed -n 's/^macro duty: instances \([0-9]*\)$/\1/p' "$log" | tail -1)
rows=$(grep -c -E '^macro duty: u_\S+ run cycles [1-9]' "$log")
unknown=$(grep -E '^macro duty: u_\S+ run ' "$log" | grep -c -v 'unknown 0$')
window_rows=$(grep -c -E '^macro duty: u_\S+ window cycles [1-9]' "$log")
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
name="macro duty, test=$test_name"
if (( status != 0 )) || [[ $verdict != "BENCH PASS" ]]; then
    grep -m 3 -E '^ERROR|rror' "$log"
    echo "$name: ${verdict:-no bench verdict} (exit $status), $rows of 16 macros counted: FAIL"
    exit 1
fi
if [[ ${instances:-0} != 16 || $rows != 16 || $unknown != 0 || $window_rows != 16 ]]; then
    echo "$name: ${instances:-no} counters bound, $rows of 16 macros counted, $window_rows in the window, $unknown with unknown enables: FAIL"
    exit 1
fi
echo "$name: BENCH PASS, 16 of 16 macros counted over the run and the window: pass"
