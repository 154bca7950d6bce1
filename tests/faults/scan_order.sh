#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_order.sh  Chain order trace on broken inputs
# ------------------------------------------------------------------------------
# Usage: tests/faults/scan_order.sh NETLIST BASE_CHAINS PATCH OUT_DIR
# Passes when the trace fails on each broken input with the fault it holds.

set -uo pipefail

netlist=$1
base_chains=$2
patch=$3
out_dir=$4
mkdir -p "$out_dir"
escaped=0

# expect NAME MESSAGE NETLIST PATCH: the trace must fail and name the fault.
expect() {
    local name=$1 message=$2
    python3 scripts/trace_chains.py --netlist "$3" --chains "$base_chains" --patch "$4" \
        --out "$out_dir/$name.txt" > "$out_dir/$name.log" 2>&1
    local status=$?
    if (( status == 1 )) && grep -q -F "$message" "$out_dir/$name.log" && tail -1 "$out_dir/$name.log" | grep -q ': FAIL$'; then
        echo "scan order fault: $name was seen: $(grep -m1 -F "$message" "$out_dir/$name.log")"
    else
        echo "scan order fault: $name was not seen (exit $status, $out_dir/$name.log)"
        escaped=1
    fi
}

# ------------------------------------------------------------------------------
# Netlist as the patch left it
# ------------------------------------------------------------------------------

python3 scripts/trace_chains.py --netlist "$netlist" --chains "$base_chains" --patch "$patch" \
    --out "$out_dir/traced.txt" > "$out_dir/traced.log" 2>&1
if [[ ! -s $out_dir/traced.txt ]]; then
    echo "scan order fault: the round's own netlist does not trace ($out_dir/traced.log)"
    exit 1
fi

# ------------------------------------------------------------------------------
# Broken netlists
# ------------------------------------------------------------------------------
# In chain 3 the scan inputs of three flops are rewired so that flops 11 and 12
# change places, which a shift simulation alone would not see. In chain 5 the
# scan input of flop 100 is tied low.

python3 - "$netlist" "$out_dir/traced.txt" "$out_dir" <<'PYTHON'
import re, sys
netlist, chains, out_dir = sys.argv[1:]
orders = {int(line.split()[0]): line.split()[3:] for line in open(chains) if not line.startswith("#")}
text = open(netlist).read()

def span(source, name):
    plain = name.replace("\\", "")
    token = plain if re.fullmatch(r"\w+", plain) else "\\" + plain
    start = re.search(r"\s" + re.escape(token) + r"\s+\(", source).start()
    return start, source.index(";", start)

def scan_input(name):
    start, end = span(text, name)
    return re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)

def rewire(source, changes):
    for name, net in changes:
        start, end = span(source, name)
        cell = re.sub(r"\.SI\([^)]*\)", f".SI({net})", source[start:end])
        source = source[:start] + cell + source[end:]
    return source

first, second, third = orders[3][11:14]
changes = [(first, scan_input(third)), (second, scan_input(first)), (third, scan_input(second))]
open(f"{out_dir}/exchanged.v", "w").write(rewire(text, changes))
open(f"{out_dir}/cut.v", "w").write(rewire(text, [(orders[5][100], "1'b0")]))
PYTHON

expect exchanged "chain 3: position 11 holds" "$out_dir/exchanged.v" "$patch"
expect cut "chain 5: " "$out_dir/cut.v" "$patch"

# ------------------------------------------------------------------------------
# Patch that stitches a spare flop the netlist does not hold
# ------------------------------------------------------------------------------

{ cat "$patch"; echo "connect spare_00_flop_1 SI eco_scan_missing"; } > "$out_dir/unmatched.patch"
expect unmatched "spare_00_flop_1 is stitched by the patch but on no chain" "$netlist" "$out_dir/unmatched.patch"

exit $escaped
