#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_classes.py  Standard-cell area of a netlist by unit and by class
# ------------------------------------------------------------------------------
# Reads the level's flat netlist (before scan insertion and layout) and the cell
# LEFs, and prints the cell area at LEF sizes by class:
#
#   registers          every flop, 0.3645 um2 for DFFHQNx1
#   hold multiplexers  the gate in front of an enabled register's D pin that
#                      reads the register's own output (kind DFFE); a gate
#                      that does not read it selects data and counts as logic
#   reset gates        the gate in front of a synchronously reset register's D
#                      pin (kind SDFF), and for a register with both, the part
#                      of its gate above the mean gate of an enabled register
#   bank queues        the arena writer's queue entries (row and data) with
#                      their gates, by entry index
#   written-word map   the arena writer's map bits with their gates
#   drain output       the write stream's output register and skid with their
#                      gates
#
# A gate counts only where it drives that one register, so shared logic stays
# in the rest. With --units, a second netlist in which synthesis kept each
# module as a group of cells gives the area by unit, and the combinational
# area of a unit is its area less its registers and their gates.
#
# Usage: area_classes.py --lefs "A.lef B.lef .." --netlist FLAT.v
#                        [--units GROUPED.v] [--json OUT.json] [--limit UM2]
#                        [--max-gates N] [--queue-entries N]
#
# With --limit it fails when the area is above the level's target, and with
# --max-gates when the netlist has more clock gates than that.

import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
KIND = re.compile(r"\$(_[A-Z]+_[A-Z0-9]*_?)$")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*?)\),?\s*$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# The unit of a register comes from the instance name at the top.
UNITS = {
    "u_arena": "arena writer",
    "u_ingress": "ingress aligner",
    "u_decoder": "field decoder",
    "u_drain": "arena drain",
    "u_completion": "completion queue",
    "u_lookup": "descriptor lookup",
    "u_frames": "frame stack",
    "u_reg_file": "register file",
    "u_reg_port": "register port",
    "u_mbist": "memory test",
}
MODULES = {
    "arena_writer": "arena writer",
    "ingress_aligner": "ingress aligner",
    "field_decoder": "field decoder",
    "decode_lane": "field decoder",
    "field_length": "field decoder",
    "arena_drain": "arena drain",
    "completion_queue": "completion queue",
    "descriptor_lookup": "descriptor lookup",
    "frame_stack": "frame stack",
    "reg_file": "register file",
    "reg_port": "register port",
    "mbist_controller": "memory test",
    "dser": "top (macro ports, test muxes)",
}
DRAIN_OUTPUT = re.compile(r"^u_drain\.(wr_data|wr_mask|wr_addr|wr_last|wr_valid|skid_data|skid_mask|skid_addr|skid_last|skid_valid)\b")
QUEUE = re.compile(r"^u_arena\.(queue_row|queue_data)\[(\d+)\]")
QUEUE_WIDTH = {"queue_row": 8, "queue_data": 64}
QUEUE_ENTRY = re.compile(r"^u_arena\.g_bank\[\d+\]\.g_entry\[(\d+)\]\.(row|data)\[")
GATED_KINDS = ("_DFFE_PP_", "_SDFF_PP0_", "_SDFF_PP1_", "_SDFFE_PP0P_", "_SDFFE_PP1P_", "_SDFFCE_PP0P_", "_SDFFCE_PP1P_")
WORD_MAP = re.compile(r"^u_arena\.word_map\[")


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_netlist(path):
    """Modules of a netlist: a list of (cell, name, {pin: net}) a module."""
    modules, module, current = {}, None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                modules[module] = []
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            found = INSTANCE.match(line)
            if found and not line.lstrip().startswith(("input", "output", "wire", "inout", "assign")):
                current = (found.group(1), found.group(2).lstrip("\\"), {})
                modules[module].append(current)
                continue
            found = PIN.match(line)
            if found and current is not None:
                current[2][found.group(1)] = found.group(2).strip()
                continue
            if line.strip() == ");":
                current = None
    return modules


