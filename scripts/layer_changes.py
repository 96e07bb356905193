#!/usr/bin/env python3
"""Compare the signal wiring and the cells of two DEFs layer by layer: which metal and via layers
an ECO changed, on how many nets, and whether any cell was added, removed, moved or resized."""
import argparse
import collections
import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)(.*?)(?=\s+(?:NEW|\+|;)|\s*$)", re.S)
VIA = re.compile(r"\)\s+(\w+)(?=\s|$)")


def read(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"layer changes: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if found:
            components[found.group(1)] = (found.group(2), " ".join(found.group(3).split()))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"layer changes: no NETS in {path}")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        shapes = collections.defaultdict(list)
        for layer, rest in WIRE.findall(entry):
            points = " ".join(rest.split())
            shapes[layer].append(re.sub(r"\s+\w+$", "", points) if VIA.search(points) else points)
            for via in (v for v in VIA.findall(" " + points) if v != "RECT"):
                shapes["via " + via].append(points)
        nets[head.group(1)] = {layer: sorted(items) for layer, items in shapes.items()}
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    args = parser.parse_args()
    start_cells, start_nets = read(args.start)
    cells, nets = read(args.changed)

    added = sorted(set(cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(cells))
    resized = sorted(name for name in cells if name in start_cells and cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in cells if name in start_cells and cells[name][1] != start_cells[name][1])
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved or changed status")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:5]:
            print(f"  {kind}: {name}")

    changed = collections.Counter()
    rerouted = set()
    for name in set(nets) | set(start_nets):
        before, after = start_nets.get(name, {}), nets.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                changed[layer] += 1
                rerouted.add(name)
    print(f"nets: {len(rerouted)} with changed wiring, {len(set(nets) - set(start_nets))} new")
    metals = sorted((layer for layer in changed if not layer.startswith("via ")), key=lambda l: int(re.sub(r"\D", "", l) or 0))
    for layer in metals:
        print(f"  layer {layer}: {changed[layer]} nets changed")
    vias = sorted(layer for layer in changed if layer.startswith("via "))
    for via in vias:
        print(f"  {via}: {changed[via]} nets changed")
    return 1 if added or removed or resized or moved else 0


if __name__ == "__main__":
    sys.exit(main())
