#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow settings to the block's layout targets."""
import argparse
import fnmatch
import re
import subprocess
import sys

# TARGETS
# The outline's targets (core size and aspect, pin edges, SRAM rows) come from its settings.
UTILIZATION = 0.46              # cells and SRAMs over the core, on the scan netlist at the floorplan
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
SITE_WIDTH = 0.054
SRAM = "fakeregfile_128x64"
SRAM_COUNT = 8
SRAM_ORIENTATIONS = {"R0": "N"}  # upright, pins facing west
PIN_CHANNEL = 4.5               # free of cells west of each SRAM, um
SRAM_HALO = 1.0                 # free of cells on the other sides, um
M4_PITCH = 0.048                # place_macro moves an SRAM row onto the M4 tracks
SUPPLY_PIN_LAYER = "M9"
TOP_SIGNAL_LAYER = 7            # M7
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 750
AXI_CHAIN = 15
SYNCHRONIZER = re.compile(r"u_reset_control\.u_\w+_sync\.")   # left out of the chains
SYNCHRONIZER_STAGES = 4
CLOCKS = ("clk_core", "clk_axi")
# A spare flop stays off the chains while it serves no function, so it is exempt from the
# chain count by its prefix as long as its output drives nothing. Once an ECO uses one, it
# must be on a chain like any other.
SPARE_PREFIX = "spare_"

failures = []


def check(ok, what):
    print(("PASS  " if ok else "FAIL  ") + what)
    if not ok:
        failures.append(what)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def tcl_list(text):
    """Split a Tcl list of plain words and braced words, as the settings write them."""
    words, index = [], 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return words
        if text[index] == "{":
            depth, start = 0, index + 1
            while True:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])


def read_settings(paths):
    """Source the settings files in order in tclsh, the later ones winning, and return every
    global variable as its string."""
    script = "".join(f"source {{{path}}}\n" for path in paths) + \
        "foreach name [lsort [info globals]] {if {![array exists $name]} {puts -nonewline \"$name\\0[set $name]\\0\"}}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"tclsh could not read {' '.join(paths)}: {result.stderr.strip()}")
    fields = result.stdout.split("\0")
    return dict(zip(fields[0:-1:2], fields[1::2]))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) / design["units"], "y": int(y) / design["units"]}
        elif entry.strip():
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if found:
                design["components"][unescape(found.group(1))] = {"master": found.group(2), "status": "UNPLACED"}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in section.group(1).split(";") if section else []:
        found = re.search(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            design["blockages"].append(tuple(int(value) / design["units"] for value in found.groups()))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = unescape(entry.split()[0])
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL", "layers": layers,
            "at": tuple(int(value) / design["units"] for value in place.groups()) if place else None}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        design["nets"][unescape(head.group(1))] = pins
    return design


def core_box(design):
    if not design["rows"]:
        return None
    return (min(r[0] for r in design["rows"]) / design["units"], min(r[1] for r in design["rows"]) / design["units"],
            max(r[2] for r in design["rows"]) / design["units"], max(r[1] for r in design["rows"]) / design["units"])


def cell_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_floorplan(design, masters, row_height, settings):
    core = core_box(design)
    core = (core[0], core[1], core[2], core[3] + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    sites, rows = round(width / SITE_WIDTH), round(height / row_height)
    wanted = (int(settings["core_sites"]), int(settings["core_rows"]))
    check((sites, rows) == wanted, f"core of {sites} sites by {rows} rows (target {wanted[0]} by {wanted[1]})")
    aspect = float(settings["core_aspect"])
    check(abs(width / height - aspect) <= ASPECT_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {aspect})")
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] and "WELLTAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"floorplan utilization {100 * utilization:.2f}% (target {100 * UTILIZATION:.0f}%)")
    return core


def band_edges(settings, core, sram_size):
    """The bands of flow/bands.tcl, {band: (low, high)} in um along the band axis."""
    plan = tcl_list(settings["band_plan"])
    plan = dict(zip(plan[0::2], (float(share) for share in plan[1::2])))
    if settings["band_axis"] == "x":
        start, extent = core[0], core[2] - core[0]
        floor = len(tcl_list(settings["macro_rows_north"])) * (sram_size[0] + float(settings["macro_channel"]))
    else:
        start, extent = core[3], core[3] - core[1]
        floor = 2 * (sram_size[1] + float(settings["macro_halo"]))
    plan_width = sum(plan.values())
    section = max(plan["macros"] * extent / plan_width, floor)
    edges = {}
    for band, share in plan.items():
        width = section if band == "macros" else share * (extent - section) / (plan_width - plan["macros"])
        if settings["band_axis"] == "x":
            edges[band] = (start, start + width)
            start += width
        else:
            edges[band] = (start - width, start)
            start -= width
    return edges


