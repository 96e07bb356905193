#!/usr/bin/env python3
"""Hold the power reports at TT and the final DEF to the release's power and cell targets."""
import argparse
import os
import re
import sys
import tomllib

SECTIONS = ["ACTIVITY", "POWER", "SUMMARY", "THRESHOLD FLAVOURS", "END", "CLOCK EDGES"]
SUMMARY_COLUMNS = ["count", "internal", "switching", "dynamic", "leakage", "total"]


class Unreadable(Exception):
    pass


# REPORTS
class Report:
    def __init__(self, folder, activity):
        self.path = os.path.join(folder, f"power_typ_{activity}.txt")
        try:
            with open(self.path) as stream:
                self.lines = [line.rstrip("\n") for line in stream]
        except OSError as error:
            raise Unreadable(f"no report: {error.strerror} ({self.path})")
        title = f"Power of tcd, corner typ, {activity} activity"
        if not self.lines or self.lines[0] != title:
            raise Unreadable(f"{self.path} does not begin with '{title}'")
        for section in SECTIONS:
            if section not in self.lines:
                raise Unreadable(f"{self.path} has no {section} section")

    def section(self, name):
        start = self.lines.index(name) + 1
        following = [index for index, line in enumerate(self.lines) if line in SECTIONS and index >= start]
        return self.lines[start:min(following, default=len(self.lines))]

    def fail(self, message):
        raise Unreadable(f"{self.path}: {message}")

    def summary(self, part):
        lines = self.section("SUMMARY")
        if not lines or lines[0].split() != ["part"] + SUMMARY_COLUMNS:
            self.fail("the SUMMARY header is not 'part " + " ".join(SUMMARY_COLUMNS) + "'")
        for line in lines[1:]:
            if line.startswith(part + " "):
                values = line[len(part):].split()
                try:
                    row = dict(zip(SUMMARY_COLUMNS, map(float, values), strict=True))
                except ValueError:
                    self.fail(f"unread SUMMARY row '{line}'")
                # The report rounds to 1 uW.
                if abs(row["internal"] + row["switching"] - row["dynamic"]) > 0.0021:
                    self.fail(f"internal and switching do not add up to dynamic in '{line}'")
                return row
        self.fail(f"no '{part}' row in SUMMARY")

    def clock_edges(self):
        lines = self.section("CLOCK EDGES")
        window = next((re.fullmatch(r"window\s+\d+ to \d+ ps, (\d+) rising edges of clk_core", line)
                       for line in lines if line.startswith("window")), None)
        if not window:
            self.fail("no window line in CLOCK EDGES")
        pins = next((re.fullmatch(r"SRAM pins\s+(\d+) \S+, rclk and wclk each", line)
                     for line in lines if line.startswith("SRAM pins")), None)
        if not pins:
            self.fail("no SRAM pins line in CLOCK EDGES")
        srams = self.table(lines, "instance", "all SRAMs", ["rclk", "no read", "wclk", "no write"])
        groups = self.table(lines, "group", "all gates", ["gates", "total", "min", "max"])
        if len(srams) != int(pins.group(1)):
            self.fail(f"{len(srams)} rows in the SRAM table, {pins.group(1)} SRAMs stated")
        return int(window.group(1)), srams, groups

    def table(self, lines, first, last, columns):
        heading = [index for index, line in enumerate(lines) if line.split()[:1] == [first]]
        if len(heading) != 1:
            self.fail(f"{len(heading)} tables headed '{first}' in CLOCK EDGES")
        rows = {}
        for line in lines[heading[0] + 1:]:
            values = line.split()
            if len(values) != len(columns) + (2 if line.startswith(last) else 1):
                self.fail(f"unread row '{line}' in the table headed '{first}'")
            try:
                numbers = dict(zip(columns, map(int, values[-len(columns):])))
            except ValueError:
                self.fail(f"unread row '{line}' in the table headed '{first}'")
            if line.startswith(last):
                if any(sum(row[column] for row in rows.values()) != numbers[column]
                       for column in ("rclk", "wclk", "total") if column in columns):
                    self.fail(f"the rows do not add up to '{line}'")
                return rows
            rows[values[0]] = numbers
        self.fail(f"the table headed '{first}' has no '{last}' row")


