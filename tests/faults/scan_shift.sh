#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation on broken inputs
# ------------------------------------------------------------------------------
# Usage: tests/faults/scan_shift.sh NETLIST CHAIN_FILE OUT_DIR
# Passes when the simulation fails on each broken input.

set -uo pipefail

netlist=$1
chain_file=$2
out_dir=$3
mkdir -p "$out_dir"
escaped=0

# ------------------------------------------------------------------------------
# Chain file one flop off
# ------------------------------------------------------------------------------

awk '$1 == "0" { $3 = $3 + 1 } { print }' "$chain_file" > "$out_dir/long_chain.txt"
# Each fault must show as wrong bits on its own chain, not as a crash.
seen() {
    grep -m1 "^chain $1:" "$2" 2>/dev/null
}

scripts/scan_shift_sim.sh "$netlist" "$out_dir/long_chain.txt" "$out_dir/long_chain" > "$out_dir/long_chain.log" 2>&1
if line=$(seen 0 "$out_dir/long_chain/scan_shift.log"); then
    echo "scan shift fault: chain 0 one flop long was seen: $line"
else
    echo "scan shift fault: chain 0 one flop long was not seen"
    escaped=1
fi

# ------------------------------------------------------------------------------
# Netlist with chain 5 cut at its scan input
# ------------------------------------------------------------------------------

# The first flop's scan input is tied low, wherever repair buffered the port.
python3 - "$netlist" "$chain_file" "$out_dir/cut_chain.v" <<'PYTHON'
import re, sys
netlist, chains, out = sys.argv[1:]
first = next(line.split()[3] for line in open(chains) if line.split()[:1] == ["5"])
name = first.replace("\\", "")
text = open(netlist).read()
start = text.find("\\" + name + " ") if not re.fullmatch(r"\w+", name) else text.find(" " + name + " (")
if start >= 0:
    end = text.index(";", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    text = text[:start] + cell + text[end:]
open(out, "w").write(text)
PYTHON
if cmp -s "$netlist" "$out_dir/cut_chain.v"; then
    echo "scan shift fault: no scan input of chain 5 found to cut"
    escaped=1
else
    scripts/scan_shift_sim.sh "$out_dir/cut_chain.v" "$chain_file" "$out_dir/cut_chain" > "$out_dir/cut_chain.log" 2>&1
    if line=$(seen 5 "$out_dir/cut_chain/scan_shift.log"); then
        echo "scan shift fault: chain 5 cut at its input was seen: $line"
    else
        echo "scan shift fault: chain 5 cut at its input was not seen"
        escaped=1
    fi
fi

exit $escaped