def check_srams(design, masters, core, settings):
    srams = [name for name, c in design["components"].items() if c["master"] == SRAM]
    check(len(srams) == SRAM_COUNT, f"{len(srams)} SRAMs (target {SRAM_COUNT})")
    cells = [(name, cell_box(design, masters, name)) for name, c in design["components"].items()
             if masters[c["master"]]["class"] and masters[c["master"]]["class"].startswith("CORE")
             and c["status"] != "UNPLACED"]
    # The two rows stand against the north and south edges of the SRAM section: the core's
    # with bands along x, the macro band's with bands along y.
    rows = {"north": tcl_list(settings["macro_rows_north"]), "south": tcl_list(settings["macro_rows_south"])}
    if settings["band_axis"] == "x":
        section = (core[1], core[3])
    else:
        section = band_edges(settings, core, masters[SRAM]["size"])["macros"]
    orientation = SRAM_ORIENTATIONS.get(settings["macro_orientation"])
    for row, wrappers in rows.items():
        places = [design["components"][name]["x"] for wrapper in wrappers for name in srams
                  if name.startswith(wrapper + ".")]
        check(len(places) == len(wrappers) and places == sorted(places),
              f"{row} row of SRAMs {', '.join(wrappers)} from west to east")
    for name in sorted(srams):
        component = design["components"][name]
        box = cell_box(design, masters, name)
        check(component["orient"] == orientation and component["status"] in ("FIXED", "FIRM"),
              f"{name} fixed and upright ({component['status']} {component['orient']})")
        row = [row for row, wrappers in rows.items() if name.split(".")[0] in wrappers]
        if row == ["north"]:
            check(abs(box[3] - section[1]) <= M4_PITCH / 2,
                  f"{name} against the north edge of the SRAM section ({box[3]:.3f} um, edge {section[1]:.3f})")
        elif row == ["south"]:
            check(abs(box[1] - section[0]) <= M4_PITCH / 2,
                  f"{name} against the south edge of the SRAM section ({box[1]:.3f} um, edge {section[0]:.3f})")
        else:
            check(False, f"{name} in no SRAM row of the settings")
        channel = (box[0] - PIN_CHANNEL, box[1], box[0] - SRAM_HALO, box[3])
        check(any(covers(blockage, channel) for blockage in design["blockages"]),
              f"{name} pin channel of {PIN_CHANNEL} um under a placement blockage")
        keep_out = (box[0] - SRAM_HALO, box[1] - SRAM_HALO, box[2] + SRAM_HALO, box[3] + SRAM_HALO)
        intruders = [cell for cell, b in cells if overlaps(b, keep_out)]
        check(not intruders, f"{name} halo of {SRAM_HALO} um free of cells"
              + (f" ({len(intruders)} cells inside, such as {intruders[0]})" if intruders else ""))


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_pins(design, settings):
    die = design["die"]
    edges = tcl_list(settings["pin_edges"])
    pin_sides = [(pattern, side) for side, patterns in zip(edges[0::2], edges[1::2]) for pattern in tcl_list(patterns)]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            check(set(pin["layers"]) == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {SUPPLY_PIN_LAYER} straps")
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        side = min(((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north")))[1]
        wanted = [want for pattern, want in pin_sides if fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            wrong.append(f"{name} has no target side")
        elif side != wanted[0]:
            wrong.append(f"{name} on the {side} edge, not the {wanted[0]}")
        if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in pin["layers"] if re.match(r"M\d+$", layer)):
            wrong.append(f"{name} on {pin['layers']}")
    check(not wrong, "signal pins on their edges and layers" + (": " + "; ".join(wrong[:6]) if wrong else ""))


def check_scan(design, masters):
    drivers, loads = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            loads.setdefault((inst, pin), net)
    by_pin = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}
    port_net = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}

    def master(inst):
        return design["components"][inst]["master"]

    def next_stage(net):
        """Follow buffers and inverters from a net to the scan inputs and scan outputs that it feeds."""
        scan_inputs, ports, seen, nets = [], [], set(), [net]
        while nets and len(seen) < 64:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    ports += [pin] if pin.startswith("scan_out") else []
                elif pin == "SI":
                    scan_inputs.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV)", master(inst)):
                    nets.append(by_pin.get((inst, "Y")))
        return scan_inputs, ports

    def clock_of(inst):
        net = by_pin.get((inst, "CLK"))
        for _ in range(64):
            pins = design["nets"].get(net, [])
            ports = [pin for i, pin in pins if i == "PIN" and pin in CLOCKS]
            if ports:
                return ports[0]
            sources = [(i, pin) for i, pin in pins if i != "PIN" and pin in ("Y", "GCLK")]
            if len(sources) != 1:
                return None
            source = sources[0][0]
            net = by_pin.get((source, "CLK")) or by_pin.get((source, "A"))
        return None

    def drives_nothing(inst):
        net = by_pin.get((inst, "QN"))
        return net is None or all((i, pin) == (inst, "QN") for i, pin in design["nets"].get(net, []))

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX) and drives_nothing(name)}
    scan_flops -= spares
    stitched = set()
    chains = 0
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        scan_inputs, ports = next_stage(start) if start else ([], [])
        flops = []
        while len(scan_inputs) == 1 and not ports and len(flops) <= len(scan_flops):
            flops.append(scan_inputs[0])
            scan_inputs, ports = next_stage(by_pin.get((scan_inputs[0], "QN")))
        ended = ports == [f"scan_out[{chain}]"] and not scan_inputs
        clocks = {clock_of(flop) for flop in flops}
        wanted = {"clk_axi"} if chain == AXI_CHAIN else {"clk_core"}
        check(ended and 0 < len(flops) <= SCAN_CHAIN_LIMIT and clocks == wanted,
              f"scan chain {chain}: {len(flops)} flops on {sorted(c or 'no clock' for c in clocks)}"
              + ("" if ended else ", not ending at its scan output"))
        stitched.update(flops)
        chains += ended
    check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops stitched"
          f" ({len(spares)} unused spare flops left out)")
    plain = [name for name, c in design["components"].items() if re.match(r"DFF", c["master"])]
    stages = [name for name in plain if SYNCHRONIZER.match(name)]
    check(len(stages) == SYNCHRONIZER_STAGES,
          f"{len(stages)} reset synchronizer stages left out of the chains, {SYNCHRONIZER_STAGES} expected")
    check(len(plain) == len(stages), f"no other flop left without scan ({len(plain) - len(stages)} found)")


