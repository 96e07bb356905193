#!/usr/bin/env python3
"""The pins and outline of a block's LEF, written as a table or compared with one.

Usage:
    lef_pins.py write LEF OUT [SOURCE]   write the table of LEF, SOURCE naming it in the head line
    lef_pins.py check LEF TABLE [--signals]
                                    compare LEF with a table written earlier, with --signals
                                    the outline and the signal pins only
    lef_pins.py turn TABLE OUT WIDTH HEIGHT OFFSET PITCH
                                    turn the signal pins of TABLE a quarter clockwise onto a die
                                    of WIDTH x HEIGHT um, keeping them on routing tracks at
                                    OFFSET + n * PITCH um

The table holds the macro's size, then one line a pin shape: name, direction, use, layer and
rectangle in um, sorted. The check passes only if every line is equal: a pin that moved,
changed layer, direction or size, went or came, fails it, and so does a LEF without pins.
The sizes are compared as numbers.

A turned pin keeps its place along the edge, counted from the other end, so each edge keeps
the order of the edge that it was. A pin on the west edge goes to the north edge, north to
east, east to south and south to west. M4 and M5 trade places, and each shape stays flush
with its new edge. The along-edge coordinate x becomes S - x, where S is the largest value
not above HEIGHT that takes a track centre to a track centre.
"""
import math
import sys

LAYER_TURNED = {"M4": "M5", "M5": "M4"}


def table(path):
    lines = []
    size = None
    pin = direction = use = layer = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            size = f"size {words[1]} {words[3]}"
        elif key == "PIN":
            pin, direction, use, layer = words[1], "-", "-", None
        elif pin and key == "DIRECTION":
            direction = words[1]
        elif pin and key == "USE":
            use = words[1]
        elif pin and key == "LAYER":
            layer = words[1]
        elif pin and key == "RECT":
            coords = " ".join(f"{float(value):.4f}" for value in words[1:5])
            lines.append(f"pin {pin} {direction} {use} {layer} {coords}")
        elif pin and key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None:
        sys.exit(f"FAIL: {path}: no SIZE")
    if not lines:
        sys.exit(f"FAIL: {path}: no pin")
    return [size] + sorted(lines)


def read_table(path):
    return [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]


def size_of(lines):
    return tuple(float(value) for value in lines[0].split()[1:3])


def turn(lines, width, height, offset, pitch):
    old_width, old_height = size_of(lines)
    shift = 2 * offset + math.floor((height - 2 * offset) / pitch + 1e-9) * pitch
    turned = []
    for line in lines[1:]:
        words = line.split()
        if words[3] != "SIGNAL":
            continue
        x0, y0, x1, y1 = (float(value) for value in words[5:9])
        new = [y0, shift - x1, y1, shift - x0]
        if x0 <= 0.0:
            new[1], new[3] = height - (x1 - x0), height
        elif x1 >= old_width:
            new[1], new[3] = 0.0, x1 - x0
        if y1 >= old_height:
            new[0], new[2] = width - (y1 - y0), width
        elif y0 <= 0.0:
            new[0], new[2] = 0.0, y1 - y0
        coords = " ".join(f"{value:.4f}" for value in new)
        turned.append(f"pin {words[1]} {words[2]} SIGNAL {LAYER_TURNED[words[4]]} {coords}")
    return [f"size {width:g} {height:g}"] + sorted(turned)


def main():
    arguments = sys.argv[1:]
    mode = arguments[0] if arguments else None
    if mode == "turn" and len(arguments) == 7:
        source, out = arguments[1:3]
        width, height, offset, pitch = (float(value) for value in arguments[3:7])
        turned = turn(read_table(source), width, height, offset, pitch)
        with open(out, "w") as stream:
            stream.write(f"# Signal pins of {source} turned a quarter clockwise onto a die of {width:g} x {height:g} um, "
                         f"written by scripts/lef_pins.py {' '.join(arguments)}; do not edit.\n")
            stream.write("\n".join(turned) + "\n")
        print(f"{len(turned) - 1} pin shapes written to {out}")
        return
    signals = arguments[-1:] == ["--signals"]
    if signals:
        arguments = arguments[:-1]
    if mode not in ("write", "check") or len(arguments) not in (3, 4) \
            or (mode == "check" and len(arguments) != 3) or (mode == "write" and signals):
        sys.exit(__doc__)
    lef, other = arguments[1:3]
    source = arguments[3] if len(arguments) == 4 else lef
    built = table(lef)
    if mode == "write":
        with open(other, "w") as out:
            out.write(f"# Pins and outline of {source}, written by scripts/lef_pins.py write; do not edit.\n")
            out.write("\n".join(built) + "\n")
        print(f"{len(built) - 1} pin shapes written to {other}")
        return
    reference = read_table(other)
    size_equal = all(abs(a - b) < 0.0005 for a, b in zip(size_of(built), size_of(reference)))
    if not size_equal:
        print(f"FAIL  {lef}: {built[0]}, {other}: {reference[0]}")
    built, reference = built[1:], reference[1:]
    if signals:
        built = [line for line in built if line.split()[3] == "SIGNAL"]
        reference = [line for line in reference if line.split()[3] == "SIGNAL"]
    missing = sorted(set(reference) - set(built))
    extra = sorted(set(built) - set(reference))
    for line in missing:
        print(f"FAIL  only in {other}: {line}")
    for line in extra:
        print(f"FAIL  only in {lef}: {line}")
    if missing or extra or len(built) != len(reference) or not size_equal:
        print(f"FAIL  {lef}: {len(missing)} lines of {other} missing, {len(extra)} lines not in it")
        sys.exit(1)
    kind = "signal pin shapes" if signals else "pin shapes"
    print(f"PASS  {lef}: outline and {len(built)} {kind} equal to {other}")


if __name__ == "__main__":
    main()
