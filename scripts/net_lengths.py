#!/usr/bin/env python3
"""Routed length of every signal net of a DEF, in um, one net a line."""
import re
import sys


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s()]+", text)


def main(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    per_micron = int(units.group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")

    lengths = {}
    for statement in section.group(1).split(";"):
        words = tokens(statement)
        if not words or words[0] != "-":
            continue
        name = words[1]
        length = 0
        previous = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                previous = None
            elif word in ("RECT", "VIRTUAL"):
                # A patch or a virtual link carries no wire length.
                previous = None
                index = words.index(")", index)
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) in (2, 3) and previous is not None:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                elif len(values) in (2, 3) and values[0] != "*" and re.fullmatch(r"-?\d+", values[0]):
                    previous = (int(values[0]), int(values[1]))
                index = end
            index += 1
        lengths[name] = length / per_micron

    if not lengths:
        sys.exit(f"{path}: no net read")
    routed = sum(1 for value in lengths.values() if value > 0)
    if not routed:
        sys.exit(f"{path}: no net has routed wires")
    for name, length in lengths.items():
        print(f"{name}\t{length:.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: net_lengths.py DEF")
    main(sys.argv[1])
