#!/usr/bin/env python3
"""Write the scan chains of the routed netlist in shift order, with the polarity at every scan
input and scan output and the clock of each chain."""
import argparse
import os
import sys

from scan_chains import (AXI_CHAIN, CHAIN_LIMIT, CHAINS, SCAN_FLOP, chain_flops, clock_source,
                         read_netlist, unused_spares)

POLARITY = ("true", "inverted")
KEY = """\
# Scan chains of tcd, every flop in shift order from the scan input to the scan output.
# Polarity is that of the data at a flop's SI, or at the scan output, against the data
# at the scan input. Buffers and inverters on a hop are counted in it and not listed.
"""


def plain(name):
    return name.lstrip("\\")


def trace_chains(instances, loads, ports):
    errors = []
    for port in ("scan_in", "scan_out"):
        if ports.get(port) != CHAINS:
            errors.append(f"{port} is {ports.get(port, 'not')} bits wide, {CHAINS} chains expected")
    if errors:
        return None, errors

    chains, owner = [], {}
    for chain in range(CHAINS):
        flops, out_parity, error = chain_flops(chain, instances, loads)
        if error:
            errors.append(error)
            chains.append(None)
            continue
        if not flops:
            errors.append(f"chain {chain} holds no flop")
        if len(flops) > CHAIN_LIMIT:
            errors.append(f"chain {chain} holds {len(flops)} flops, more than {CHAIN_LIMIT}")

        expected = "clk_axi" if chain == AXI_CHAIN else "clk_core"
        for name, _ in flops:
            if name in owner:
                errors.append(f"{plain(name)} is on chains {owner[name]} and {chain}")
            owner[name] = chain
            clock, inverted, error = clock_source(name, instances, loads)
            if error:
                errors.append(error)
            elif clock != expected or inverted:
                errors.append(f"chain {chain}: {plain(name)} is clocked by {'inverted ' if inverted else ''}"
                              f"{clock}, {expected} expected")
        chains.append((expected, flops, out_parity))

    # Every scan flop of the netlist must be on a chain.
    scan_flops = {name for name, instance in instances.items() if SCAN_FLOP.match(instance["cell"])}
    left = sorted(scan_flops - set(owner) - unused_spares(instances, loads))
    if left and None not in chains:
        errors.append(f"{len(left)} scan flops are on no chain, such as {plain(left[0])}")
    return chains, errors


def write_view(path, netlist, chains):
    lines = [KEY, f"# generated-by: scan_view.py from {netlist}\n", "\n"]
    total = sum(len(flops) for _, flops, _ in chains)
    lines.append(f"chains {len(chains)}\nflops {total}\n\n")
    for chain, (clock, flops, out_parity) in enumerate(chains):
        lines.append(f"chain {chain}\nscan_in scan_in[{chain}]\nclock {clock}\nflops {len(flops)}\n")
        for position, (name, parity) in enumerate(flops, 1):
            lines.append(f"flop {position} {POLARITY[parity]} {plain(name)}\n")
        lines.append(f"scan_out scan_out[{chain}] {POLARITY[out_parity]}\nend\n\n")
    with open(path + ".part", "w") as stream:
        stream.writelines(lines)
    os.replace(path + ".part", path)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("--out", required=True, help="the view to write")
    arguments = parser.parse_args()

    ports = {}
    try:
        instances, loads = read_netlist(arguments.netlist, ports)
    except (OSError, ValueError) as error:
        sys.exit(f"scan view: cannot read {arguments.netlist}: {error}")

    chains, errors = trace_chains(instances, loads, ports)
    if errors:
        for error in errors[:20]:
            print(f"ERROR: {error}")
        sys.exit(f"scan view: {len(errors)} errors, {arguments.out} not written")

    total = write_view(arguments.out, arguments.netlist, chains)
    for chain, (clock, flops, out_parity) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops on {clock}, output {POLARITY[out_parity]}")
    print(f"{total} scan flops in {len(chains)} chains written to {arguments.out}")


if __name__ == "__main__":
    main()
