#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_classes.py : top DRC windows by what they hold
# ------------------------------------------------------------------------------
"""Every window of the top's DRC grid takes the first class that fits it, in
the order of CLASSES. A window inside a lane holds only the lane's layout and
the top's supply mesh unless top signal wires cross it. The regions come
from the routed DEF alone, so a channel is taken as wide as the narrowest gap
between two lanes."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

CLASSES = ("lane only", "over a lane", "lane edge", "channel or margin", "spine", "centre")
FEATURES = {
    "ordering check": lambda name, master: name.startswith("u_order."),
    "spare cells": lambda name, master: name.startswith("spare_"),
}
SRAM_CLOCK_PINS = ("clk", "rclk", "wclk")
SWAPPED = ("E", "W", "FE", "FW")


def fail(message):
    raise SystemExit("drc_classes: " + message)


def read_lefs(paths):
    """Macro name: (class, width, height) in um."""
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                macros[match.group(1)] = (kind.group(1) if kind else "CORE", float(size.group(1)), float(size.group(2)))
    if not macros:
        fail("no macro with a SIZE in %s" % " ".join(paths))
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in match.groups())

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS in %s" % path)
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section.group(2)):
        cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                           int(match.group(4)) / units, match.group(5))
    if len(cells) != int(section.group(1)):
        fail("%s declares %s components, %d placed ones read" % (path, section.group(1), len(cells)))

    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail("no NETS in %s" % path)
    nets = []
    boxes = []
    for statement in section.group(2).split(";"):
        head, _, routing = statement.partition("+ ROUTED")
        if not head.strip():
            continue
        nets.append([(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
        for piece in re.split(r"\bNEW\b", routing):
            previous = None
            for point in re.finditer(r"(VIRTUAL\s+|RECT\s+)?\(\s*(\S+)\s+(\S+)(?:\s+(\S+)\s+(\S+))?\s*\)", piece):
                if point.group(1) and point.group(1).startswith("RECT"):
                    if previous:
                        x0, y0, x1, y1 = (int(value) for value in point.group(2, 3, 4, 5))
                        boxes.append((previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1))
                    continue
                x = previous[0] if point.group(2) == "*" else int(point.group(2))
                y = previous[1] if point.group(3) == "*" else int(point.group(3))
                if previous and not point.group(1):
                    boxes.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
                elif not point.group(1):
                    boxes.append((x, y, x, y))
                previous = (x, y)
    if len(nets) != int(section.group(1)):
        fail("%s declares %s nets, %d read" % (path, section.group(1), len(nets)))
    wires = np.array(boxes, dtype=float).reshape(-1, 4) / units
    return die, cells, nets, wires


def outline(cell, macros):
    master, x, y, orientation = cell
    if master not in macros:
        return (x, y, x, y)
    _, width, height = macros[master]
    if orientation in SWAPPED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def regions(die, lanes):
    """Boxes of the lanes, channels and margins, spine and centre, which must tile the die."""
    lanes = sorted(lanes, key=lambda box: box[0])
    gaps = [(lanes[at][2], lanes[at + 1][0]) for at in range(len(lanes) - 1)]
    if len(lanes) < 3 or any(east < west for west, east in gaps):
        fail("%d lanes, or lanes that overlap: the floorplan is not one of lanes around a centre" % len(lanes))
    widest = max(range(len(gaps)), key=lambda at: gaps[at][1] - gaps[at][0])
    channel = min(east - west for at, (west, east) in enumerate(gaps) if at != widest)
    centre_x0, centre_x1 = gaps[widest][0] + channel, gaps[widest][1] - channel
    spine_top = min(box[1] for box in lanes)
    found = {"lane": list(lanes), "channel or margin": [], "spine": [], "centre": [(centre_x0, die[1], centre_x1, die[3])]}
    edges = [die[0]] + [value for box in lanes for value in (box[0], box[2])] + [die[2]]
    edges[2 * widest + 3:2 * widest + 3] = [centre_x0, centre_x1]
    for west, east in zip(edges[0::2], edges[1::2]):
        if east > west:
            found["channel or margin"].append((west, spine_top, east, die[3]))
    for box in lanes:
        if box[3] < die[3]:
            found["channel or margin"].append((box[0], box[3], box[2], die[3]))
    found["spine"] = [(die[0], die[1], centre_x0, spine_top), (centre_x1, die[1], die[2], spine_top)]
    area = sum(overlap(box, die) for boxes in found.values() for box in boxes)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if abs(area - die_area) > 1e-6 * die_area:
        fail("lanes, channels, spine and centre cover %.1f um2 of the die's %.1f um2" % (area, die_area))
    return found


def window_marks(boxes, die, columns, rows):
    """Windows that any of the boxes touches, as a columns x rows array of counts."""
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / rows
    marks = np.zeros((columns + 1, rows + 1), dtype=np.int64)
    if len(boxes):
        boxes = np.asarray(boxes, dtype=float)
        c0 = np.clip(((boxes[:, 0] - die[0]) // step_x).astype(int), 0, columns - 1)
        r0 = np.clip(((boxes[:, 1] - die[1]) // step_y).astype(int), 0, rows - 1)
        c1 = np.clip(((boxes[:, 2] - die[0]) // step_x).astype(int), 0, columns - 1) + 1
        r1 = np.clip(((boxes[:, 3] - die[1]) // step_y).astype(int), 0, rows - 1) + 1
        np.add.at(marks, (c0, r0), 1)
        np.add.at(marks, (c1, r0), -1)
        np.add.at(marks, (c0, r1), -1)
        np.add.at(marks, (c1, r1), 1)
    return marks.cumsum(0).cumsum(1)[:columns, :rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the lane's and the cells' sizes")
    parser.add_argument("--lane", default="nce_lane", help="the lane's master")
    parser.add_argument("--windows", required=True, help="checked windows, as drc_windows.py writes them")
    parser.add_argument("--json", help="class and contents of every window, written here")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    if args.lane not in macros:
        fail("no LEF gives the size of %s" % args.lane)
    die, cells, nets, wires = read_def(args.def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / 10.0), math.ceil(height / 10.0)
    step_x, step_y = width / columns, height / rows

    listed = json.loads(Path(args.windows).read_text())
    if (listed.get("columns"), listed.get("rows")) != (columns, rows):
        fail("%s is a grid of %s x %s windows, the die's is %d x %d"
             % (args.windows, listed.get("columns"), listed.get("rows"), columns, rows))
    draws = {seed: {tuple(window) for window in windows} for seed, windows in listed.get("draws", {}).items()}
    checked = {tuple(window) for window in listed["checked"]}
    for column, row in checked.union(*draws.values()):
        if not (0 <= column < columns and 0 <= row < rows):
            fail("window (%d, %d) of %s lies outside the die's %d x %d windows" % (column, row, args.windows, columns, rows))

    lanes = [outline(cell, macros) for cell in cells.values() if cell[0] == args.lane]
    areas = regions(die, lanes)
    top_wires = window_marks(wires, die, columns, rows)

    # Macro clock gates: ICG cells on a net with an SRAM clock pin
    srams = {name for name, cell in cells.items() if macros.get(cell[0], ("",))[0] == "BLOCK" and cell[0] != args.lane}
    gates = set()
    for pins in nets:
        if any(inst in srams and pin in SRAM_CLOCK_PINS for inst, pin in pins):
            gates |= {inst for inst, _ in pins if inst in cells and cells[inst][0].startswith("ICG")}
    gates |= {name for name, cell in cells.items() if fnmatch.fnmatch(name, "*u_clock_gate*")}
    features = {label: [outline(cell, macros) for name, cell in cells.items() if test(name, cell[0])]
                for label, test in FEATURES.items()}
    features["macro clock gates"] = [outline(cells[name], macros) for name in sorted(gates)]
    feature_marks = {label: window_marks(boxes, die, columns, rows) for label, boxes in features.items()}

    windows = {}
    for column in range(columns):
        for row in range(rows):
            box = (die[0] + column * step_x, die[1] + row * step_y, die[0] + (column + 1) * step_x, die[1] + (row + 1) * step_y)
            area = (box[2] - box[0]) * (box[3] - box[1])
            holds = [name for name, boxes in areas.items() if any(overlap(box, each) > 1e-9 * area for each in boxes)]
            in_lanes = sum(overlap(box, lane) for lane in areas["lane"])
            if top_wires[column, row]:
                holds.append("top signal wires")
            holds += [label for label, marks in feature_marks.items() if marks[column, row]]
            if in_lanes > (1 - 1e-9) * area:
                kind = "over a lane" if top_wires[column, row] else "lane only"
            elif "lane" in holds:
                kind = "lane edge"
            else:
                kind = next(name for name in ("channel or margin", "spine", "centre") if name in holds)
            windows[column, row] = (kind, holds)

    print("%d x %d windows of %.3f x %.3f um; %d lanes, centre %.2f to %.2f um, spine to %.2f um"
          % (columns, rows, step_x, step_y, len(lanes), areas["centre"][0][0], areas["centre"][0][2],
             areas["spine"][0][3]))
    print("%-20s %6s %8s %10s" % ("class", "total", "checked", "unchecked"))
    for kind in CLASSES:
        total = [window for window, (each, _) in windows.items() if each == kind]
        print("%-20s %6d %8d %10d" % (kind, len(total), len(checked.intersection(total)), len(set(total) - checked)))
    print("%-20s %6d %8d %10d" % ("all", len(windows), len(checked), len(windows) - len(checked)))
    print()
    print("%-20s %6s %8s %10s" % ("holds", "total", "checked", "unchecked"))
    for label in ("lane", "channel or margin", "spine", "centre", "top signal wires", *feature_marks):
        total = {window for window, (_, holds) in windows.items() if label in holds}
        print("%-20s %6d %8d %10d" % (label, len(total), len(total & checked), len(total - checked)))
    if draws:
        print()
        print("%-9s %7s  %s" % ("draw", "windows", "by class"))
        for seed, found in draws.items():
            parts = ["%s %d" % (kind, sum(1 for window in found if windows[window][0] == kind)) for kind in CLASSES]
            print("seed %-4s %7d  %s" % (seed, len(found), ", ".join(parts)))
    if args.json:
        Path(args.json).write_text(json.dumps({
            "columns": columns, "rows": rows,
            "windows": [{"window": list(window), "class": kind, "holds": holds, "checked": window in checked}
                        for window, (kind, holds) in sorted(windows.items())]}, indent=1))


if __name__ == "__main__":
    sys.exit(main())