# LAYOUT
def placed_cells(path, physical, macro):
    """Count the DEF's components less taps, fillers, decaps and SRAMs."""
    declared, entries, cells = None, 0, 0
    try:
        with open(path) as stream:
            for line in stream:
                if declared is None:
                    found = re.match(r"COMPONENTS (\d+) ;", line)
                    declared = int(found.group(1)) if found else None
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if not found:
                    continue
                entries += 1
                master = found.group(2)
                if re.match(physical, master) or master == macro:
                    continue
                if not re.search(r"_ASAP7_75t_(L|R|SL)$", master):
                    raise Unreadable(f"{path}: component {found.group(1)} of {master} is neither a "
                                     "standard cell nor the SRAM")
                cells += 1
    except OSError as error:
        raise Unreadable(f"no DEF: {error.strerror} ({path})")
    if declared is None or entries != declared:
        raise Unreadable(f"{path}: {entries} components read, {declared} declared")
    return cells


# TARGETS
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the power reports")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--targets", required=True, help="table of the targets")
    arguments = parser.parse_args()
    with open(arguments.targets, "rb") as stream:
        targets = tomllib.load(stream)

    results = []

    def hold(name, measure):
        try:
            ok, figure = measure()
        except Unreadable as error:
            ok, figure = False, f"cannot be measured: {error}"
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<46} {figure}")

    reports = {}

    def report(activity):
        if activity not in reports:
            try:
                reports[activity] = Report(arguments.reports, activity)
            except Unreadable as error:
                reports[activity] = error
        if isinstance(reports[activity], Unreadable):
            raise reports[activity]
        return reports[activity]

    def dynamic(activity):
        return report(activity).summary("standard cells")["dynamic"]

    # Workload
    workload = targets["workload"]
    limit = workload["dynamic_mw"]

    def workload_power():
        figure = dynamic(workload["activity"])
        return figure <= limit, f"{figure:.3f} mW, limit {limit:.2f} mW"
    hold("workload: standard cells' dynamic power", workload_power)

    # Both ports idle
    idle = targets["idle"]
    for activity in idle["activities"]:
        def idle_power():
            figure, reference = dynamic(activity), dynamic(workload["activity"])
            share = figure / reference
            limit = idle["dynamic_share"]
            return (share <= limit,
                    f"{figure:.3f} mW, {100 * share:.1f}% of {reference:.3f} mW, limit {100 * limit:.0f}%")

        def idle_edges():
            window, srams, _ = report(activity).clock_edges()
            edges = sum(row["rclk"] + row["wclk"] for row in srams.values())
            limit = idle["sram_edges"]
            return (window > 0 and edges <= limit,
                    f"{edges} edges at {len(srams)} SRAMs in {window} clk_core cycles, limit {limit}")
        hold(f"{activity}: standard cells' dynamic power", idle_power)
        hold(f"{activity}: SRAM clock edges", idle_edges)

    # One port idle
    one_idle = targets["one_idle"]

    def one_idle_groups():
        window, _, groups = report(one_idle["activity"]).clock_edges()
        chosen = {name: row for name, row in groups.items() if re.match(one_idle["groups"], name)}
        edges = sum(row["total"] for row in chosen.values())
        gates = sum(row["gates"] for row in chosen.values())
        return (window > 0 and gates > 0 and edges <= one_idle["edges"],
                f"{edges} edges at {gates} gates in {len(chosen)} groups, limit {one_idle['edges']}")

    def one_idle_srams():
        window, srams, _ = report(one_idle["activity"]).clock_edges()
        chosen = {name: row for name, row in srams.items() if re.match(one_idle["srams"], name)}
        edges = sum(row["rclk"] + row["wclk"] for row in chosen.values())
        expected, limit = one_idle["sram_count"], one_idle["edges"]
        return (window > 0 and len(chosen) == expected and edges <= limit,
                f"{edges} edges at {len(chosen)} SRAMs ({expected} expected), limit {limit}")
    hold(f"{one_idle['activity']}: port B's gated groups", one_idle_groups)
    hold(f"{one_idle['activity']}: port B's SRAM clock pins", one_idle_srams)

    # Placed cells
    cells = targets["placed_cells"]

    counted = []

    def placed():
        counted.append(placed_cells(arguments.def_file, cells["physical"], cells["macro"]))
        return counted[0] <= cells["limit"], f"{counted[0]} in the final DEF, limit {cells['limit']}"

    def same_layout():
        count = counted[0] if counted else placed_cells(arguments.def_file, cells["physical"], cells["macro"])
        reported = int(report(workload["activity"]).summary("standard cells")["count"])
        return count == reported, f"{reported} standard cells in the workload report, {count} placed"
    hold("placed cells", placed)
    hold("reports of this layout", same_layout)

    missed = results.count(False)
    print(f"{len(results) - missed} of {len(results)} targets met")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