def check_settings(settings, macro_halo_floor):
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        layers = re.fullmatch(r"M(\d+)-M(\d+)", value)
        check(bool(layers) and int(layers.group(1)) >= 1 and int(layers.group(2)) <= TOP_SIGNAL_LAYER,
              f"{key} {value or 'missing'} within M1 to M{TOP_SIGNAL_LAYER}")
    halo = float(settings.get("macro_halo", "0"))
    check(halo >= macro_halo_floor, f"macro_halo {halo} um, at least {macro_halo_floor}")
    channel = float(settings.get("macro_channel", "0"))
    check(channel >= PIN_CHANNEL, f"macro_channel {channel} um, at least {PIN_CHANNEL}")
    check(settings.get("macro_orientation") in ("R0",), f"macro_orientation {settings.get('macro_orientation')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, sourced in order")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        masters = read_lef(arguments.lef)
        row_height = masters["TAPCELL_ASAP7_75t_L"]["size"][1]
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        print(f"Floorplan {arguments.floorplan}")
        core = check_floorplan(floorplan, masters, row_height, settings)
        print(f"Placed design {arguments.placed}")
        check_srams(placed, masters, core, settings)
        check_pins(placed, settings)
        check_scan(placed, masters)
        print(f"Settings {' '.join(arguments.settings)}")
        check_settings(settings, SRAM_HALO)
    except (OSError, KeyError, AttributeError, ValueError, ZeroDivisionError) as error:
        check(False, f"could not finish the checks: {error!r}")
    print(f"{len(failures)} failed" if failures else "all layout targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
