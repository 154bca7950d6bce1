#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_spares.py  Spare cell clusters of a placed or final layout
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import numpy

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms/asap7/lef/*.lef")

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

MIX = [
    ("inv", "INVx2_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 2),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("oa22", "OA22x2_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("icg", "ICGx1_ASAP7_75t_R", 1),
]
TIES = [("tielo", "TIELOx1_ASAP7_75t_R", "L", "lo"), ("tiehi", "TIEHIx1_ASAP7_75t_R", "H", "hi")]
CLUSTER_SIZE = sum(count for _, _, count in MIX) + len(TIES)

SPARE = re.compile(r"^spare_(\d\d)_(\w+?)(?:_(\d+))?$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
CLOCK_STAGE = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    ports = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if match:
            direction = re.search(r"DIRECTION\s+(\w+)", match.group(3))
            ports[match.group(1)] = (match.group(2), direction.group(1) if direction else "")

    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = re.split(r"\+\s*(?:ROUTED|USE|SOURCE|FIXED|COVER|WEIGHT|NONDEFAULTRULE|PROPERTY)", entry, maxsplit=1)[0]
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[name.end():])
    return units, components, ports, nets


def read_plan(path):
    clusters = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            clusters.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    return clusters


# The connections of a metal-only patch. A spare is in use when the patch
# connects one of its pins to a net other than its own cluster's ties.
def read_patch(path):
    connections = set()
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            shape = {"net": 2, "connect": 4, "disconnect": 3}
            if words[0] not in shape or len(words) != shape[words[0]]:
                raise ValueError(f"{path} line {number}: unparsed statement {' '.join(words)}")
            if words[0] != "connect":
                continue
            _, name, pin, net = words
            connections.add((name, pin, net))
            spare = SPARE.match(name)
            if spare and net not in (f"spare_{spare.group(1)}_lo", f"spare_{spare.group(1)}_hi"):
                used.add(name)
    return connections, used


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.count = 0
        self.misses = []
        self.listed = []

    # A listed figure is over its target where the plan allows it, and is
    # reported without failing the check.
    def figure(self, name, value, passed, target="", listed=False):
        state = "listed" if listed else "pass" if passed else "MISS"
        print(f"{name:<34} {value:<30} {target:<30} {state}")
        self.count += 1
        if listed:
            self.listed.append(f"{name} {value}")
        elif not passed:
            self.misses.append(name)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return x / units + width / 2, y / units + height / 2


def check(args, report):
    masters = read_lefs(args.lef if args.lef else sorted(glob.glob(KIT_LEFS)))
    units, components, ports, nets = read_def(args.def_file)
    plan = read_plan(args.plan)
    numbers = [number for number, _, _, _ in plan]
    patched, used = read_patch(args.patch) if args.patch else (set(), set())
    report.figure("clusters in the plan", f"{len(plan)} ({sum(1 for p in plan if p[1] == 'grid')} on the grid)",
                  len(plan) > 0 and len(set(numbers)) == len(numbers))

    # Cells of the plan
    expected = {}
    for number in numbers:
        for kind, master, count in MIX:
            for index in range(count):
                expected[f"spare_{number}_{kind}_{index}"] = (kind, master, number)
        for kind, master, _, _ in TIES:
            expected[f"spare_{number}_{kind}"] = (kind, master, number)

    spares = {name: component for name, component in components.items() if SPARE.match(name)}
    strangers = sorted(set(spares) - set(expected))
    report.figure("spare cells outside the plan", str(len(strangers)), not strangers, "none " + " ".join(strangers[:2]))

    complete = 0
    for number in numbers:
        if all(name in spares and spares[name]["master"] == master
               for name, (_, master, owner) in expected.items() if owner == number):
            complete += 1
    report.figure("clusters complete", f"{complete} of {len(plan)}", complete == len(plan), f"{CLUSTER_SIZE} cells each")

    unknown = sorted(used - set(expected))
    if unknown:
        raise ValueError(f"the patch uses {unknown[0]}, which the plan does not hold")
    for kind, master, count in MIX + [(kind, master, 1) for kind, master, _, _ in TIES]:
        names = [name for name, (own, _, _) in expected.items() if own == kind]
        present = [name for name in names if name in spares]
        resized = [name for name in present if spares[name]["master"] != master]
        value = f"{len(present) - len(resized)} of {len(names)}"
        if args.patch:
            value += f", {sum(1 for name in names if name not in used)} unused"
        target = f"{len(plan)} x {count} {master.split('_')[0]}"
        if resized:
            target += f", {len(resized)} resized"
        report.figure(f"spares {kind}", value, len(present) == len(names) and not resized, target)

    unplaced = [name for name in spares if spares[name]["origin"] is None]
    report.figure("spares placed", f"{len(spares) - len(unplaced)} of {len(spares)}", not unplaced,
                  " ".join(unplaced[:2]))

    # Later stages must leave every spare on the site that placement gave it.
    if args.start:
        _, start_components, _, _ = read_def(args.start)
        moved = [name for name in spares if name in start_components and
                 (start_components[name]["origin"], start_components[name]["orient"]) !=
                 (spares[name]["origin"], spares[name]["orient"])]
        report.figure("spares where placement left them", f"{len(spares) - len(moved)} of {len(spares)}", not moved,
                      f"as in {os.path.basename(args.start)} " + " ".join(moved[:2]))

    # Pins of every spare
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def direction(component, pin):
        if component == "PIN":
            return "OUTPUT" if ports.get(pin, ("", ""))[1] == "INPUT" else "INPUT"
        master = masters.get(components.get(component, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def driver(net):
        found = [(component, pin) for component, pin in nets.get(net, []) if direction(component, pin) == "OUTPUT"]
        return found[0] if len(found) == 1 else None

    # The clock of a spare flop, back through the tree's buffers to its port
    def clock_port(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            component, pin = source
            if component == "PIN":
                return pin
            master = components[component]["master"]
            if not CLOCK_STAGE.match(master):
                return None
            net = pin_net.get((component, "A"))
        return None

    # A spare that the patch uses is exempt from the tie and open rules, and
    # every other spare found off them is in use without the patch naming it.
    bad_ties = []
    loose_inputs = []
    loaded_outputs = []
    bad_clocks = []
    crowded_ties = []
    in_use = set()
    for name, (kind, master, number) in sorted(expected.items()):
        if name not in spares or spares[name]["master"] != master:
            continue
        low, high = f"spare_{number}_lo", f"spare_{number}_hi"
        for pin, (pin_direction, use) in masters[master]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if pin_direction == "OUTPUT":
                if kind in ("tielo", "tiehi"):
                    if net != (low if kind == "tielo" else high):
                        bad_ties.append(f"{name}/{pin}")
                elif net is not None and len(nets[net]) > 1:
                    in_use.add(name)
                    if name not in used:
                        loaded_outputs.append(f"{name}/{pin}")
            elif kind == "flop" and pin == "CLK":
                if net is None or clock_port(net) != "clk":
                    bad_clocks.append(name)
            elif net != low:
                in_use.add(name)
                if name not in used:
                    loose_inputs.append(f"{name}/{pin}")

    # A tie net holds its own tie cell and its cluster's inputs, nothing else.
    for number in numbers:
        for tie, _, _, suffix in TIES:
            net = f"spare_{number}_{suffix}"
            strangers = [f"{component}/{pin}" for component, pin in nets.get(net, [])
                         if not (component.startswith(f"spare_{number}_") and component in spares)
                         and (component, pin, net) not in patched]
            if strangers:
                crowded_ties.append(f"{net}: {strangers[0]}")

    inputs = sum(1 for name, (kind, master, _) in expected.items() if kind not in ("tielo", "tiehi")
                 and name not in used
                 for pin, (d, use) in masters[master]["pins"].items()
                 if d == "INPUT" and use not in ("POWER", "GROUND") and not (kind == "flop" and pin == "CLK"))
    report.figure("tie cells on their nets", f"{len(bad_ties)} faults", not bad_ties,
                  "spare_NN_lo, spare_NN_hi " + " ".join(bad_ties[:2]))
    report.figure("spare inputs tied low", f"{inputs - len(loose_inputs)} of {inputs}", not loose_inputs,
                  " ".join(loose_inputs[:2]))
    report.figure("tie nets free of other cells", f"{len(crowded_ties)} faults", not crowded_ties,
                  " ".join(crowded_ties[:1]))
    report.figure("spare outputs open", f"{len(loaded_outputs)} loaded", not loaded_outputs,
                  "none " + " ".join(loaded_outputs[:2]))
    if args.patch:
        unnamed = sorted(in_use - used)
        idle = sorted(used - in_use)
        kinds = {}
        for name in sorted(used):
            kinds[expected[name][0]] = kinds.get(expected[name][0], 0) + 1
        target = f"as the patch names, {' '.join(f'{kind} {count}' for kind, count in kinds.items()) or 'none'}"
        if unnamed:
            target += f", not named: {' '.join(unnamed[:2])}"
        if idle:
            target += f", unconnected: {' '.join(idle[:2])}"
        report.figure("spares in use", f"{len(in_use)}, {len(used)} in the patch", not unnamed and not idle, target)
    flops = sum(1 for kind, _, _ in expected.values() if kind == "flop")
    report.figure("spare flops clocked from clk", f"{flops - len(bad_clocks)} of {flops}", not bad_clocks,
                  " ".join(bad_clocks[:2]))

    # Distance from every logic cell to the nearest spare of each kind
    logic = [(name, centre(component, masters, units)) for name, component in components.items()
             if component["origin"] is not None and name not in spares
             and component["master"] in masters and not masters[component["master"]]["class"].startswith("BLOCK")
             and not NOT_LOGIC.match(component["master"])]
    if not logic:
        raise ValueError("no logic cells")
    logic_xy = numpy.array([xy for _, xy in logic])
    # After a patch the reach is measured to the unused spares. A cluster whose
    # only cell of a kind was used can leave that kind beyond the reach, which
    # is listed and not failed, since the plan's reach holds for the base layout.
    worst_overall = (0.0, "", "")
    for kind, master, _ in MIX:
        points = numpy.array([centre(spares[name], masters, units) for name, (own, cell, _) in expected.items()
                              if own == kind and name in spares and spares[name]["origin"] is not None
                              and name not in used])
        if not len(points):
            report.figure(f"largest distance to {kind} spare", "no spare", False, f"within {args.reach:g} um",
                          listed=bool(args.patch))
            worst_overall = (float("inf"), kind, "")
            continue
        nearest = numpy.full(len(logic_xy), numpy.inf)
        for start in range(0, len(points), 64):
            block = points[start:start + 64]
            distance = numpy.hypot(logic_xy[:, 0:1] - block[:, 0], logic_xy[:, 1:2] - block[:, 1]).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        index = int(nearest.argmax())
        worst = float(nearest[index])
        x, y = logic_xy[index]
        report.figure(f"largest distance to {kind} spare", f"{worst:.1f} um", worst <= args.reach,
                      f"within {args.reach:g} um, at {x:.1f} {y:.1f}",
                      listed=bool(args.patch) and worst > args.reach)
        if worst > worst_overall[0]:
            worst_overall = (worst, kind, logic[index][0])
    report.figure("logic cells measured", str(len(logic)), True)

    spare_cells = sum(1 for name in spares if name in expected)
    area = sum(masters[spares[name]["master"]]["size"][0] * masters[spares[name]["master"]]["size"][1]
               for name in spares if name in expected)
    report.figure("spare cells, area", f"{spare_cells}, {area:.1f} um2", True,
                  f"{100.0 * spare_cells / (len(logic) + spare_cells):.2f}% of the cells")
    summary = f"{complete} of {len(plan)} clusters complete"
    if args.patch:
        summary += f", {len(used)} spares in use as the patch names"
    return (f"{summary}, largest distance {worst_overall[0]:.1f} um to {worst_overall[1]} spare "
            f"({args.reach:g} um)")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--start", default=None)
    parser.add_argument("--patch", default=None)
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    report = Report()
    subject = os.path.basename(args.def_file)
    try:
        summary = check(args, report)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"spare check, {subject}: cannot run ({error!r}): FAIL")
        return 1

    met = f"{report.count - len(report.misses) - len(report.listed)} of {report.count} figures met"
    if report.listed:
        met += f", listed beyond the plan: {', '.join(report.listed)}"
    if report.misses:
        print(f"spare check, {subject}: {summary}, {met}, missed: {', '.join(report.misses)}: FAIL")
        return 1
    print(f"spare check, {subject}: {summary}, {met}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
