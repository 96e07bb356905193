#!/usr/bin/env python3
"""Keep the nets and cell pins of a netlist's VCD dump, up to its $dumpoff."""
import argparse
import re
import sys


def pin_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*PIN\s+(\S+)", line)
                if found:
                    names.add(found.group(1).split("[")[0])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="the design's instance, such as tcd_tb/dut")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    arguments = parser.parse_args()

    pins = pin_names(arguments.lef)
    if not pins:
        sys.exit(f"no PIN in {' '.join(arguments.lef)}")
    design = arguments.scope.split("/")

    # HEADER
    # A variable is kept at the design's own level, and below it only under a cell pin's
    # name. The cell models' inner wires share no identifier with a pin and are dropped.
    scope = []
    kept = set()
    declared = 0
    kept_declarations = 0
    design_seen = False
    header = []
    dump = open(arguments.dump, "rb")
    for raw in dump:
        line = raw.decode()
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
            design_seen |= scope == design
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            declared += 1
            inside = scope[:len(design)] == design
            if inside and (len(scope) == len(design) or words[4].split("[")[0] in pins):
                kept.add(words[3])
                kept_declarations += 1
            else:
                continue
        header.append(line)
        if words[0] == "$enddefinitions":
            break
    else:
        sys.exit(f"{arguments.dump}: no $enddefinitions")
    if not design_seen:
        sys.exit(f"{arguments.dump}: no scope {arguments.scope}")

    # VALUES
    # The window ends at $dumpoff, where every variable turns unknown; a dump without one
    # was cut short. Lines are handled as bytes, which is several times faster.
    kept = {identifier.encode() for identifier in kept}
    changes = 0
    dropped = 0
    start = end = None
    ended = False
    scalar = set(b"01xzXZ")
    vector = set(b"bBrR")
    with open(arguments.output, "wb") as output:
        output.write("".join(header).encode())
        for line in dump:
            head = line[0]
            if head in scalar:
                if line[1:].rstrip() in kept:
                    output.write(line)
                    changes += 1
                else:
                    dropped += 1
            elif head in vector:
                if line.split()[1] in kept:
                    output.write(line)
                    changes += 1
                else:
                    dropped += 1
            elif head == ord("#"):
                end = int(line[1:])
                if start is None:
                    start = end
                output.write(line)
            elif line.startswith(b"$dumpoff"):
                ended = True
                break
            elif line.startswith((b"$dumpvars", b"$end", b"$comment")) or not line.strip():
                output.write(line)
            else:
                sys.exit(f"{arguments.dump}: unexpected line {line.strip()[:60].decode(errors='replace')}")
    if not ended:
        sys.exit(f"{arguments.dump}: no $dumpoff, so the window did not close")
    if start is None or end <= start or not changes:
        sys.exit(f"{arguments.dump}: window from {start} to {end} with {changes} changes")
    print(f"{kept_declarations} of {declared} variables kept, {changes} changes kept and {dropped} dropped, "
          f"window from {start} to {end}")


if __name__ == "__main__":
    main()
