#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# UNITS
# Legend order, colour and the instance prefixes of each unit. The SRAM wrappers' inverters
# and ties go with the schedules that drive them.
UNITS = [
    ("input register", "#d62728", r"u_input\."),
    ("front end, branch metrics", "#ff7f0e", r"u_(front_end|branch_metrics)\."),
    ("ACS array", "#1f77b4", r"u_acs_array\."),
    ("best state", "#17becf", r"u_best_state\."),
    ("schedules, SRAM wrappers, CSRs, counters, resets", "#9467bd",
     r"(u_port_[ab]\.u_schedule|u_sram_\w+|u_csr|u_counters|u_reset_control)\."),
    ("port A: traceback, re-slicer, LLR, LIFO", "#2ca02c", r"u_port_a\."),
    ("port B: traceback, re-slicer, LLR, LIFO", "#e377c2", r"u_port_b\."),
    ("output register", "#000000", r"u_output\."),
    ("spare cells, each group outlined", "#ff00ff", r"spare_\d+_"),
]
SPARE_GROUP = re.compile(r"(spare_\d+)_")
USED_SPARES = ("spare cells in use by an ECO", "#00a000")
OUTPUT_PINS = {"Y", "QN"}
SHARED = ("logic shared by units", "#bcbd22")
BUFFERS = ("buffers of no unit: clock tree, hold, repair, pins, scan", "#a0a0a0")
TAPS = ("taps and row ends", "#d8d8d8")
UNNAMED_LOGIC = re.compile(r"(_\d+_|remap\d+)$")        # from synthesis and from timing repair
FANOUT_LIMIT = 40               # wider nets (clocks, resets, scan enable) join no units

# Viridis, sampled at nine points
RAMP = ["#440154", "#472d7b", "#3b528b", "#2c728e", "#21918c", "#28ae80", "#5ec962", "#addc30", "#fde725"]


# LAYOUT
def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def section(text, keyword):
    found = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    if not found:
        sys.exit(f"no {keyword} section in the DEF")
    return found.group(1)


