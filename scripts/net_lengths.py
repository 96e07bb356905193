#!/usr/bin/env python3
"""Routed length of every signal net of a DEF, in um, one net a line, or the longest net on each layer."""
import argparse
import collections
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s()]+", text)


def via_layers(text, lef_files):
    """Routing layers of every via that the DEF or the LEF files define."""
    routing = set()
    layers = {}
    for path in lef_files:
        via = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER" and via is None:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(layer)
            elif len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = []
            elif via and words[:1] == ["LAYER"]:
                layers[via].append(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers[words[1]] = words[index + 1:index + 4]
        else:
            layers[words[1]] = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
    return {via: [layer for layer in named if layer in routing] for via, named in layers.items()}


def read_nets(path, lef_files):
    """Length of each signal net on each routing layer, in um."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    per_micron = int(units.group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")
    vias = None

    nets = {}
    for statement in section.group(1).split(";"):
        words = tokens(statement)
        if not words or words[0] != "-":
            continue
        name = words[1]
        lengths = collections.Counter()
        layer = None
        previous = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                previous = None
                layer = words[index + 1]
                index += 1
            elif word in ("RECT", "VIRTUAL"):
                # A patch or a virtual link carries no wire length.
                previous = None
                index = words.index(")", index)
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) in (2, 3) and previous is not None:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                elif len(values) in (2, 3) and values[0] != "*" and re.fullmatch(r"-?\d+", values[0]):
                    previous = (int(values[0]), int(values[1]))
                index = end
            elif previous is not None and word not in ORIENTATIONS and word != "TAPER" \
                    and "(" in words[index + 1:index + 3] and words[index + 1] in ORIENTATIONS | {"("}:
                # A via inside a path moves the points after it to the via's other layer.
                if vias is None:
                    vias = via_layers(text, lef_files)
                other = [level for level in vias.get(word, []) if level != layer]
                if len(other) != 1:
                    sys.exit(f"{path}: net {name} goes on past via {word}, whose layers are not known")
                layer = other[0]
            index += 1
        nets[name] = {level: value / per_micron for level, value in lengths.items() if value}

    if not nets:
        sys.exit(f"{path}: no net read")
    if not any(nets.values()):
        sys.exit(f"{path}: no net has routed wires")
    return nets


def print_lengths(nets):
    for name, layers in nets.items():
        print(f"{name}\t{sum(layers.values()):.3f}")


def print_longest(path, nets, layers):
    print(f"Longest routed signal net on each layer of {path}")
    print()
    print(f"{'layer':6s} {'nets':>6s} {'on layer um':>12s} {'total um':>10s}  net")
    found = sorted({level for lengths in nets.values() for level in lengths})
    for layer in layers + [level for level in found if level not in layers]:
        on_layer = {name: lengths[layer] for name, lengths in nets.items() if layer in lengths}
        if not on_layer:
            print(f"{layer:6s} {0:6d} {'--':>12s} {'--':>10s}  no wire")
            continue
        name = max(on_layer, key=on_layer.get)
        print(f"{layer:6s} {len(on_layer):6d} {on_layer[name]:12.2f} {sum(nets[name].values()):10.2f}  {name}")
    routed = sum(1 for lengths in nets.values() if lengths)
    total = sum(sum(lengths.values()) for lengths in nets.values())
    print()
    print(f"{routed} of {len(nets)} signal nets routed, {total:.0f} um of wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--longest", nargs="+", metavar="LAYER",
                        help="print the longest net on each of these layers, and on any other that carries wire")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the vias that the DEF does not define")
    arguments = parser.parse_args()

    nets = read_nets(arguments.def_file, arguments.lef)
    if arguments.longest:
        print_longest(arguments.def_file, nets, arguments.longest)
    else:
        print_lengths(nets)


if __name__ == "__main__":
    main()
