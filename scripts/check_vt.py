#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt.py  Share of SLVT cells in the layout
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

FLAVOR = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--macros", default=r"^fakeram")
    args = parser.parse_args()

    name = f"SLVT share, {os.path.basename(args.def_file)}"
    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        print(f"{name}: cannot run ({error.strerror}): FAIL")
        return 1
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"{name}: cannot run (no COMPONENTS section): FAIL")
        return 1

    # ------------------------------------------------------------------------------
    # Cells by flavor
    # ------------------------------------------------------------------------------
    # Fill, tap and decap cells and the macros are left out of the count, since
    # they switch nothing. A master of no known kind stops the check.

    flavors = {"R": 0, "L": 0, "SL": 0}
    physical = macros = 0
    unknown = set()
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    for master in masters:
        flavor = FLAVOR.match(master)
        if PHYSICAL.match(master):
            physical += 1
        elif flavor:
            flavors[flavor.group(1)] += 1
        elif re.match(args.macros, master):
            macros += 1
        else:
            unknown.add(master)
    if len(masters) != int(section.group(1)):
        print(f"{name}: cannot run (read {len(masters)} of {section.group(1)} components): FAIL")
        return 1
    if unknown:
        print(f"{name}: cannot run (masters of no known kind: {', '.join(sorted(unknown)[:3])}): FAIL")
        return 1

    cells = sum(flavors.values())
    if cells == 0:
        print(f"{name}: cannot run (no standard cells): FAIL")
        return 1
    for flavor, count in flavors.items():
        print(f"{NAMES[flavor]:<5} {count:>7}  {100 * count / cells:5.1f}%")
    print(f"left out: {physical} fill, tap and decap cells and {macros} macros")

    share = 100 * flavors["SL"] / cells
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"{name}: {flavors['SL']} of {cells} standard cells SLVT ({share:.1f}%; fill, tap, decap and "
          f"{macros} macro{'s' if macros != 1 else ''} left out), at most {args.limit:g}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
