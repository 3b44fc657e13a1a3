#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py : PNG picture of a DEF layout
# ------------------------------------------------------------------------------
"""Draw a DEF with its LEFs into a PNG through OpenROAD's viewer.

With --markers, the boxes of a report in the router's marker format (such as a
global route's congestion report) are drawn over the layout in white.
"""

import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

MARKER_COLOUR = (255, 255, 255)
MARKER_ALPHA = 0.85


def die_area(def_file):
    with open(def_file) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (units and die):
        raise ValueError(f"{def_file}: no UNITS or DIEAREA")
    return tuple(int(v) / int(units.group(1)) for v in die.groups())


def read_markers(path):
    boxes = []
    with open(path) as handle:
        for match in re.finditer(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", handle.read()):
            boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = re.match(rb"P6\s+(\d+)\s+(\d+)\s+(\d+)\s", data)
    if not fields:
        raise ValueError(f"{path}: not a binary PPM")
    width, height = int(fields.group(1)), int(fields.group(2))
    return width, height, bytearray(data[fields.end():fields.end() + 3 * width * height])


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def draw_markers(width, height, pixels, die, boxes):
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    for x0, y0, x1, y1 in boxes:
        left = max(0, int((x0 - die[0]) * scale_x))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale_x)))
        top = max(0, int((die[3] - y1) * scale_y))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale_y)))
        for y in range(top, bottom):
            for x in range(left, right):
                index = 3 * (y * width + x)
                for channel in range(3):
                    old = pixels[index + channel]
                    pixels[index + channel] = int(old + MARKER_ALPHA * (MARKER_COLOUR[channel] - old))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--hide", action="append", default=[],
                        help="display option to turn off, such as 'Nets/Power'")
    parser.add_argument("--markers",
                        help="report of boxes in the router's marker format, such as a congestion report")
    args = parser.parse_args()

    die = die_area(args.def_file) if args.markers else None
    boxes = read_markers(args.markers) if args.markers else []
    image = args.out
    if args.markers:
        image = args.out + ".ppm"

    lines = [f"read_lef {{{path}}}" for path in args.lef]
    lines.append(f"read_def {{{args.def_file}}}")
    for option in args.hide:
        lines.append(f"gui::set_display_controls {{{option}}} visible false")
    area = f"-area {{{' '.join(str(v) for v in die)}}} " if die else ""
    lines.append(f"save_image {area}-width {args.width} {{{image}}}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(image):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.stderr.write(f"no picture written to {args.out}\n")
        return 1

    if args.markers:
        width, height, pixels = read_ppm(image)
        draw_markers(width, height, pixels, die, boxes)
        write_png(args.out, width, height, pixels)
        os.unlink(image)
        print(f"wrote {args.out}: {len(boxes)} markers")
    else:
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
