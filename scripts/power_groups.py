#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_groups.py  Sign-off power by group, instance, class and unit
# ------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import tomllib

FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]

CLASSES = ["macros", "clock-tree buffers", "clock gates", "flops", "other logic"]
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")


def fail(text):
    print(f"power groups: {text}: FAIL")
    sys.exit(1)


def cell_class(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if instance.startswith("clkbuf"):
        return "clock-tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    return "other logic"


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(no unit)"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Power of a sign-off report by group")
parser.add_argument("report", help="sign-off folder of the level, or its report.json")
parser.add_argument("--top", type=int, default=15, help="largest instances to list")
parser.add_argument("--limits", help="limits file with power.macro_mw")
args = parser.parse_args()

report_path = args.report
if not report_path.endswith(".json"):
    report_path = os.path.join(report_path, "report.json")
table_path = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
for path in (report_path, table_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

try:
    with open(report_path) as file:
        report = json.load(file)
except json.JSONDecodeError as error:
    fail(f"{report_path} is not JSON ({error})")
power = report.get("checks", {}).get("power")
if not isinstance(power, dict) or not isinstance(power.get("figures"), dict):
    fail(f"{report_path} has no checks.power.figures")
figures = {}
for label, key in FIGURES:
    value = power["figures"].get(key, {})
    value = value.get("value") if isinstance(value, dict) else None
    if not isinstance(value, (int, float)):
        fail(f"{report_path} has no figure {key}")
    figures[label] = value

rows = []
with open(table_path) as file:
    header = file.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{table_path} has no instance, cell and total_w columns")
    columns = {name: index for index, name in enumerate(header)}
    for number, line in enumerate(file, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            rows.append((fields[0], fields[1],
                         *(float(fields[columns[name]]) * 1e3
                           for name in ("internal_w", "switching_w", "leakage_w", "total_w"))))
        except (IndexError, ValueError):
            fail(f"unparsed line {number} of {table_path}")
if not rows:
    fail(f"no instances in {table_path}")

# The table must be the one that the figures were summed from.
liberty = figures["internal"] + figures["switching"] + figures["leakage"]
summed = sum(row[5] for row in rows)
if abs(summed - liberty) > 0.001 * liberty:
    fail(f"{table_path} sums to {summed:.3f} mW against {liberty:.3f} mW of internal, switching and leakage "
         f"in {report_path}")

# ------------------------------------------------------------------------------
# Figures by group
# ------------------------------------------------------------------------------

title = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), "")
print(f"Power of {report.get('name', '?')}: {title}")
print()
print(f"{'group':<16}{'mW':>10}")
for label, _ in FIGURES:
    print(f"{label:<16}{figures[label]:>10.3f}")

# Sign-off adds the fixed macro figure to the total and the macro group only.
fixed = figures["total"] - figures["internal"] - figures["switching"] - figures["leakage"]
line = f"{'fixed macro':<16}{fixed:>10.3f}  total less internal, switching and leakage"
if args.limits:
    try:
        with open(args.limits, "rb") as file:
            macro_mw = tomllib.load(file)["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no power.macro_mw in {args.limits} ({error})")
    counts = {}
    for instance, cell, *_ in rows:
        if cell.startswith("fakeram"):
            counts[cell] = counts.get(cell, 0) + 1
    missing = sorted(set(counts) - set(macro_mw))
    if missing:
        fail(f"no power.macro_mw in {args.limits} for {', '.join(missing)}")
    by_value = {}
    for cell, count in counts.items():
        by_value[macro_mw[cell]] = by_value.get(macro_mw[cell], 0) + count
    listed = sum(value * count for value, count in by_value.items())
    terms = " + ".join(f"{count} x {value:g} mW" for value, count in sorted(by_value.items(), reverse=True))
    line += f", limits {terms} = {listed:.3f}"
print(line)

# ------------------------------------------------------------------------------
# Largest instances
# ------------------------------------------------------------------------------

print()
print(f"Largest {args.top} instances, Liberty power alone")
print(f"{'instance':<34}{'cell':<22}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}")
for instance, cell, internal, switching, leakage, total in sorted(rows, key=lambda row: -row[5])[:args.top]:
    print(f"{instance:<34}{cell:<22}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}{total:>10.3f}")

# ------------------------------------------------------------------------------
# Sums by class and by unit
# ------------------------------------------------------------------------------


def sums(key):
    table = {}
    for instance, cell, internal, switching, leakage, total in rows:
        entry = table.setdefault(key(instance, cell), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    return table


def print_sums(name, table, order):
    print(f"{name:<22}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}{'share':>8}")
    whole = sum(entry[4] for entry in table.values())
    for key in order:
        count, internal, switching, leakage, total = table.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        share = 100 * total / whole if whole else 0.0
        print(f"{key:<22}{count:>8}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}{total:>10.3f}{share:>7.1f}%")
    print(f"{'sum':<22}{sum(e[0] for e in table.values()):>8}{sum(e[1] for e in table.values()):>10.3f}"
          f"{sum(e[2] for e in table.values()):>10.3f}{sum(e[3] for e in table.values()):>10.3f}{whole:>10.3f}")


print()
print("By cell class, Liberty power alone")
print_sums("class", sums(cell_class), CLASSES)

print()
print("By top-level unit, Liberty power alone (cells named by synthesis carry no unit)")
units = sums(lambda instance, cell: unit_of(instance))
print_sums("unit", units, sorted(units, key=lambda unit: -units[unit][4]))