def classify(cells, sizes, unit_of, entries=4, modules=()):
    """Registers, their gates and the rest of one module's cells."""
    driver, readers = {}, defaultdict(list)
    for index, (cell, _name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index
            else:
                readers[net].append(index)

    gate_of = {}      # gate cell index -> register index
    flop_gate = {}    # register index -> gate area
    for index, (cell, name, pins) in enumerate(cells):
        if not FLOP.match(cell) or "D" not in pins:
            continue
        kind = KIND.search(name)
        if not kind or kind.group(1) not in GATED_KINDS:
            continue
        d_net = pins["D"]
        if d_net not in driver:
            continue
        gate = driver[d_net]
        gate_cell, _gname, gate_pins = cells[gate]
        if FLOP.match(gate_cell) or gate_cell not in sizes:
            continue
        # Only a gate that drives this register alone is the register's own.
        if len(readers[d_net]) != 1:
            continue
        area = sizes[gate_cell]
        own_q = pins.get("QN") or pins.get("Q")
        # A hold multiplexer reads the register's own output, directly or
        # through an inverter; without that read the gate selects data and
        # stays with the rest of the logic.
        feedback = own_q in gate_pins.values() or any(
            net in driver and cells[driver[net]][0].startswith("INV")
            and cells[driver[net]][2].get("A") == own_q
            for pin, net in gate_pins.items() if pin not in OUTPUTS)
        if kind.group(1) not in ("_SDFF_PP0_", "_SDFF_PP1_") and not feedback:
            continue
        # An inverter between the register's output and its gate belongs to it
        # when it feeds nothing else.
        for pin, net in gate_pins.items():
            if pin in OUTPUTS or net == own_q or net not in driver:
                continue
            inv = driver[net]
            inv_cell, _iname, inv_pins = cells[inv]
            if inv_cell.startswith("INV") and inv_pins.get("A") == own_q and len(readers[net]) == 1:
                area += sizes.get(inv_cell, 0.0)
                gate_of[inv] = index
        gate_of[gate] = index
        flop_gate[index] = area

    result = {"registers": defaultdict(lambda: [0, 0.0]), "gates": defaultdict(lambda: [0, 0.0]),
              "groups": defaultdict(lambda: [0, 0.0, 0.0]), "queue_entries": defaultdict(lambda: [0, 0.0, 0.0]),
              "rest": 0.0, "clock_gates": [0, 0.0], "total": 0.0, "unknown": set()}
    for index, (cell, name, pins) in enumerate(cells):
        if cell in modules:
            continue
        if cell not in sizes:
            if not cell.startswith(("fakeram", "sram")):
                result["unknown"].add(cell)
            continue
        area = sizes[cell]
        if cell.startswith("fakeram"):
            continue
        result["total"] += area
        if FLOP.match(cell):
            kind = KIND.search(name)
            kind = kind.group(1) if kind else "_other_"
            unit = unit_of(name)
            result["registers"][(unit, kind)][0] += 1
            result["registers"][(unit, kind)][1] += area
            gate = flop_gate.get(index, 0.0)
            if index in flop_gate:
                result["gates"][(unit, kind)][0] += 1
                result["gates"][(unit, kind)][1] += gate
            group = None
            if DRAIN_OUTPUT.match(name):
                group = "drain output register and skid"
            elif WORD_MAP.match(name):
                group = "written-word map"
            queue = QUEUE.match(name)
            queue_entry = QUEUE_ENTRY.match(name)
            if queue or queue_entry:
                group = "bank queues"
                if queue_entry:
                    index = int(queue_entry.group(1))
                else:
                    index = (int(queue.group(2)) // QUEUE_WIDTH[queue.group(1)]) % entries
                entry = result["queue_entries"][index]
                entry[0] += 1
                entry[1] += area
                entry[2] += gate
            if group:
                result["groups"][group][0] += 1
                result["groups"][group][1] += area
                result["groups"][group][2] += gate
        elif cell.startswith("ICG"):
            result["clock_gates"][0] += 1
            result["clock_gates"][1] += area
        elif index not in gate_of:
            result["rest"] += area
    return result


def flat_unit(name):
    return UNITS.get(name.split(".")[0], "top (macro ports, test muxes)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--units")
    parser.add_argument("--json")
    parser.add_argument("--limit", type=float,
                        help="fail if the standard-cell area is above this (um2)")
    parser.add_argument("--max-gates", type=int,
                        help="fail if the netlist has more clock gates than this")
    parser.add_argument("--queue-entries", type=int, default=4,
                        help="entries of each bank queue (4 with two lanes, 6 with three)")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs.split())
    modules = read_netlist(args.netlist)
    if len(modules) != 1:
        sys.exit(f"area_classes: {args.netlist} has {len(modules)} modules, a flat netlist has one")
    cells = next(iter(modules.values()))
    if not cells:
        sys.exit(f"area_classes: no cells read from {args.netlist}")
    flat = classify(cells, sizes, flat_unit, args.queue_entries)
    if flat["unknown"]:
        sys.exit("area_classes: cells without a LEF size: " + " ".join(sorted(flat["unknown"])))

    out = {"netlist": args.netlist, "total": round(flat["total"], 1)}
    print(f"netlist {args.netlist}")
    print(f"standard-cell area (LEF sizes) {flat['total']:.1f} um2, {len(cells)} cells")

    regs = flat["registers"]
    gates = flat["gates"]
    reg_count = sum(v[0] for v in regs.values())
    reg_area = sum(v[1] for v in regs.values())

    def kind_sum(table, kinds):
        count = sum(v[0] for k, v in table.items() if k[1] in kinds)
        area = sum(v[1] for k, v in table.items() if k[1] in kinds)
        return count, area

    enable = ("_DFFE_PP_",)
    reset = ("_SDFF_PP0_", "_SDFF_PP1_")
    both = ("_SDFFE_PP0P_", "_SDFFE_PP1P_", "_SDFFCE_PP0P_", "_SDFFCE_PP1P_")
    e_count, e_area = kind_sum(gates, enable)
    r_count, r_area = kind_sum(gates, reset)
    b_count, b_area = kind_sum(gates, both)
    e_mean = e_area / e_count if e_count else 0.0
    b_mean = b_area / b_count if b_count else 0.0
    b_reset = max(0.0, b_mean - e_mean) * b_count
    b_hold = b_area - b_reset

    classes = [
        ("registers", reg_count, reg_area),
        ("hold multiplexers (enabled registers)", e_count, e_area),
        ("hold multiplexers (enabled registers with reset)", b_count, b_hold),
        ("reset gates (reset registers)", r_count, r_area),
        ("reset gates (enabled registers with reset)", b_count, b_reset),
        ("clock gates", flat["clock_gates"][0], flat["clock_gates"][1]),
        ("other logic", 0, flat["rest"]),
    ]
    print()
    print(f"{'class':52s} {'registers':>10s} {'area um2':>10s} {'share':>7s}")
    for label, count, area in classes:
        print(f"{label:52s} {count:10d} {area:10.1f} {100 * area / flat['total']:6.1f}%")
    print(f"{'sum':52s} {'':10s} {sum(c[2] for c in classes):10.1f}")
    print(f"mean gate of an enabled register {e_mean:.4f} um2, of one with reset {b_mean:.4f} um2")
    out["classes"] = {label: {"registers": count, "area": round(area, 1)} for label, count, area in classes}

    print()
    print(f"{'register kind':20s} {'registers':>10s} {'with own gate':>14s} {'gate area':>10s}")
    for kind in sorted({k[1] for k in regs}):
        count, _area = kind_sum(regs, (kind,))
        g_count, g_area = kind_sum(gates, (kind,))
        print(f"{kind:20s} {count:10d} {g_count:14d} {g_area:10.1f}")

    print()
    print(f"{'group (registers and their own gates)':52s} {'registers':>10s} {'regs um2':>10s} {'gates um2':>10s}")
    out["groups"] = {}
    for group, (count, area, gate) in sorted(flat["groups"].items()):
        print(f"{group:52s} {count:10d} {area:10.1f} {gate:10.1f}")
        out["groups"][group] = {"registers": count, "area": round(area, 1), "gates": round(gate, 1)}
    out["queue_entries"] = {}
    for entry, (count, area, gate) in sorted(flat["queue_entries"].items()):
        print(f"{'  bank queue entry ' + str(entry) + ' (all banks)':52s} {count:10d} {area:10.1f} {gate:10.1f}")
        out["queue_entries"][entry] = {"registers": count, "area": round(area, 1), "gates": round(gate, 1)}

    print()
    print(f"{'unit (registers of the flat netlist)':36s} {'registers':>10s} {'regs um2':>10s} {'hold um2':>9s} {'reset um2':>10s} {'both um2':>9s}")
    units = sorted({k[0] for k in regs})
    out["units_registers"] = {}
    for unit in units:
        count = sum(v[0] for k, v in regs.items() if k[0] == unit)
        area = sum(v[1] for k, v in regs.items() if k[0] == unit)
        hold = sum(v[1] for k, v in gates.items() if k[0] == unit and k[1] in enable)
        rst = sum(v[1] for k, v in gates.items() if k[0] == unit and k[1] in reset)
        bth = sum(v[1] for k, v in gates.items() if k[0] == unit and k[1] in both)
        print(f"{unit:36s} {count:10d} {area:10.1f} {hold:9.1f} {rst:10.1f} {bth:9.1f}")
        out["units_registers"][unit] = {"registers": count, "area": round(area, 1), "hold": round(hold, 1),
                                        "reset": round(rst, 1), "both": round(bth, 1)}

    if args.units:
        grouped = read_netlist(args.units)
        print()
        print(f"grouped netlist {args.units}")
        print(f"{'unit (cells grouped by module)':36s} {'area um2':>10s} {'registers':>10s} {'reg gates':>10s} {'other':>10s}")
        by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        total = 0.0
        for module, cells in grouped.items():
            base = module.split("$")[0]
            if base.startswith(("sram_", "clock_gate", "sync_cell", "reset_sync")):
                unit = "memories' wrappers, clock gates, synchronizers"
            else:
                unit = MODULES.get(base, base)
            part = classify(cells, sizes, lambda _n: unit, args.queue_entries, set(grouped))
            if part["unknown"]:
                sys.exit("area_classes: cells without a LEF size: " + " ".join(sorted(part["unknown"])))
            regs_area = sum(v[1] for v in part["registers"].values())
            gate_area = sum(v[1] for v in part["gates"].values())
            row = by_unit[unit]
            row[0] += part["total"]
            row[1] += regs_area
            row[2] += gate_area
            row[3] += part["rest"] + part["clock_gates"][1]
            total += part["total"]
        out["units"] = {}
        for unit, (area, regs_area, gate_area, other) in sorted(by_unit.items(), key=lambda x: -x[1][0]):
            print(f"{unit:36s} {area:10.1f} {regs_area:10.1f} {gate_area:10.1f} {other:10.1f}")
            out["units"][unit] = {"area": round(area, 1), "registers": round(regs_area, 1),
                                  "gates": round(gate_area, 1), "other": round(other, 1)}
        print(f"{'sum':36s} {total:10.1f}")
        out["units_total"] = round(total, 1)

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(out, handle, indent=1)

    failed = False
    if args.max_gates is not None:
        gates_found = flat["clock_gates"][0]
        verdict = "PASS" if gates_found <= args.max_gates else "FAIL"
        failed |= verdict != "PASS"
        print()
        print(f"clock gates: {gates_found} against at most {args.max_gates}: {verdict}")

    if args.limit is not None:
        verdict = "PASS" if flat["total"] <= args.limit else "FAIL"
        print()
        print(f"area target: {flat['total']:.1f} um2 against at most {args.limit:.1f} um2: {verdict}")
        failed |= verdict != "PASS"
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
