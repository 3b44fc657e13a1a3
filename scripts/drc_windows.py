#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_windows.py : windows of the die that DRC draws have checked
# ------------------------------------------------------------------------------
"""Each draw of the sign-off DRC item leaves one GDS clip per window in its
folder. A clip keeps every shape that crosses its window, so the window is
the box that all of its layers' extents share. Windows are 10 um at most,
the die split evenly into columns and rows."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db


def die_size(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return (x1 - x0) / units, (y1 - y0) / units


def placements(def_path):
    """Placed cells of a DEF, by name: (x, y) in um of the origin."""
    text = Path(def_path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("drc_windows: no COMPONENTS in %s" % def_path)
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(2)):
        found[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if len(found) != int(section.group(1)):
        raise SystemExit("drc_windows: %s declares %s components, %d placed ones read"
                         % (def_path, section.group(1), len(found)))
    return found


def window_of(clip, columns, rows, width, height):
    """Centre of the window. The grid's M5 straps run the die's height and its
    M6 straps its width, so their clips give the window's columns and rows.
    Without them, the median centre of the layers whose extent is about one
    window wide (or high) stands in."""
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    step_x = width / columns
    step_y = height / rows
    centres_x = []
    centres_y = []
    straps = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        info = layout.get_info(index)
        straps[(info.layer, info.datatype)] = extent
        if 0.8 * step_x <= extent.width() <= step_x + 4.0:
            centres_x.append(extent.center().x)
        if 0.8 * step_y <= extent.height() <= step_y + 4.0:
            centres_y.append(extent.center().y)
    if (50, 0) in straps and straps[(50, 0)].width() <= step_x + 4.0:
        centres_x = [straps[(50, 0)].center().x]
    if (60, 0) in straps and straps[(60, 0)].height() <= step_y + 4.0:
        centres_y = [straps[(60, 0)].center().y]
    if not centres_x or not centres_y:
        raise SystemExit("drc_windows: no window in %s" % clip)
    centre_x = sorted(centres_x)[len(centres_x) // 2]
    centre_y = sorted(centres_y)[len(centres_y) // 2]
    column = int(centre_x // step_x)
    row = int(centre_y // step_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise SystemExit("drc_windows: %s lies outside the die" % clip)
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF, for its die")
    parser.add_argument("--level", required=True)
    parser.add_argument("--json", help="windows of every draw, written here")
    parser.add_argument("--changed-since", metavar="DEF",
                        help="also count the windows that hold a cell added or moved since this earlier DEF")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs, as SEED=FOLDER")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns = math.ceil(width / 10.0)
    rows = math.ceil(height / 10.0)
    total = columns * rows
    checked = set()
    record = {}
    for draw in args.draws:
        seed, folder = draw.split("=", 1)
        clips = sorted(Path(folder).glob("window*.gds"))
        if not clips:
            raise SystemExit("drc_windows: no window clips in %s" % folder)
        windows = {window_of(clip, columns, rows, width, height) for clip in clips}
        if len(windows) != len(clips):
            raise SystemExit("drc_windows: %s has %d clips for %d windows" % (folder, len(clips), len(windows)))
        new = windows - checked
        checked |= windows
        record[seed] = sorted(windows)
        print("%-5s seed %-6s windows %4d  new %4d  checked %4d of %d" % (args.level, seed, len(windows), len(new), len(checked), total))
    print("%s: %d of %d windows checked, %d unchecked" % (args.level, len(checked), total, total - len(checked)))
    changed = set()
    if args.changed_since:
        before = placements(args.changed_since)
        after = placements(args.def_path)
        moved = [name for name, place in after.items() if before.get(name) != place]
        if not moved:
            raise SystemExit("drc_windows: no cell of %s is new or moved since %s" % (args.def_path, args.changed_since))
        for name in moved:
            _, x, y = after[name]
            changed.add((min(columns - 1, int(x // (width / columns))), min(rows - 1, int(y // (height / rows)))))
        print("%s: %d cells added or moved since %s, in %d windows, %d of them checked"
              % (args.level, len(moved), args.changed_since, len(changed), len(changed & checked)))
    if args.json:
        Path(args.json).write_text(json.dumps({"level": args.level, "columns": columns, "rows": rows,
                                               "draws": record, "checked": sorted(checked),
                                               "changed": sorted(changed)}, indent=1))


if __name__ == "__main__":
    main()
