#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trace_chains.py  Scan chain order traced through a patched netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

SPARE_FLOP = re.compile(r"^spare_(\d\d)_flop_\d+$")
STAGE = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*(\w+)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER}|\d+'[bh][0-9a-fA-FxzXZ]+)?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*$")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|endmodule)\b")


# A DEF escapes brackets with a backslash and a netlist escapes the whole name,
# so names are compared without either.
def plain(name):
    return name.replace("\\", "").strip()


# ------------------------------------------------------------------------------
# Netlist, chains and patch
# ------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    cells = {}
    loads = {}
    aliases = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.setdefault(plain(assign.group(2)), []).append(plain(assign.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {' '.join(statement.split())[:80]}")
        master, name = match.group(1), plain(match.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net and not re.match(r"\d+'", net):
                pins[pin] = plain(net)
                loads.setdefault(plain(net), []).append((name, pin))
        cells[name] = (master, pins)
    return cells, loads, aliases


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"unparsed line in {path}: {line.strip()[:80]}")
            chains.append((int(fields[0]), fields[1], int(fields[2]), fields[3:]))
    return chains


# The spare flops that the patch takes onto a chain: those whose scan input it
# connects to a net other than its cluster's tie nets
def stitched_spares(path):
    stitched = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in ("net", "connect", "disconnect"):
                raise ValueError(f"{path} line {number}: unknown statement {words[0]}")
            if words[0] != "connect" or len(words) != 4:
                continue
            _, name, pin, net = words
            spare = SPARE_FLOP.match(name)
            if spare and pin == "SI" and net not in (f"spare_{spare.group(1)}_lo", f"spare_{spare.group(1)}_hi"):
                stitched.add(name)
    return stitched


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, cells, loads, aliases):
        self.cells = cells
        self.loads = loads
        self.aliases = aliases

    # Scan inputs reached from a net through buffers and inverters that repair
    # added, each with the number of inversions on the way
    def sinks(self, net, inverted=False, depth=0):
        found = []
        if re.match(r"^scan_out\[\d+\]$", net):
            found.append(("PIN", net, inverted))
        for alias in self.aliases.get(net, []):
            found.extend(self.sinks(alias, inverted, depth + 1))
        for name, pin in self.loads.get(net, []):
            master, pins = self.cells[name]
            if STAGE.match(master) and pin == "A" and depth < 16 and "Y" in pins:
                found.extend(self.sinks(pins["Y"], inverted != bool(INVERTING.match(master)), depth + 1))
            elif (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                found.append((name, pin, inverted))
        return found

    def output(self, name):
        master, pins = self.cells[name]
        return pins.get("Q" if master.startswith("DLL") else "QN")

    def chain(self, number):
        order = []
        seen = set()
        net = f"scan_in[{number}]"
        while True:
            sinks = self.sinks(net)
            if len(sinks) != 1:
                listed = ", ".join(f"{name}/{pin}" for name, pin, _ in sinks[:3]) or "nothing"
                return order, f"{net} reaches {len(sinks)} scan inputs ({listed})"
            name, pin, inverted = sinks[0]
            if inverted:
                return order, f"odd number of inverters from {net} to {name}/{pin}"
            if name == "PIN":
                if pin != f"scan_out[{number}]":
                    return order, f"ends at {pin}"
                return order, None
            if name in seen:
                return order, f"loops back to {name}"
            seen.add(name)
            order.append(name)
            net = self.output(name)
            if net is None:
                return order, f"{name} has no scan output connected"

    # A scan enable reaches the port through its buffer tree without inversion.
    def on_scan_enable(self, name):
        net = self.cells[name][1].get("SE")
        inverted = False
        for _ in range(32):
            if net is None:
                return False
            if net == "scan_en":
                return not inverted
            drivers = [(cell, self.cells[cell][0]) for cell, pin in self.loads.get(net, [])
                       if pin == "Y" and STAGE.match(self.cells[cell][0])]
            if len(drivers) != 1:
                return False
            cell, master = drivers[0]
            inverted = inverted != bool(INVERTING.match(master))
            net = self.cells[cell][1].get("A")
        return False


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def trace(args):
    cells, loads, aliases = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if len(chains) != args.chain_count:
        raise ValueError(f"{args.chains} holds {len(chains)} chains, not {args.chain_count}")
    stitched = stitched_spares(args.patch) if args.patch else set()
    tracer = Tracer(cells, loads, aliases)

    faults = []
    found = {}
    lines = []
    for number, leg, _, base_order in chains:
        order, fault = tracer.chain(number)
        if fault:
            faults.append(f"chain {number}: {fault}")
            continue
        base = [plain(name) for name in base_order]
        kept = [name for name in order if not SPARE_FLOP.match(name)]
        if kept != base:
            index = next((i for i, (a, b) in enumerate(zip(kept, base)) if a != b), min(len(kept), len(base)))
            was = base[index] if index < len(base) else "the end"
            now = kept[index] if index < len(kept) else "the end"
            faults.append(f"chain {number}: position {index} holds {now}, the base order {was}")
            continue
        for index, name in enumerate(order):
            if not SPARE_FLOP.match(name):
                continue
            found[name] = number
            after = order[index - 1] if index else f"scan_in[{number}]"
            print(f"chain {number} ({leg}): {name} inserted after {after}")
            if name not in stitched:
                faults.append(f"chain {number}: {name} is not stitched by the patch")
            if not tracer.on_scan_enable(name):
                faults.append(f"chain {number}: scan enable of {name} does not come from scan_en")
        # Names keep the spelling of the base chain file, as the DEF writes them.
        spelling = {plain(name): name for name in base_order}
        flops = sum(1 for name in order if cells[name][0].startswith("SDF"))
        lines.append(f"{number} {leg} {flops} " + " ".join(spelling.get(name, name) for name in order))

    for name in sorted(stitched - set(found)):
        faults.append(f"{name} is stitched by the patch but on no chain")
    return lines, found, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patch", default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain-count", type=int, default=32)
    args = parser.parse_args()

    # A failed trace leaves no order behind for the checks that read it.
    if os.path.exists(args.out):
        os.remove(args.out)
    subject = os.path.basename(args.netlist)
    try:
        lines, found, faults = trace(args)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan order, {subject}: cannot run ({error!r}): FAIL")
        return 1

    for fault in faults:
        print(fault)
    inserted = f"{len(found)} spare flop{'' if len(found) == 1 else 's'} inserted"
    if faults:
        count = f"{len(faults)} fault{'' if len(faults) == 1 else 's'}"
        print(f"scan order, {subject}: {count} against the base order and the patch, {inserted}: FAIL")
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/trace_chains.py from {args.netlist} and {args.chains}\n")
        handle.write("# chain leg length order\n")
        handle.write("\n".join(lines) + "\n")
    lengths = sorted(int(line.split()[2]) for line in lines)
    print(f"scan order, {subject}: {len(lines)} chains traced from scan_in to scan_out, base order kept, "
          f"{inserted} as the patch stitches them, {lengths[0]} to {lengths[-1]} flops: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
