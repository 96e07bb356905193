#!/usr/bin/env python3
"""Count the spare cells of a placed or final layout by group and cell, against the derived mix."""
import argparse
import collections
import re
import sys

from check_floorplan import read_def, read_settings, tcl_list

# TARGETS
PREFIX = "spare_"
MIX = {"TIELOx1": 1, "NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "XOR2x1": 1, "XNOR2x1": 1,
       "AO22x1": 1, "BUFx2": 1, "SDFHx1": 2}
REACH = 20.0                    # um in x and in y from every row position to a group
OUTPUT_REGISTER = re.compile(r"u_output\.sb_llr\[")
OUTPUT_GROUPS = 5               # groups within reach of every output flop
CSR_REGISTER = re.compile(r"u_csr\.")
CSR_GROUPS = 2                  # groups within reach of the CSRs' centre, with their flops on clk_axi
ROW_STEP = 1.0                  # um between the row positions sampled
# The group count and the grid's columns and rows come from the outline's settings.

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, sourced in order")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    group_count = int(settings["spare_groups"])
    columns, rows = (int(value) for value in tcl_list(settings["spare_grid"]))
    design = read_def(args.def_file)
    components = design["components"]
    by_pin = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}

    # GROUPS
    groups = collections.defaultdict(list)
    for name, component in components.items():
        found = re.match(rf"({PREFIX}\d+)_", name)
        if found:
            groups[found.group(1)].append(name)
    check(len(groups) == group_count, f"{len(groups)} spare groups ({group_count} derived)")

    totals = collections.Counter()
    centres = {}
    used = []
    for group, names in sorted(groups.items()):
        mix = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", components[name]["master"]) for name in names)
        totals.update(mix)
        check(mix == collections.Counter(MIX), f"{group}: " + ", ".join(f"{count} {cell}" for cell, count in sorted(mix.items()))
              + ("" if mix == collections.Counter(MIX) else " (mix differs)"))
        placed = [components[name] for name in names if components[name]["status"] != "UNPLACED"]
        if len(placed) != len(names):
            check(False, f"{group}: {len(names) - len(placed)} cells unplaced")
            continue
        centres[group] = (sum(c["x"] for c in placed) / len(placed), sum(c["y"] for c in placed) / len(placed))
        for name in names:
            for pin in ("Y", "QN"):
                net = by_pin.get((name, pin))
                if net and any((inst, p) != (name, pin) for inst, p in design["nets"][net]):
                    used.append(name)
    wanted = {cell: count * group_count for cell, count in MIX.items()}
    check(dict(totals) == wanted, "spare cells by type: " + ", ".join(f"{totals[cell]} {cell}" for cell in MIX)
          + f" ({sum(wanted.values())} derived)")
    print(f"      {len(used)} spare cells drive a net" + (f": {', '.join(sorted(used))}" if used else ""))

    # GRID
    # The first groups stand on the grid, rows outer. A point moved off an SRAM stays nearer
    # its own column and row than half the reach, so the centres fall into as many columns and
    # rows as the grid has.
    grid = [centres[group] for group in sorted(centres)[:columns * rows]]
    found = [len(clusters(sorted(place[axis] for place in grid), REACH / 2)) for axis in (0, 1)]
    check(len(grid) == columns * rows and found == [columns, rows],
          f"grid groups in {found[0]} columns by {found[1]} rows (derived {columns} by {rows})")

    # CLOCKS OF THE SPARE FLOPS
    unclocked = []
    for group, names in groups.items():
        for name in names:
            if not components[name]["master"].startswith("SDFH"):
                continue
            net = by_pin.get((name, "CLK"))
            drivers = [inst for inst, pin in design["nets"].get(net, []) if pin in ("Y", "GCLK") or inst == "PIN"]
            if not drivers or any(inst.startswith(PREFIX) for inst in drivers):
                unclocked.append(name)
    check(not unclocked, f"every spare flop on a clock net" + (f" ({len(unclocked)} not, such as {unclocked[0]})" if unclocked else ""))

    # REACH
    missed = 0
    example = None
    units = design["units"]
    for left, bottom, right in design["rows"]:
        x, y = left / units, bottom / units
        while x <= right / units:
            if not any(abs(gx - x) <= REACH and abs(gy - y) <= REACH for gx, gy in centres.values()):
                missed += 1
                example = example or (x, y)
            x += ROW_STEP
    check(missed == 0, f"every row position within {REACH} um of a group"
          + (f" ({missed} not, such as {example[0]:.1f} {example[1]:.1f})" if missed else ""))

    def near(pattern):
        places = [(c["x"], c["y"]) for name, c in components.items() if pattern.match(name)]
        if not places:
            check(False, f"no register matches {pattern.pattern}")
        return places

    outputs = near(OUTPUT_REGISTER)
    at_output = [g for g, (gx, gy) in centres.items()
                 if outputs and all(abs(gx - x) <= REACH and abs(gy - y) <= REACH for x, y in outputs)]
    check(len(at_output) >= OUTPUT_GROUPS, f"{len(at_output)} groups within {REACH} um of all {len(outputs)} output flops"
          f" (at least {OUTPUT_GROUPS})")
    csrs = near(CSR_REGISTER)
    if csrs:
        cx, cy = sum(x for x, _ in csrs) / len(csrs), sum(y for _, y in csrs) / len(csrs)
        at_csr = [g for g, (gx, gy) in centres.items() if abs(gx - cx) <= REACH and abs(gy - cy) <= REACH
                  and all(by_pin.get((name, "CLK")) == by_pin.get(("PIN", "clk_axi")) or clocked_by_axi(design, by_pin, name)
                          for name in groups[g] if components[name]["master"].startswith("SDFH"))]
        check(len(at_csr) >= CSR_GROUPS, f"{len(at_csr)} groups within {REACH} um of the CSRs' centre with flops on clk_axi"
              f" (at least {CSR_GROUPS})")

    print(f"{len(failures)} failed" if failures else "spare targets met")
    return 1 if failures else 0


def clusters(values, gap):
    """Runs of sorted values in which no step exceeds gap."""
    runs = []
    for value in values:
        if runs and value - runs[-1][-1] <= gap:
            runs[-1].append(value)
        else:
            runs.append([value])
    return runs


def clocked_by_axi(design, by_pin, inst):
    """Follow the clock pin's net up through buffers to a port."""
    net = by_pin.get((inst, "CLK"))
    for _ in range(32):
        pins = design["nets"].get(net, [])
        if ("PIN", "clk_axi") in pins:
            return True
        sources = [i for i, pin in pins if i != "PIN" and pin == "Y"]
        if len(sources) != 1:
            return False
        net = by_pin.get((sources[0], "A"))
    return False


if __name__ == "__main__":
    sys.exit(main())
