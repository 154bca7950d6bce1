#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_port_clocks.py  Clock arrival at the port registers
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Rows of the clock report for the registers on each edge's port paths
EDGE_ROW = re.compile(r"^(\S+)\s+(\S+)\s+(left|right|notch_horizontal|notch_vertical|bottom)\s+(\d+)"
                      r"\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(?:met|MISSED)\s+(\S+)\s*$")
HEADER = re.compile(r"^clock\s+scene\s+group\s+registers\s+min_ps\s+mean_ps\s+max_ps\s+skew_ps\s+off_mean")

# Each clock must show registers on these edges, or the report is incomplete.
EXPECTED = {
    "clk":     ("left", "right", "notch_horizontal", "bottom"),
    "reg_clk": ("notch_vertical",),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--window", type=float, default=30.0)
    parser.add_argument("--scene", default="ss")
    args = parser.parse_args()

    name = f"port register clocks, {args.report.split('/')[-1]} at {args.scene.upper()}"
    try:
        with open(args.report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{name}: cannot run ({error.strerror}): FAIL")
        return 1

    # ------------------------------------------------------------------------------
    # Rows by clock and edge
    # ------------------------------------------------------------------------------

    if not any(HEADER.match(line) for line in lines):
        print(f"{name}: cannot run (no clock table in the report): FAIL")
        return 1
    rows = []
    for line in lines:
        match = EDGE_ROW.match(line)
        if match and match.group(2) == args.scene:
            clock, _, edge, count, _, _, _, _, off_mean, pin = match.groups()
            rows.append((clock, edge, int(count), float(off_mean), pin))
            print(f"{clock:<8} {edge:<17} {count:>6} registers  {float(off_mean):6.1f} ps off the mean  {pin}")

    found = {(clock, edge) for clock, edge, count, _, _ in rows if count > 0}
    missing = [f"{clock} {edge}" for clock, edges in EXPECTED.items() for edge in edges if (clock, edge) not in found]
    if missing:
        print(f"{name}: cannot run (no registers reported for {', '.join(missing)}): FAIL")
        return 1

    # ------------------------------------------------------------------------------
    # Worst register against the window
    # ------------------------------------------------------------------------------

    clock, edge, _, worst, pin = max(rows, key=lambda row: row[3])
    verdict = "pass" if worst <= args.window else "FAIL"
    print(f"{name}: worst port register {worst:.1f} ps off the mean arrival "
          f"({clock}, {edge.replace('_', ' ')} edge, {pin}), within {args.window:g} ps: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
