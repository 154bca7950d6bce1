#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rename_modules.py  Copy of RTL sources with modules renamed
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:macromodule|module)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
INCLUDE = re.compile(r'^[ \t]*`include\s+"([^"]+)"[^\n]*\n', re.M)

# Strings and comments are copied as they stand. An identifier behind a
# backtick, a dollar sign or a dot is a macro, a system task or a port or
# hierarchical name, never a module.
TOKEN = re.compile(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/|(?<![`$.\w])[A-Za-z_]\w*', re.S)


# ------------------------------------------------------------------------------
# Includes
# ------------------------------------------------------------------------------

# A copy may not reach back into the working tree, so every include found
# below the root of the copied tree is written into the file that includes it.
def inline_includes(text, root, source):
    def inline(match):
        path = os.path.join(root, match.group(1))
        if not os.path.isfile(path):
            return match.group(0)
        with open(path) as handle:
            body = handle.read()
        if INCLUDE.search(body):
            sys.exit(f"rename modules: {path}, included by {source}, includes a file itself")
        return body if body.endswith("\n") else body + "\n"

    return INCLUDE.sub(inline, text)


# ------------------------------------------------------------------------------
# Renaming
# ------------------------------------------------------------------------------

def rename(text, names):
    def replace(match):
        token = match.group(0)
        return names.get(token, token)

    return TOKEN.sub(replace, text)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL sources with their modules renamed.")
    parser.add_argument("--out", required=True, help="folder of the renamed copies")
    parser.add_argument("--prefix", default="", help="prefix for every module that the sources declare")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="a module name of its own, in place of the prefix")
    parser.add_argument("--include-root", help="root of the tree whose includes are written in")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Sources and their modules
    texts = {}
    declared = {}
    for source in args.files:
        base = os.path.basename(source)
        if base in texts:
            sys.exit(f"rename modules: two sources named {base}")
        with open(source) as handle:
            text = handle.read()
        if args.include_root:
            text = inline_includes(text, args.include_root, source)
        texts[base] = text
        for name in DECLARATION.findall(text):
            if name in declared:
                sys.exit(f"rename modules: module {name} declared in {declared[name]} and {source}")
            declared[name] = source

    # Name map
    names = {name: args.prefix + name for name in declared} if args.prefix else {}
    for pair in args.rename:
        old, _, new = pair.partition("=")
        if old not in declared or not re.fullmatch(r"[A-Za-z_]\w*", new):
            sys.exit(f"rename modules: cannot rename {pair}: {old} is not declared or {new!r} is no name")
        names[old] = new
    if not names:
        sys.exit("rename modules: nothing to rename")
    taken = set(declared) - set(names)
    clashes = sorted(new for new in names.values() if new in taken)
    if clashes:
        sys.exit(f"rename modules: new names already declared: {', '.join(clashes)}")

    # Copies
    os.makedirs(args.out, exist_ok=True)
    for base, text in texts.items():
        path = os.path.join(args.out, base)
        with open(path, "w") as handle:
            handle.write(rename(text, names))
        print(path)
    left = sorted(name for name in DECLARATION.findall("".join(rename(text, names) for text in texts.values()))
                  if name in names)
    if left:
        sys.exit(f"rename modules: modules left with their old names: {', '.join(left)}")


if __name__ == "__main__":
    main()
