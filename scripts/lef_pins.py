#!/usr/bin/env python3
"""The pins and outline of a block's LEF, written as a table or compared with one.

Usage:
    lef_pins.py write LEF OUT [SOURCE]   write the table of LEF, SOURCE naming it in the head line
    lef_pins.py check LEF TABLE     compare LEF with a table written earlier

The table holds the macro's size, then one line a pin shape: name, direction, use, layer and
rectangle in um, sorted. The check passes only if every line is equal: a pin that moved,
changed layer, direction or size, went or came, fails it, and so does a LEF without pins.
"""
import sys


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


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("write", "check") \
            or (sys.argv[1] == "check" and len(sys.argv) != 4):
        sys.exit(__doc__)
    mode, lef, other = sys.argv[1:4]
    source = sys.argv[4] if len(sys.argv) == 5 else lef
    built = table(lef)
    if mode == "write":
        with open(other, "w") as out:
            out.write(f"# Pins and outline of {source}, written by scripts/lef_pins.py write; do not edit.\n")
            out.write("\n".join(built) + "\n")
        print(f"{len(built) - 1} pin shapes written to {other}")
        return
    reference = [line.rstrip("\n") for line in open(other) if line.strip() and not line.startswith("#")]
    missing = sorted(set(reference) - set(built))
    extra = sorted(set(built) - set(reference))
    for line in missing:
        print(f"FAIL  only in {other}: {line}")
    for line in extra:
        print(f"FAIL  only in {lef}: {line}")
    if missing or extra or len(built) != len(reference):
        print(f"FAIL  {lef}: {len(missing)} lines of {other} missing, {len(extra)} lines not in it")
        sys.exit(1)
    print(f"PASS  {lef}: outline and {len(built) - 1} pin shapes equal to {other}")


if __name__ == "__main__":
    main()
