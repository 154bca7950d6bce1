#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_margins.py  Table of the slack through a patch's nets
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

MODES = ("func", "mbist", "shift")
CHECKS = (("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF"))


def read_mode(path, nets):
    """{(net, check, corner): slack text} from one mode's timing report."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = {}
    current = None
    for line in lines:
        heading = re.match(r"^through (\S+), (setup|hold) at (SS|FF)$", line)
        if heading:
            current = heading.groups()
            continue
        if current is None:
            continue
        if "No paths found" in line:
            found[current] = "-"
            current = None
            continue
        result = re.search(r"(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$", line)
        if result:
            found[current] = result.group(1)
            current = None
    missing = [f"{net} {check} {corner}" for net in nets for check, corner in CHECKS
               if (net, check, corner) not in found]
    return found, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    nets = args.nets.split()

    figures = {}
    failed = False
    for mode in MODES:
        path = os.path.join(args.folder, f"{mode}.txt")
        if not os.path.exists(path):
            print(f"eco margins: no report {path}")
            return 1
        figures[mode], missing = read_mode(path, nets)
        if missing:
            print(f"eco margins: {path} has no result for {missing[0]} and {len(missing) - 1} more")
            failed = True

    width = max(len(net) for net in nets)
    header = f"{'net':<{width}}  {'mode':<5}  " + "  ".join(f"{check} {corner}".rjust(9) for check, corner in CHECKS)
    print(header)
    for net in nets:
        for mode in MODES:
            cells = [figures[mode].get((net, check, corner), "?").rjust(9) for check, corner in CHECKS]
            print(f"{net:<{width}}  {mode:<5}  " + "  ".join(cells))
    print("slack in ps; - where no path is timed in the mode")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
