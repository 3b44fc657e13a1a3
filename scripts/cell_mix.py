#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_mix.py : hold buffers, SLVT share, utilization and channels
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import check_floorplan as floorplan

HOLD_SHARE_MAX = 0.10
SLVT_SHARE_MAX = 0.28
LANE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.025
CHANNEL_MAX = 12.0
LANE_COPIES = 4

# Hold repair names each buffer or delay cell it adds hold<N>
HOLD_NAME = re.compile(r"(.*/)?hold\d+")


def tally(layout, macros):
    """Cells, area, SLVT cells and hold cells of one level's own logic."""
    figures = {"cells": 0, "area": 0.0, "slvt": 0, "hold": 0, "hold_area": 0.0, "macro_area": 0.0,
               "tap_area": 0.0}
    for name, component in layout["components"].items():
        master = macros[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            figures["macro_area"] += width * height
            continue
        if "WELLTAP" in master["class"]:
            figures["tap_area"] += width * height
        if floorplan.is_physical(master):
            continue
        figures["cells"] += 1
        figures["area"] += width * height
        if component["master"].endswith("_SL"):
            figures["slvt"] += 1
        if HOLD_NAME.fullmatch(name):
            figures["hold"] += 1
            figures["hold_area"] += width * height
    if figures["cells"] == 0:
        raise floorplan.ParseError(f"{layout['design']} has no standard cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Cell mix, lane utilization and channel widths.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lane-utilization-max", type=float,
                        help="percent that the lane's utilization must not pass, in place of the target's band")
    args = parser.parse_args()

    try:
        macros, _ = floorplan.read_lef(args.lef)
        lane = floorplan.read_def(args.lane_def, macros)
        top = floorplan.read_def(args.top_def, macros)
        copies = [name for name, component in top["components"].items() if component["master"] == lane["design"]]
        if len(copies) != LANE_COPIES:
            raise floorplan.ParseError(f"{args.top_def}: {len(copies)} copies of {lane['design']}")
        levels = {"lane": tally(lane, macros), "top": tally(top, macros)}
    except (OSError, floorplan.ParseError, ValueError, KeyError) as error:
        print(f"cell_mix: cannot read input: {error}")
        return 1

    # Flat counts every lane copy
    levels["flat"] = {key: levels["top"][key] + LANE_COPIES * levels["lane"][key] for key in levels["top"]}

    failures = []
    for level, figures in levels.items():
        hold_share = figures["hold_area"] / figures["area"]
        slvt_share = figures["slvt"] / figures["cells"]
        print(f"{level}_cells {figures['cells']}")
        print(f"{level}_hold_cells {figures['hold']}")
        print(f"{level}_hold_area_pct {100 * hold_share:.2f}")
        print(f"{level}_slvt_cells_pct {100 * slvt_share:.2f}")
        if hold_share >= HOLD_SHARE_MAX:
            failures.append(f"{level}: hold cells take {100 * hold_share:.2f}% of cell area")
        if slvt_share > SLVT_SHARE_MAX:
            failures.append(f"{level}: SLVT cells are {100 * slvt_share:.2f}% of cells")

    # Lane utilization, cells, taps and SRAMs over the core, as the plan sizes it
    core = floorplan.core_box(lane)
    row_height = lane["rows"][1][1] - lane["rows"][0][1] if len(lane["rows"]) > 1 else 0.0
    core_area = (core[2] - core[0]) * (core[3] - core[1] + row_height)
    lane_used = levels["lane"]["area"] + levels["lane"]["tap_area"] + levels["lane"]["macro_area"]
    utilization = lane_used / core_area
    print(f"lane_utilization_pct {100 * utilization:.2f}")
    if args.lane_utilization_max is not None:
        if 100 * utilization > args.lane_utilization_max:
            failures.append(f"lane utilization {100 * utilization:.2f}%, at most {args.lane_utilization_max:.1f}%")
    elif abs(utilization - LANE_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"lane utilization {100 * utilization:.2f}%, target {100 * LANE_UTILIZATION:.0f}%")

    # Channels between the lanes of each side and the south spine below them
    west, inner_west, inner_east, east = sorted((top["components"][name]["box"] for name in copies),
                                                key=lambda box: box[0])
    channels = {
        "west_channel_um": inner_west[0] - west[2],
        "east_channel_um": east[0] - inner_east[2],
        "south_spine_um": min(west[1], inner_west[1], inner_east[1], east[1]) - top["die"][1],
    }
    for name, width in channels.items():
        print(f"{name} {width:.2f}")
        if not 0 <= width <= CHANNEL_MAX:
            failures.append(f"{name[:-3].replace('_', ' ')} is {width:.2f} um wide")

    for failure in failures:
        print(f"cell_mix: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