def read_def(path, masters, with_nets):
    text = open(path).read()
    layout = {"cells": {}, "rows": [], "nets": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, count, step = row.groups()
        left, bottom = int(x) / units, int(y) / units
        layout["rows"].append((left, bottom, left + int(count) * int(step) / units))
    if not layout["rows"]:
        sys.exit("no rows in the DEF")
    heights = {masters[name]["size"][1] for name in masters
               if masters[name]["class"] == "CORE" and masters[name]["size"]}
    layout["row_height"] = min(heights)

    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section(text, "COMPONENTS").split(";"):
        if not entry.strip():
            continue
        found = pattern.search(entry)
        if not found:
            sys.exit(f"unplaced or unread component: {entry.strip()[:80]}")
        name, master, x, y, orient = found.groups()
        if master not in masters or not masters[master]["size"]:
            sys.exit(f"no LEF size for {master}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        layout["cells"][name.replace("\\", "")] = {
            "master": master, "class": masters[master]["class"],
            "box": (left, bottom, left + width, bottom + height)}

    layout["driving"] = set()
    if with_nets:
        for entry in section(text, "NETS").split(";"):
            connections = entry.split("+", 1)[0]
            found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            pins = [inst.replace("\\", "") for inst, _ in found if inst != "PIN"]
            if len(found) > 1:
                layout["driving"].update(inst.replace("\\", "") for inst, pin in found if pin in OUTPUT_PINS)
            if 1 < len(pins) <= FANOUT_LIMIT:
                layout["nets"].append(pins)
    return layout


def srams(layout):
    return sorted((name, cell["box"]) for name, cell in layout["cells"].items() if cell["class"] == "BLOCK")


def is_logic(cell):
    return cell["class"].startswith("CORE") and cell["class"] not in ("CORE SPACER", "CORE WELLTAP")


# CELLS BY UNIT
# Synthesis and the gates that timing repair rebuilds leave some logic without a unit prefix.
# Such a cell joins a unit when every assigned cell it shares a net with belongs to that
# unit, repeated until nothing changes; the others are shown as shared.
def assign_units(layout):
    patterns = [(index, re.compile(prefix)) for index, (_, _, prefix) in enumerate(UNITS)]
    assigned = {}
    for name, cell in layout["cells"].items():
        if not is_logic(cell):
            continue
        assigned[name] = next((index for index, pattern in patterns if pattern.match(name)), None)

    loose = [name for name, unit in assigned.items() if unit is None and UNNAMED_LOGIC.match(name)]
    neighbours = collections.defaultdict(set)
    for pins in layout["nets"]:
        for name in pins:
            neighbours[name].update(pins)
    while True:
        joined = {}
        for name in loose:
            if assigned[name] is not None:
                continue
            found = {assigned.get(other) for other in neighbours[name] if other != name} - {None}
            if len(found) == 1:
                joined[name] = found.pop()
        if not joined:
            break
        assigned.update(joined)

    for index, unit in enumerate(UNITS):
        if index not in assigned.values():
            sys.exit(f"no cells found for {unit[0]} ({unit[2]})")

    groups = collections.defaultdict(list)
    for name, cell in layout["cells"].items():
        if cell["class"] == "CORE WELLTAP":
            groups["taps"].append(name)
        elif assigned.get(name) is not None:
            groups[assigned[name]].append(name)
        elif not is_logic(cell):
            continue
        elif name in loose:
            groups["shared"].append(name)
        else:
            groups["buffers"].append(name)
    return groups


# DRAWING
# Written in ImageMagick's drawing language (MVG). convert should draw it without
# antialiasing, since cells a pixel or two wide would blur into mixed colours; text keeps it.
class Picture:
    def __init__(self, layout, scale, margin, panel):
        self.layout = layout
        self.scale = scale
        self.margin = margin
        left, bottom, right, top = layout["die"]
        self.width = round((right - left) * scale + 2 * margin + panel)
        self.height = round((top - bottom) * scale + 2 * margin + 30)
        self.items = [f"viewbox 0 0 {self.width} {self.height}", "text-antialias 1",
                      f"fill white stroke none rectangle 0,0 {self.width},{self.height}"]
        self.fill = None

    def x(self, value):
        return self.margin + (value - self.layout["die"][0]) * self.scale

    def y(self, value):
        return self.margin + (self.layout["die"][3] - value) * self.scale

    def box(self, left, top, right, bottom, fill, stroke=None, stroke_width=1):
        if stroke:
            self.items.append(f"fill '{fill}' stroke '{stroke}' stroke-width {stroke_width}")
            self.fill = None
        elif self.fill != fill:
            self.items.append(f"fill '{fill}' stroke none")
            self.fill = fill
        self.items.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
        if stroke:
            self.items.append("stroke none")

    def rect(self, box, fill, stroke=None, stroke_width=1):
        left, bottom, right, top = box
        self.box(self.x(left), self.y(top), self.x(right), self.y(bottom), fill, stroke, stroke_width)

    def text(self, x, y, words, size, anchor="start", rotate=0, bold=False, colour="black"):
        font = "DejaVu-Sans-Bold" if bold else "DejaVu-Sans"
        words = words.replace("\\", "\\\\").replace("'", "\\'")
        self.items.append(f"push graphic-context fill '{colour}' stroke none font {font} font-size {size} "
                          f"text-anchor {anchor} translate {x:.1f},{y:.1f} rotate {rotate} text 0,0 '{words}' "
                          f"pop graphic-context")

    def swatch(self, x, y, colour, words, size=15):
        self.box(x, y - size + 2, x + size + 4, y + 2, colour, "#404040", 0.5)
        self.text(x + size + 12, y, words, size)

    def outline(self):
        self.rect(self.layout["die"], "white", "black", 1.5)

    def srams(self, fill):
        for name, box in srams(self.layout):
            self.rect(box, fill, "black", 2)
            self.text(self.x((box[0] + box[2]) / 2) + 6, self.y((box[1] + box[3]) / 2), name, 17,
                      anchor="middle", rotate=-90)

    def caption(self, words):
        self.text(self.margin, self.height - 16, words, 14)

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.items) + "\n")


