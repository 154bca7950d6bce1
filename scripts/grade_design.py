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
    parser.add_argument("--grade-sdc")
    parser.add_argument("--rtl-dir")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--bench-top")
    parser.add_argument("--bench-file", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The bench and the power run take the core clock's period from here, and
    # the constraints check the grade's period against its target.
    if args.grade_sdc:
        period = core_period_ns(args.grade_sdc)
        clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
        if len(clocks) != 1:
            sys.exit(f"grade design: {len(clocks)} clocks on port {args.clock} in {args.design}")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period

    # A changed copy of the RTL takes the place of rtl/
    if args.rtl_dir:
        moved = [name for name in design["files"] if name.startswith("rtl/")]
        if not moved:
            sys.exit(f"grade design: no file under rtl/ in {args.design}")
        design["files"] = [args.rtl_dir.rstrip("/") + name[3:] if name.startswith("rtl/") else name
                           for name in design["files"]]

    # A level's own macros and bench
    for define in args.define:
        name, _, value = define.partition("=")
        if not name or not value:
            sys.exit(f"grade design: define {define} is not NAME=VALUE")
        design.setdefault("defines", {})[name] = value
    if args.bench_top:
        if not args.bench_file:
            sys.exit("grade design: --bench-top needs --bench-file")
        design["bench"]["top"] = args.bench_top
        design["bench"]["files"] = args.bench_file

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    clock = [clock for clock in design["clocks"] if clock["port"] == args.clock][0]
    sources = f", sources from {args.rtl_dir}" if args.rtl_dir else ""
    print(f"grade design: {args.out} with {args.clock} at {clock['period_ns']:g} ns{sources}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
