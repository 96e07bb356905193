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


def main():
    netlist, names = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    pairs = [line.split() for line in open(names) if line.strip() and not line.startswith("#")]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"{names}: want lines of an old and a new name")
    for old, new in pairs:
        instance = re.compile(r"(^\s*\w+\s+)" + re.escape(escaped(old)) + r"(\s*\()", re.M)
        if len(instance.findall(text)) != 1:
            sys.exit(f"{netlist}: instance {old} stands {len(instance.findall(text))} times")
        if re.search(r"^\s*\w+\s+" + re.escape(escaped(new)) + r"\s*\(", text, re.M):
            sys.exit(f"{netlist}: instance {new} stands already")
        text = instance.sub(lambda found: found.group(1) + escaped(new) + found.group(2), text)
        print(f"renamed {old} to {new}")
    open(netlist, "w").write(text)


if __name__ == "__main__":
    main()
