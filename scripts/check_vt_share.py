#!/usr/bin/env python3
"""Count the cells of a placed or routed DEF by kind and threshold flavour, and hold SLVT to its share."""
import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.32               # SLVT cells over all logic cells
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def kind(name, master):
    if re.match(r"S?DF|DHL|DLL|ICG", master):
        return "registers and clock gates"
    if name.startswith(("clkbuf", "clk_axi_trim")) or name.endswith(".clock_buffer"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(BUF|INV|HB)", master):
        return "other buffers and inverters"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"FAIL  no COMPONENTS section in {arguments.def_file}")
        return 1
    flavours, kinds, unknown = collections.Counter(), collections.Counter(), []
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if PHYSICAL.match(master) or master.startswith("fakeregfile"):
            continue
        found = FLAVOUR.search(master)
        if not found:
            unknown.append(master)
            continue
        flavours[FLAVOURS[found.group(1)]] += 1
        kinds[kind(name.replace("\\", ""), master)] += 1
    cells = sum(flavours.values())
    if unknown or not cells:
        print(f"FAIL  {len(unknown)} cells of no known flavour, such as {unknown[:3]}, and {cells} logic cells")
        return 1

    print(f"{cells} logic cells in {arguments.def_file}")
    for name, count in kinds.most_common():
        print(f"  {name:30s} {count:7d}")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"  {name:30s} {flavours[name]:7d}  {100 * flavours[name] / cells:5.1f}%")
    share = flavours["SLVT"] / cells
    ok = share <= SLVT_LIMIT
    print(f"{'PASS' if ok else 'FAIL'}  SLVT share {100 * share:.1f}% (limit {100 * SLVT_LIMIT:.0f}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
