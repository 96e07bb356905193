#!/usr/bin/env python3
"""Cells and area of a synthesized netlist by unit, beside those of a reference netlist.

Usage: synth_units.py --lef LEF... [--reference NETLIST] NETLIST

A unit is the first level of a cell's instance path (u_acs_array, u_best_state, ...), and for
the two ports the second level as well (u_port_a.u_traceback, ...), with the port's own cells
under u_port_a. Cells without a path are the top's: the glue logic between the units, the
output's sign select among them. Array indices are dropped, so the 32 ACS units count as one
unit. Area is the cell's outline from its LEF, in um2; the SRAMs are counted apart.

The script fails on a netlist in which it finds no cell, and on a cell whose master no LEF
describes, so that a table never leaves a cell out.
"""
import argparse
import collections
import re
import sys

CELL_LINE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name.lstrip("\\")).split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("u_port") and len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def units(path, sizes):
    cells = collections.Counter()
    area = collections.Counter()
    for master, name in CELL_LINE.findall(open(path).read()):
        if master in KEYWORDS:
            continue
        if master not in sizes:
            sys.exit(f"FAIL: {path}: no LEF describes {master} ({name})")
        unit = "(SRAMs)" if master.startswith("fake") else unit_of(name)
        cells[unit] += 1
        area[unit] += sizes[master]
    if not cells:
        sys.exit(f"FAIL: {path}: no cell found")
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference")
    parser.add_argument("netlist")
    args = parser.parse_args()
    sizes = lef_sizes(args.lef)
    cells, area = units(args.netlist, sizes)
    ref_cells, ref_area = units(args.reference, sizes) if args.reference else (cells, area)
    order = sorted(set(cells) | set(ref_cells), key=lambda u: (u == "(SRAMs)", -ref_area[u], u))
    print(f"{'unit':24s} {'cells':>7s} {'ref':>7s} {'diff':>6s}   {'area':>9s} {'ref':>9s} {'diff':>7s}")
    for unit in order + ["total"]:
        if unit == "total":
            names = [u for u in order if u != "(SRAMs)"]
            c, r = sum(cells[u] for u in names), sum(ref_cells[u] for u in names)
            a, ra = sum(area[u] for u in names), sum(ref_area[u] for u in names)
            label = "standard cells"
        else:
            c, r, a, ra, label = cells[unit], ref_cells[unit], area[unit], ref_area[unit], unit
        print(f"{label:24s} {c:7d} {r:7d} {c - r:+6d}   {a:9.1f} {ra:9.1f} {a - ra:+7.1f}")


if __name__ == "__main__":
    main()
