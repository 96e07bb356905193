#!/usr/bin/env python3
"""Rename cell instances of a flat netlist in place, from a file of old and new names.

Usage: rename_cells.py NETLIST NAMES

Each line of NAMES holds an old and a new instance name, without the backslash of an escaped
identifier. An old name must stand exactly once, and a new name not at all.
"""
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def declaration(name):
    return re.compile(r"(^\s*\w+\s+)" + re.escape(escaped(name)) + r"(\s*\()", re.M)


def main():
    netlist, names = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    pairs = [line.split() for line in open(names) if line.strip() and not line.startswith("#")]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"{names}: want lines of an old and a new name")
    for old, new in pairs:
        instance = declaration(old)
        found = len(instance.findall(text))
        if found != 1:
            sys.exit(f"{netlist}: instance {old} stands {found} times")
        if declaration(new).search(text):
            sys.exit(f"{netlist}: instance {new} stands already")
        text = instance.sub(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        print(f"renamed {old} to {new}")
    open(netlist, "w").write(text)


if __name__ == "__main__":
    main()
