#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grade_design.py  Design description at a speed grade's core period
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys


def core_period_ns(grade_sdc):
    with open(grade_sdc) as handle:
        match = re.search(r"^set\s+core_period\s+([0-9.]+)\s*$", handle.read(), re.M)
    if not match:
        sys.exit(f"grade design: no core_period in {grade_sdc}")
    return float(match.group(1)) / 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grade-sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The bench and the power run take the core clock's period from here, and
    # the constraints check the grade's period against its target.
    period = core_period_ns(args.grade_sdc)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade design: {len(clocks)} clocks on port {args.clock} in {args.design}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade design: {args.out} with {args.clock} at {period:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
