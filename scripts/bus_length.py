#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bus_length.py : routed length of the top's lane bus nets
# ------------------------------------------------------------------------------
"""Routed wire length of every top net with a pin on a lane, from the DEF's
ROUTED statements (vias count nothing). Prints the longest nets and a summary
by lane."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    raise SystemExit("bus_length: " + message)


def routed_length(routing):
    total = 0
    for piece in re.split(r"\bNEW\b", routing):
        previous = None
        for point in re.finditer(r"(RECT\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?(?:\s+\S+)?\s*\)", piece):
            if point.group(1):
                continue
            x = previous[0] if point.group(2) == "*" else int(point.group(2))
            y = previous[1] if point.group(3) == "*" else int(point.group(3))
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lanes", default=r"u_lane\d")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    text = Path(args.def_path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        fail("no UNITS or NETS in %s" % args.def_path)
    units = int(units.group(1))

    lane = re.compile(args.lanes + "$")
    buses = []
    count = 0
    for statement in section.group(2).split(";"):
        head, _, routing = statement.partition("+ ROUTED")
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name:
            continue
        count += 1
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        lanes = sorted({inst for inst, _ in pins if lane.match(inst)})
        if lanes:
            buses.append((routed_length(routing) / units, name.group(1), lanes, len(pins)))
    if count != int(section.group(1)):
        fail("%s declares %s nets, %d read" % (args.def_path, section.group(1), count))
    if not buses:
        fail("no net with a pin on %s" % args.lanes)

    buses.sort(reverse=True)
    print("lane_bus_nets %d" % len(buses))
    print("lane_bus_longest_um %.1f" % buses[0][0])
    for length, name, lanes, pins in buses[:args.show]:
        print("  %8.1f um  %-40s %d pins, %s" % (length, name, pins, " ".join(lanes)))
    for each in sorted({inst for _, _, lanes, _ in buses for inst in lanes}):
        lengths = [length for length, _, lanes, _ in buses if each in lanes]
        print("lane_bus_%s nets %d longest %.1f um mean %.1f um" % (each, len(lengths), max(lengths),
                                                                  sum(lengths) / len(lengths)))


if __name__ == "__main__":
    sys.exit(main())
