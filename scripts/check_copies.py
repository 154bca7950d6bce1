#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_copies.py  Bench copies against their locked originals
# ------------------------------------------------------------------------------

import argparse
import difflib
import sys
import tomllib

COPY_KEYS = {"original", "copy", "change"}
CHANGE_KEYS = {"from", "to", "lines", "reason"}


# ------------------------------------------------------------------------------
# Copy list
# ------------------------------------------------------------------------------

def read_list(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    faults = []
    if set(data) != {"copy"} or not data["copy"]:
        faults.append(f"{path}: expected [[copy]] tables only, found {sorted(data) or 'nothing'}")
        return [], faults
    for number, copy in enumerate(data["copy"], 1):
        unknown = set(copy) - COPY_KEYS
        missing = {"original", "copy"} - set(copy)
        if unknown or missing:
            faults.append(f"{path}: copy {number}: unknown keys {sorted(unknown)}, missing keys {sorted(missing)}")
        for change in copy.get("change", []):
            unknown = set(change) - CHANGE_KEYS
            missing = {"from", "to", "reason"} - set(change)
            if unknown or missing:
                faults.append(f"{path}: copy {number}: change with unknown keys {sorted(unknown)}, "
                              f"missing keys {sorted(missing)}")
            elif change["from"] == change["to"]:
                faults.append(f"{path}: copy {number}: change that changes nothing: {change['from']!r}")
            elif not isinstance(change.get("lines", 1), int) or change.get("lines", 1) < 1:
                faults.append(f"{path}: copy {number}: lines must be a positive count")
    return data["copy"], faults


def read_lines(path):
    with open(path, newline="") as handle:
        text = handle.read()
    return text.split("\n")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(original, copy, changes):
    """Returns the faults of one copy and the number of lines changed as listed."""
    listed = {(change["from"], change["to"]): change for change in changes}
    used = {key: 0 for key in listed}
    faults = []

    def changed(i, j):
        key = (original[i], copy[j])
        if key in listed:
            used[key] += 1
        else:
            faults.append(f"line {j + 1} (original line {i + 1}) changed, not a listed change:\n"
                          f"    original: {original[i]}\n"
                          f"    copy:     {copy[j]}")

    def removed(i, j):
        faults.append(f"line {i + 1} of the original missing before copy line {j + 1}:\n"
                      f"    original: {original[i]}")

    def added(i, j):
        faults.append(f"line {j + 1} added before original line {i + 1}:\n"
                      f"    copy:     {copy[j]}")

    matcher = difflib.SequenceMatcher(None, original, copy, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        i, j = i1, j1
        while i < i2 and j < j2:
            if (original[i], copy[j]) in listed or i2 - i == j2 - j:
                changed(i, j)
                i += 1
                j += 1
            elif i2 - i > j2 - j:
                removed(i, j)
                i += 1
            else:
                added(i, j)
                j += 1
        for rest in range(i, i2):
            removed(rest, j2)
        for rest in range(j, j2):
            added(i2, rest)

    for key, change in listed.items():
        expected = change.get("lines", 1)
        if used[key] != expected:
            faults.append(f"listed change found on {used[key]} lines, expected on {expected}:\n"
                          f"    original: {change['from']}\n"
                          f"    copy:     {change['to']}")
    return faults, sum(used.values())


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tb/copies.toml")
    parser.add_argument("--use", action="append", default=[], metavar="PATH=OTHER",
                        help="read OTHER wherever the list names PATH")
    args = parser.parse_args()

    substitutes = {}
    for entry in args.use:
        path, _, other = entry.partition("=")
        if not path or not other:
            print(f"copy check: --use {entry} is not PATH=OTHER: FAIL")
            return 1
        substitutes[path] = other

    try:
        copies, faults = read_list(args.list)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"copy check: {args.list} not read ({error}): FAIL")
        return 1
    for fault in faults:
        print(f"copy check: {fault}")
    if faults:
        print(f"copy check, {args.list}: {len(faults)} faults in the list: FAIL")
        return 1

    unused = set(substitutes) - {copy[key] for copy in copies for key in ("original", "copy")}
    if unused:
        print(f"copy check: --use names files that the list does not hold: {sorted(unused)}: FAIL")
        return 1

    total = 0
    for copy in copies:
        original_path = substitutes.get(copy["original"], copy["original"])
        copy_path = substitutes.get(copy["copy"], copy["copy"])
        try:
            original = read_lines(original_path)
            lines = read_lines(copy_path)
        except OSError as error:
            print(f"copy check, {copy_path} against {original_path}: not read ({error}): FAIL")
            total += 1
            continue
        faults, listed = compare(original, lines, copy.get("change", []))
        for fault in faults:
            print(f"{copy_path}: {fault}")
        verdict = "pass" if not faults else f"{len(faults)} faults: FAIL"
        count = len(lines) - (lines[-1] == "")
        print(f"copy check, {copy_path} against {original_path}: {count} lines, "
              f"{listed} changed as listed: {verdict}")
        total += len(faults)

    if total:
        print(f"copy check: {len(copies)} copies, {total} faults: FAIL")
        return 1
    print(f"copy check: {len(copies)} copies, each differs from its original only as listed: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
