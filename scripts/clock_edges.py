#!/usr/bin/env python3
"""Rising clock edges at the SRAM clock pins and at the clock gate outputs of a netlist, counted
over the window of its trimmed VCD dump."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(rb"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def fail(message):
    sys.exit(f"clock_edges: {message}")


# NETLIST
# The final netlist is flat: cells with named connections in one module.
def instances(netlist, wanted):
    with open(netlist, "rb") as source:
        tokens = [token.decode() for token in TOKEN.findall(source.read())]
    found = []
    position = 0
    while position < len(tokens) - 2:
        master = tokens[position]
        if not wanted(master) or tokens[position + 2] != "(":
            position += 1
            continue
        instance = tokens[position + 1].lstrip("\\")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{netlist}: unexpected '{tokens[position]}' in the connections of {instance}")
            pin = tokens[position + 1]
            position += 3
            net = []
            depth = 0
            while depth or tokens[position] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                net.append(tokens[position])
                position += 1
            pins[pin] = net
            position += 1
        found.append((master, instance, pins))
        position += 1
    return found


# A pin's connection as the dump names it: a net, or one bit of a bus.
def net_of(instance, pin, pins):
    tokens = pins.get(pin)
    if not tokens:
        fail(f"{instance} has no {pin} connection")
    text = " ".join(tokens)
    bit = None
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        bit = int(tokens[2])
    elif len(tokens) != 1:
        fail(f"{instance} pin {pin} is connected to {text}, not to one net")
    name = tokens[0]
    if not re.match(r"\\|[A-Za-z_]", name):
        fail(f"{instance} pin {pin} is tied to {text}")
    return name, bit


# The gate wrapper's own cell is left out of the name, and generate indices are merged.
def group_of(instance):
    path = instance[:-len(".u_cell")] if instance.endswith(".u_cell") else instance
    return re.sub(r"\[\d+\]", "[*]", path)


# DUMP HEADER
def variables(dump, scope):
    design = scope.split("/")
    path = []
    found = {}
    for raw in dump:
        words = raw.split()
        if not words:
            continue
        if words[0] == b"$scope":
            path.append(words[2].decode())
        elif words[0] == b"$upscope":
            path.pop()
        elif words[0] == b"$var" and path == design:
            low = 0
            if len(words) > 6 and words[5].startswith(b"["):
                low = min(int(bound) for bound in words[5].decode().strip("[]").split(":"))
            found[words[4].decode()] = (words[3], int(words[2]), low)
        elif words[0] == b"$enddefinitions":
            return found
    fail("the dump has no $enddefinitions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="trimmed dump, which ends at its $dumpoff")
    parser.add_argument("--netlist", required=True, help="the netlist that was simulated")
    parser.add_argument("--scope", required=True, help="the design's instance, such as tcd_tb/dut")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_", help="name of the clock gate cells up to the flavour")
    arguments = parser.parse_args()

    # SRAM PINS AND GATES
    cells = instances(arguments.netlist, lambda name: name == arguments.macro or name.startswith(arguments.gate))
    srams = sorted((instance, pins) for master, instance, pins in cells if master == arguments.macro)
    gates = sorted((instance, pins) for master, instance, pins in cells if master != arguments.macro)
    if not srams:
        fail(f"no {arguments.macro} in {arguments.netlist}")
    if not gates:
        fail(f"no {arguments.gate}* clock gate in {arguments.netlist}")

    clocks = {("", arguments.clock): (arguments.clock, None)}
    enables = {}
    for instance, pins in srams:
        for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            clocks[(instance, clock)] = net_of(instance, clock, pins)
            enables[(instance, clock)] = net_of(instance, enable, pins)
    for instance, pins in gates:
        clocks[(instance, "GCLK")] = net_of(instance, "GCLK", pins)

    # NETS IN THE DUMP
    dump = open(arguments.dump, "rb")
    declared = variables(dump, arguments.scope)
    if not declared:
        fail(f"{arguments.dump} has no variable in scope {arguments.scope}")

    def lookup(net):
        name, bit = net
        identifier, width, low = declared.get(name, (None, 0, 0))
        if identifier is not None and bit is None and width == 1:
            return identifier, None, 1
        if identifier is not None and bit is not None and low <= bit < low + width:
            return identifier, width - 1 - (bit - low), width
        fail(f"net {name}{'' if bit is None else f'[{bit}]'} is missing from {arguments.dump}")

    watch_clock = defaultdict(list)
    for key, net in clocks.items():
        identifier, position, width = lookup(net)
        watch_clock[identifier].append((key, position, width))
    watch_enable = defaultdict(list)
    for key, net in enables.items():
        identifier, position, width = lookup(net)
        watch_enable[identifier].append((key, position, width))

    # VALUES
    # An edge is a change from 0 to 1 after the initial values. An SRAM edge is idle when the
    # pin's enable was 0 before the edge's time step, since every enable comes from a register.
    clock_value = {}
    enable_value = {}
    enable_next = {}
    edges = defaultdict(int)
    idle = defaultdict(int)
    unknown = set()
    start = end = None
    initial = False

    def bit_of(value, position, width):
        if position is None:
            return value
        value = value.rjust(width, b"0" if value[:1] in (b"0", b"1") else value[:1])
        return value[position:position + 1]

    def clock_change(key, value):
        before = clock_value.get(key)
        clock_value[key] = value
        if initial:
            if value not in (b"0", b"1"):
                unknown.add(key)
            return
        if value not in (b"0", b"1"):
            unknown.add(key)
        elif before == b"0" and value == b"1":
            edges[key] += 1
            if key in enables:
                enable = enable_value.get(key)
                if enable == b"0":
                    idle[key] += 1
                elif enable != b"1":
                    unknown.add(key)

    for line in dump:
        head = line[:1]
        if head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
            identifier = line[1:].rstrip()
            value = head.lower()
            for key, position, width in watch_clock.get(identifier, ()):
                clock_change(key, value)
            for key, position, width in watch_enable.get(identifier, ()):
                enable_next[key] = value
        elif head in (b"b", b"B"):
            value, identifier = line[1:].split()
            value = value.lower()
            for key, position, width in watch_clock.get(identifier, ()):
                clock_change(key, bit_of(value, position, width))
            for key, position, width in watch_enable.get(identifier, ()):
                enable_next[key] = bit_of(value, position, width)
        elif head == b"#":
            end = int(line[1:])
            if start is None:
                start = end
            enable_value.update(enable_next)
            enable_next.clear()
        elif line.startswith(b"$dumpvars"):
            initial = True
        elif line.startswith(b"$end"):
            initial = False
        elif line.startswith(b"$dumpoff"):
            break
        elif line.strip() and not line.startswith((b"$comment", b"r", b"R")):
            fail(f"{arguments.dump}: unexpected line {line.strip()[:60].decode(errors='replace')}")
    missing = [key for key in clocks if key not in clock_value]
    if missing:
        fail(f"{len(missing)} clock nets have no value in the dump, the first {clocks[missing[0]][0]}")
    if start is None or end <= start:
        fail(f"{arguments.dump}: the window has no length")
    if unknown:
        names = sorted(f"{instance}/{pin}" if instance else pin for instance, pin in unknown)
        fail(f"{len(names)} clocks or enables are unknown in the window: {' '.join(names[:6])}")

    # TABLES
    reference = edges[("", arguments.clock)]
    print("CLOCK EDGES")
    print(f"window       {start} to {end} ps, {reference} rising edges of {arguments.clock}")
    print(f"netlist      {arguments.netlist}")
    print(f"SRAM pins    {len(srams)} {arguments.macro}, rclk and wclk each")
    print(f"clock gates  {len(gates)} {arguments.gate}*, counted at the GCLK net")
    print("")
    print("SRAM clock pins (edges, and edges without an access: ren_in or wen_in low)")
    print(f"{'instance':<40} {'rclk':>7} {'no read':>8} {'wclk':>7} {'no write':>8}")
    totals = [0, 0, 0, 0]
    for instance, _ in srams:
        row = [edges[(instance, "rclk")], idle[(instance, "rclk")], edges[(instance, "wclk")],
               idle[(instance, "wclk")]]
        totals = [total + value for total, value in zip(totals, row)]
        print(f"{instance:<40} {row[0]:>7} {row[1]:>8} {row[2]:>7} {row[3]:>8}")
    print(f"{'all SRAMs':<40} {totals[0]:>7} {totals[1]:>8} {totals[2]:>7} {totals[3]:>8}")
    print("")

    groups = defaultdict(list)
    for instance, _ in gates:
        groups[group_of(instance)].append(edges[(instance, "GCLK")])
    print("Gated groups (edges at each gate's output)")
    print(f"{'group':<52} {'gates':>5} {'total':>8} {'min':>6} {'max':>6}")
    for group in sorted(groups):
        counts = groups[group]
        print(f"{group:<52} {len(counts):>5} {sum(counts):>8} {min(counts):>6} {max(counts):>6}")
    every = [count for counts in groups.values() for count in counts]
    print(f"{'all gates':<52} {len(every):>5} {sum(every):>8} {min(every):>6} {max(every):>6}")


if __name__ == "__main__":
    main()