def draw_units(layout, args):
    groups = assign_units(layout)
    picture = Picture(layout, args.scale, 30, 470)
    picture.outline()
    for left, bottom, right in layout["rows"]:
        picture.rect((left, bottom, right, bottom + layout["row_height"]), "#f4f4f4")
    spare_index = next(index for index, unit in enumerate(UNITS) if unit[2].startswith("spare"))
    used = {name for name in layout["cells"] if SPARE_GROUP.match(name) and name in layout["driving"]}
    groups[spare_index] = [name for name in groups[spare_index] if name not in used]
    for key, colour in [("taps", TAPS[1]), ("buffers", BUFFERS[1]), ("shared", SHARED[1])] + \
            [(index, unit[1]) for index, unit in enumerate(UNITS)]:
        for name in groups[key]:
            picture.rect(layout["cells"][name]["box"], colour)
    for name in sorted(used):
        left, bottom, right, top = layout["cells"][name]["box"]
        picture.rect((left - 0.6, bottom - 0.6, right + 0.6, top + 0.6), USED_SPARES[1])
    picture.srams("#ffffff")
    spare_groups = collections.defaultdict(list)
    for name, cell in layout["cells"].items():
        found = SPARE_GROUP.match(name)
        if found:
            spare_groups[found.group(1)].append(cell["box"])
    for boxes in spare_groups.values():
        box = (min(b[0] for b in boxes) - 1.0, min(b[1] for b in boxes) - 1.0,
               max(b[2] for b in boxes) + 1.0, max(b[3] for b in boxes) + 1.0)
        picture.rect(box, "none", "#ff00ff", 2)

    x = picture.width - 455
    y = picture.margin + 20
    picture.text(x, y, "Standard cells by unit", 18, bold=True)
    picture.text(x + 440, y, "cells", 15, anchor="end")
    y += 34
    entries = [(unit[1], unit[0], len(groups[index])) for index, unit in enumerate(UNITS)]
    if used:
        entries.append((USED_SPARES[1], USED_SPARES[0], len(used)))
    entries += [(SHARED[1], SHARED[0], len(groups["shared"])), (BUFFERS[1], BUFFERS[0], len(groups["buffers"])),
                (TAPS[1], TAPS[0], len(groups["taps"]))]
    for colour, words, count in entries:
        lines = wrap(words, 34)
        picture.swatch(x, y, colour, lines[0])
        for line in lines[1:]:
            y += 19
            picture.text(x + 27, y, line, 15)
        picture.text(x + 440, y, f"{count:,}", 15, anchor="end")
        y += 30
    y += 6
    notes = ["Logic that synthesis or timing repair left",
             "without a unit prefix joins the unit of all the",
             "cells it shares a net with, or else is shown as",
             "shared. Buffers added by the layout flow belong",
             "to no unit. Fill cells, routing and supply wires",
             "are not drawn. The eight SRAMs are outlined and",
             "named."]
    for line in notes:
        picture.text(x, y, line, 14)
        y += 19
    picture.caption(args.caption)
    picture.write(args.out)


def wrap(words, width):
    lines = [""]
    for word in words.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


# CELL DENSITY
# Cell area, taps included and fill left out, over the row area of each bin. Bins start at
# the core's lower left corner and are a whole number of rows high.
def ramp(value):
    position = min(max(value, 0.0), 1.0) * (len(RAMP) - 1)
    low = int(position)
    high = min(low + 1, len(RAMP) - 1)
    share = position - low
    mix = [round(int(RAMP[low][i:i + 2], 16) * (1 - share) + int(RAMP[high][i:i + 2], 16) * share) for i in (1, 3, 5)]
    return "#%02x%02x%02x" % tuple(mix)


