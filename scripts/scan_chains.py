#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write their lengths as plusargs of the scan testbench."""
import argparse
import re
import sys

CHAINS = 16
AXI_CHAIN = 15
CHAIN_LIMIT = 750
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
SCAN_FLOP = re.compile(r"SDF[HL]")
SPARE_PREFIX = "spare_"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def read_netlist(path, ports=None):
    """Read a flat netlist into its instances and the pins on each net. Port declarations go to
    ports, when given, as name and width."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    loads = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout") and ports is not None:
            found = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+)", statement)
            if not found:
                raise ValueError(f"unread statement: {statement[:80]}")
            width = abs(int(found.group(1)) - int(found.group(2))) + 1 if found.group(1) else 1
            for name in found.group(3).replace(",", " ").split():
                ports[name] = width
            continue
        if first in KEYWORDS:
            continue
        if first == "assign":
            found = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)", statement)
            if not found:
                raise ValueError(f"unread statement: {statement[:80]}")
            name = f"assign {found.group(1)}"
            instances[name] = {"cell": "assign", "pins": {"A": found.group(2), "Y": found.group(1)}}
            loads.setdefault(found.group(2), []).append((name, "A"))
            loads.setdefault(found.group(1), []).append((name, "Y"))
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not found:
            raise ValueError(f"unread statement: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)", body):
            pins[pin] = net
            if not net.startswith("{"):
                loads.setdefault(net, []).append((name, pin))
        instances[name] = {"cell": cell, "pins": pins}
    return instances, loads


def unused_spares(instances, loads):
    """Spare flops by their prefix, while their output drives nothing. They stay off the chains
    until an ECO puts one to use, and then count as any other scan flop."""
    spares = set()
    for name, instance in instances.items():
        if not name.lstrip("\\").startswith(SPARE_PREFIX) or not SCAN_FLOP.match(instance["cell"]):
            continue
        net = instance["pins"].get("QN", "")
        if not net or loads.get(net, []) == [(name, "QN")]:
            spares.add(name)
    return spares


def next_stage(net, parity, instances, loads):
    """Follow buffers and inverters from a net to the scan inputs and scan outputs that it feeds."""
    found, seen, pending = [], set(), [(net, parity)]
    while pending:
        net, parity = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, parity))
        for name, pin in loads.get(net, []):
            cell = instances[name]["cell"]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append((name, parity))
            elif pin == "A" and (cell == "assign" or BUFFER.match(cell)):
                pending.append((instances[name]["pins"].get("Y"), parity))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((instances[name]["pins"].get("Y"), parity ^ 1))
    return found


def chain_flops(chain, instances, loads):
    """Return the flops of one chain in shift order, each with the inversion at its SI, and the
    inversion at the scan output, or an error."""
    net, parity, flops = f"scan_in[{chain}]", 0, []
    while len(flops) <= len(instances):
        found = next_stage(net, parity, instances, loads)
        if len(found) != 1:
            names = ", ".join(name for name, _ in found[:4]) or "nothing"
            return None, None, f"chain {chain} forks or ends after {len(flops)} flops at {names}"
        name, parity = found[0]
        if name == f"scan_out[{chain}]":
            return flops, parity, None
        if name.startswith("scan_out"):
            return None, None, f"chain {chain} ends at {name}"
        flops.append((name, parity))
        net, parity = instances[name]["pins"].get("QN"), parity ^ 1
    return None, None, f"chain {chain} loops"


def trace(chain, instances, loads):
    """Return the flop count and the output inversion of one chain, or an error."""
    flops, parity, error = chain_flops(chain, instances, loads)
    return (None, None, error) if error else (len(flops), parity, None)


def clock_source(name, instances, loads):
    """Follow a flop's clock back through buffers, inverters and clock gates to its port. Return
    the port and whether the clock arrives inverted, or an error."""
    net, parity = instances[name]["pins"].get("CLK"), 0
    for _ in range(256):
        if net in ("clk_core", "clk_axi"):
            return net, parity, None
        drivers = [(driver, pin) for driver, pin in loads.get(net, []) if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None, None, f"clock net {net} of {name} has {len(drivers)} drivers"
        driver, pin = drivers[0]
        cell, pins = instances[driver]["cell"], instances[driver]["pins"]
        if pin == "GCLK" and cell.startswith("ICG"):
            net = pins.get("CLK")
        elif cell == "assign" or BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            net, parity = pins.get("A"), parity ^ 1
        else:
            return None, None, f"clock net {net} of {name} is driven by {cell} {driver}"
    return None, None, f"clock of {name} does not reach a clock port"


def stitch_report(path):
    counts = {}
    for line in open(path):
        found = re.match(r"Scan chain (\d+): (\d+) flops", line)
        if found:
            counts[int(found.group(1))] = int(found.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", help="layout log with the stitch step's chain lengths")
    parser.add_argument("--plusargs", required=True, help="file to write")
    arguments = parser.parse_args()

    errors = []
    try:
        instances, loads = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"scan chains: cannot read {arguments.netlist}: {error}")
    spares = unused_spares(instances, loads)
    scan_flops = sum(1 for inst in instances.values() if SCAN_FLOP.match(inst["cell"])) - len(spares)

    lengths, inversions = [], []
    for chain in range(CHAINS):
        length, inversion, error = trace(chain, instances, loads)
        if error:
            errors.append(error)
        lengths.append(length)
        inversions.append(inversion)
        print(f"chain {chain}: {length} flops, output {'inverted' if inversion else 'true'}")

    if not errors and sum(lengths) != scan_flops:
        errors.append(f"chains hold {sum(lengths)} flops of the netlist's {scan_flops} scan flops")

    # A log left from another layout run fails here, which is wanted.
    if arguments.stitch_log:
        try:
            reported = stitch_report(arguments.stitch_log)
        except OSError as error:
            reported = {}
            errors.append(f"cannot read {arguments.stitch_log}: {error}")
        for chain in range(CHAINS):
            if reported.get(chain) != lengths[chain]:
                errors.append(f"chain {chain}: {lengths[chain]} flops in the netlist, "
                              f"{reported.get(chain, 'none')} in the stitch report")
    else:
        print("no stitch report given: lengths are taken from the netlist alone")

    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        sys.exit(1)

    with open(arguments.plusargs, "w") as plusargs:
        for chain in range(CHAINS):
            plusargs.write(f"+scan_length_{chain}={lengths[chain]} +scan_invert_{chain}={inversions[chain]}\n")
    print(f"{scan_flops} scan flops in {CHAINS} chains, {len(spares)} unused spare flops left out")


if __name__ == "__main__":
    main()