def overlap(low, high, bin_low, bin_size):
    first = int((low - bin_low) // bin_size)
    last = int((high - bin_low - 1e-9) // bin_size)
    for index in range(max(first, 0), last + 1):
        start = max(low, bin_low + index * bin_size)
        end = min(high, bin_low + (index + 1) * bin_size)
        if end > start:
            yield index, end - start


def draw_density(layout, args):
    row_height = layout["row_height"]
    rows_per_bin = max(1, round(args.bin / row_height))
    size = rows_per_bin * row_height
    core_left = min(row[0] for row in layout["rows"])
    core_bottom = min(row[1] for row in layout["rows"])
    core_right = max(row[2] for row in layout["rows"])
    core_top = max(row[1] for row in layout["rows"]) + row_height

    free = collections.Counter()
    for left, bottom, right in layout["rows"]:
        row_bin = int(round((bottom - core_bottom) / row_height)) // rows_per_bin
        for column, length in overlap(left, right, core_left, size):
            free[column, row_bin] += length * row_height
    used = collections.Counter()
    total = 0.0
    for cell in layout["cells"].values():
        if not (is_logic(cell) or cell["class"] == "CORE WELLTAP"):
            continue
        left, bottom, right, top = cell["box"]
        for column, width in overlap(left, right, core_left, size):
            for row_bin, height in overlap(bottom, top, core_bottom, size):
                used[column, row_bin] += width * height
        total += (right - left) * (top - bottom)

    density = {}
    for key, area in free.items():
        if area >= 0.25 * size * size:
            density[key] = used[key] / area
    values = sorted(density.values())
    if not values:
        sys.exit("no bins with rows")
    mean = total / sum(free.values())

    picture = Picture(layout, args.scale, 30, 300)
    picture.outline()
    for (column, row_bin), value in density.items():
        left = core_left + column * size
        bottom = core_bottom + row_bin * size
        box = (left, bottom, min(left + size, core_right), min(bottom + size, core_top))
        picture.rect(box, ramp(value))
    picture.srams("#ffffff")

    x = picture.width - 285
    top = picture.margin + 20
    picture.text(x, top, "Cell density", 18, bold=True)
    bar_top = top + 30
    bar_height = 420
    steps = 100
    for step in range(steps):
        value = 1 - (step + 0.5) / steps
        step_top = bar_top + step * bar_height / steps
        picture.box(x, step_top, x + 36, step_top + bar_height / steps + 0.6, ramp(value))
    picture.box(x, bar_top, x + 36, bar_top + bar_height, "none", "black")
    ticks = 5
    for tick in range(ticks + 1):
        share = tick / ticks
        tick_y = bar_top + bar_height * (1 - share)
        picture.items.append(f"stroke black stroke-width 1 line {x + 36},{tick_y:.1f} {x + 44},{tick_y:.1f} stroke none")
        picture.text(x + 50, tick_y + 5, f"{100 * share:.0f}%", 15)

    y = bar_top + bar_height + 40
    for line in [f"Bins of {size:.2f} x {size:.2f} um ({rows_per_bin} rows),", "cell area over the row area,",
                 "taps counted, fill left out."]:
        picture.text(x, y, line, 15)
        y += 21
    y += 14
    over = sum(1 for value in values if value > args.high)
    for label, value in [("mean of all rows", f"{100 * mean:.1f}%"),
                         ("median bin", f"{100 * values[len(values) // 2]:.1f}%"),
                         ("fullest bin", f"{100 * values[-1]:.1f}%"),
                         (f"bins over {100 * args.high:.0f}%", f"{over} of {len(values)}")]:
        picture.text(x, y, label, 15)
        picture.text(x + 250, y, value, 15, anchor="end")
        y += 21
    y += 14
    picture.text(x, y, "White: SRAMs and their halos.", 15)
    picture.caption(args.caption)
    picture.write(args.out)


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells by unit, or their density, in MVG.")
    parser.add_argument("kind", choices=["units", "density"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--caption", default="")
    parser.add_argument("--scale", type=float, default=7.0, help="pixels per micron")
    parser.add_argument("--bin", type=float, default=2.16, help="bin size in microns, rounded to whole rows")
    parser.add_argument("--high", type=float, default=0.8, help="density counted as high")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    layout = read_def(args.def_path, masters, with_nets=args.kind == "units")
    if args.kind == "units":
        draw_units(layout, args)
    else:
        draw_density(layout, args)


if __name__ == "__main__":
    main()
