#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_picture.py : macros, cell density and pins of a DEF
# ------------------------------------------------------------------------------
"""Draw the floorplan of a placed DEF as a PNG with its own legend."""

import argparse
import math
import re
import struct
import sys
import zlib

# ------------------------------------------------------------------------------
# Colours and names
# ------------------------------------------------------------------------------

BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
CELL_INK = (90, 90, 90)
CLOCK_COLOUR = (235, 120, 0)
HOLD_COLOUR = (215, 0, 95)
NEW_COLOUR = (0, 185, 200)

MACRO_STYLES = {
    "nce_lane":           ((95, 135, 190), "lane"),
    "fakeram7_64x256":    ((70, 160, 95), "SRAM"),
    "fakeregfile_128x64": ((215, 165, 40), "descriptor RF"),
    "fakeregfile_64x64":  ((150, 90, 175), "completion RF"),
}
SPARE_MACRO_COLOURS = [(120, 175, 175), (190, 110, 90), (140, 140, 60)]

PIN_COLOURS = {
    "M2": (0, 150, 150), "M3": (130, 70, 0), "M4": (0, 160, 210), "M5": (210, 30, 30),
    "M6": (110, 150, 0), "M7": (30, 30, 170), "M8": (170, 0, 170), "M9": (90, 90, 90),
}

CLOCK_NAME = re.compile(r"(^|[./])(clkbuf|sram_clock_buffer)\w*$")
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")

MARGIN = 16
TICK = 7
PIN_EDGE_LIMIT = 1.0

# Density is averaged over a square about 2 um wide, because a pixel is no
# wider than a cell and per-pixel shading comes out as speckle.
DENSITY_RADIUS = 1.0
MARK_SIZE = 0.4

# ------------------------------------------------------------------------------
# Font
# ------------------------------------------------------------------------------

# 5 x 9 cells, capitals on rows 0 to 6 and descenders on rows 7 and 8
GLYPHS = {
    "A": ".###./#...#/#...#/#####/#...#/#...#/#...#",
    "B": "####./#...#/#...#/####./#...#/#...#/####.",
    "C": ".###./#...#/#..../#..../#..../#...#/.###.",
    "D": "####./#...#/#...#/#...#/#...#/#...#/####.",
    "E": "#####/#..../#..../####./#..../#..../#####",
    "F": "#####/#..../#..../####./#..../#..../#....",
    "G": ".###./#...#/#..../#.###/#...#/#...#/.####",
    "H": "#...#/#...#/#...#/#####/#...#/#...#/#...#",
    "I": ".###./..#../..#../..#../..#../..#../.###.",
    "J": "..###/...#./...#./...#./...#./#..#./.##..",
    "K": "#...#/#..#./#.#../##.../#.#../#..#./#...#",
    "L": "#..../#..../#..../#..../#..../#..../#####",
    "M": "#...#/##.##/#.#.#/#.#.#/#...#/#...#/#...#",
    "N": "#...#/#...#/##..#/#.#.#/#..##/#...#/#...#",
    "O": ".###./#...#/#...#/#...#/#...#/#...#/.###.",
    "P": "####./#...#/#...#/####./#..../#..../#....",
    "Q": ".###./#...#/#...#/#...#/#.#.#/#..#./.##.#",
    "R": "####./#...#/#...#/####./#.#../#..#./#...#",
    "S": ".####/#..../#..../.###./....#/....#/####.",
    "T": "#####/..#../..#../..#../..#../..#../..#..",
    "U": "#...#/#...#/#...#/#...#/#...#/#...#/.###.",
    "V": "#...#/#...#/#...#/#...#/#...#/.#.#./..#..",
    "W": "#...#/#...#/#...#/#.#.#/#.#.#/#.#.#/.#.#.",
    "X": "#...#/#...#/.#.#./..#../.#.#./#...#/#...#",
    "Y": "#...#/#...#/.#.#./..#../..#../..#../..#..",
    "Z": "#####/....#/...#./..#../.#.../#..../#####",
    "a": "...../...../.###./....#/.####/#...#/.####",
    "b": "#..../#..../#.##./##..#/#...#/#...#/####.",
    "c": "...../...../.###./#..../#..../#...#/.###.",
    "d": "....#/....#/.##.#/#..##/#...#/#...#/.####",
    "e": "...../...../.###./#...#/#####/#..../.###.",
    "f": "..##./.#..#/.#.../###../.#.../.#.../.#...",
    "g": "...../...../.####/#...#/#...#/#...#/.####/....#/.###.",
    "h": "#..../#..../#.##./##..#/#...#/#...#/#...#",
    "i": "..#../...../.##../..#../..#../..#../.###.",
    "j": "...#./...../..##./...#./...#./...#./...#./#..#./.##..",
    "k": "#..../#..../#..#./#.#../##.../#.#../#..#.",
    "l": ".##../..#../..#../..#../..#../..#../.###.",
    "m": "...../...../##.#./#.#.#/#.#.#/#.#.#/#.#.#",
    "n": "...../...../#.##./##..#/#...#/#...#/#...#",
    "o": "...../...../.###./#...#/#...#/#...#/.###.",
    "p": "...../...../####./#...#/#...#/#...#/####./#..../#....",
    "q": "...../...../.####/#...#/#...#/#...#/.####/....#/....#",
    "r": "...../...../#.##./##..#/#..../#..../#....",
    "s": "...../...../.###./#..../.###./....#/####.",
    "t": ".#.../.#.../###../.#.../.#.../.#..#/..##.",
    "u": "...../...../#...#/#...#/#...#/#..##/.##.#",
    "v": "...../...../#...#/#...#/#...#/.#.#./..#..",
    "w": "...../...../#...#/#...#/#.#.#/#.#.#/.#.#.",
    "x": "...../...../#...#/.#.#./..#../.#.#./#...#",
    "y": "...../...../#...#/#...#/#...#/#...#/.####/....#/.###.",
    "z": "...../...../#####/...#./..#../.#.../#####",
    "0": ".###./#...#/#..##/#.#.#/##..#/#...#/.###.",
    "1": "..#../.##../..#../..#../..#../..#../.###.",
    "2": ".###./#...#/....#/...#./..#../.#.../#####",
    "3": "#####/...#./..#../...#./....#/#...#/.###.",
    "4": "...#./..##./.#.#./#..#./#####/...#./...#.",
    "5": "#####/#..../####./....#/....#/#...#/.###.",
    "6": "..##./.#.../#..../####./#...#/#...#/.###.",
    "7": "#####/....#/...#./..#../.#.../.#.../.#...",
    "8": ".###./#...#/#...#/.###./#...#/#...#/.###.",
    "9": ".###./#...#/#...#/.####/....#/...#./.##..",
    " ": ".....",
    "_": "...../...../...../...../...../...../...../#####",
    "-": "...../...../...../.###./...../...../.....",
    "(": "...#./..#../.#.../.#.../.#.../..#../...#.",
    ")": ".#.../..#../...#./...#./...#./..#../.#...",
    "%": "##.../##..#/...#./..#../.#.../#..##/...##",
    ".": "...../...../...../...../...../.##../.##..",
    ",": "...../...../...../...../...../.##../.##../..#../.#...",
    "/": "...../....#/...#./..#../.#.../#..../.....",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            name = None
            depth = 0
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                    depth = 0
                elif name is None:
                    continue
                elif words[0] in ("PIN", "OBS") or (words[0] == "PORT" and depth > 0):
                    depth += 1
                elif words[0] == "END":
                    if len(words) > 1 and words[1] == name and depth == 0:
                        name = None
                    elif depth > 0:
                        depth -= 1
                elif depth == 0 and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise InputError(f"{path}: unreadable SIZE of {name}: {line.strip()}")
                    masters[name]["size"] = (float(match.group(1)), float(match.group(2)))
                elif depth == 0 and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
    return masters


def statements(handle):
    """DEF statements of one section, each joined across lines up to its ';'."""
    text = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text.strip():
                raise InputError(f"statement without ';' before {stripped}")
            return
        text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip()
            text = ""
    raise InputError("DEF ends inside a section")


def read_def(path):
    layout = {"units": None, "die": None, "components": [], "pins": []}
    declared = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line.strip())
                if not match:
                    raise InputError(f"{path}: unreadable UNITS: {line.strip()}")
                layout["units"] = int(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise InputError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                layout["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[0] == "COMPONENTS":
                declared["components"] = section_count(path, words)
                for statement in statements(handle):
                    layout["components"].append(parse_component(path, statement))
            elif words[0] == "PINS":
                declared["pins"] = section_count(path, words)
                for statement in statements(handle):
                    layout["pins"].append(parse_pin(path, statement))
            if "components" in declared and "pins" in declared:
                break

    if layout["units"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    for section in ("components", "pins"):
        if section not in declared:
            raise InputError(f"{path}: no {section.upper()} section")
        if declared[section] != len(layout[section]):
            raise InputError(f"{path}: {section.upper()} declares {declared[section]} "
                             f"but holds {len(layout[section])}")
    return layout


def section_count(path, words):
    if len(words) < 2 or not words[1].isdigit():
        raise InputError(f"{path}: {words[0]} without a count")
    return int(words[1])


def parse_component(path, statement):
    match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
    if not match:
        raise InputError(f"{path}: unreadable component: {statement[:120]}")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if not place:
        raise InputError(f"{path}: component {match.group(1)} is not placed")
    return {"name": match.group(1), "master": match.group(2),
            "x": int(place.group(2)), "y": int(place.group(3)), "orient": place.group(4)}


def parse_pin(path, statement):
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        raise InputError(f"{path}: unreadable pin: {statement[:120]}")
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    ports = []
    for port in re.split(r"\+\s+PORT\b", statement):
        layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if layer and place:
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            dx, dy = orient_point((x0 + x1) / 2, (y0 + y1) / 2, place.group(4))
            ports.append({"layer": layer.group(1),
                          "x": int(place.group(2)) + dx, "y": int(place.group(3)) + dy})
    return {"name": match.group(1), "use": use.group(1) if use else "SIGNAL", "ports": ports}


def orient_point(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}
    if orient not in turns:
        raise InputError(f"unknown orientation {orient}")
    return turns[orient]


# ------------------------------------------------------------------------------
# Sorting
# ------------------------------------------------------------------------------

def sort_components(layout, masters):
    kinds = {"macros": [], "cells": [], "clock": [], "hold": [], "filler": [], "decap": [], "tap": []}
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"component {component['name']}: master {component['master']} "
                             f"is in none of the LEFs")
        if master["size"] is None:
            raise InputError(f"component {component['name']}: master {component['master']} "
                             f"has no LEF SIZE")
        if master["class"] is None:
            raise InputError(f"component {component['name']}: master {component['master']} "
                             f"has no LEF CLASS")
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        units = layout["units"]
        x0, y0 = component["x"] / units, component["y"] / units
        shape = dict(component, box=(x0, y0, x0 + width, y0 + height))

        kind = master["class"].split()
        if kind[0] == "BLOCK":
            kinds["macros"].append(shape)
        elif kind[0] != "CORE":
            raise InputError(f"component {component['name']}: master {component['master']} "
                             f"has class {master['class']}, which has no colour")
        elif kind[1:2] == ["SPACER"]:
            kinds["decap" if "DECAP" in component["master"].upper() else "filler"].append(shape)
        elif kind[1:2] in (["WELLTAP"], ["ENDCAP"]):
            kinds["tap"].append(shape)
        else:
            kinds["cells"].append(shape)
            if CLOCK_NAME.search(component["name"]):
                kinds["clock"].append(shape)
            elif HOLD_NAME.search(component["name"]):
                kinds["hold"].append(shape)
    return kinds


def macro_label(name):
    parts = [part for part in re.split(r"[./]", name) if part != "u_macro"]
    if len(parts) == 1:
        return parts[0]
    return re.sub(r"^u_", "", parts[-1]).upper()


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, left), min(self.width, right)
        top, bottom = max(0, top), min(self.height, bottom)
        if left >= right:
            return
        row = bytes(colour) * (right - left)
        for y in range(top, bottom):
            start = 3 * (y * self.width + left)
            self.pixels[start:start + len(row)] = row

    def frame(self, left, top, right, bottom, colour):
        self.fill(left, top, right, top + 1, colour)
        self.fill(left, bottom - 1, right, bottom, colour)
        self.fill(left, top, left + 1, bottom, colour)
        self.fill(right - 1, top, right, bottom, colour)

    def text(self, x, y, words, colour, scale):
        for character in words:
            for row, bits in enumerate(GLYPHS[character].split("/")):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += (GLYPH_WIDTH + 1) * scale

    def write_png(self, path):
        stride = 3 * self.width
        raw = bytearray()
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for kind, body in ((b"IHDR", header), (b"IDAT", zlib.compress(bytes(raw), 9)), (b"IEND", b"")):
                handle.write(struct.pack(">I", len(body)) + kind + body)
                handle.write(struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))


def text_width(words, scale):
    return len(words) * (GLYPH_WIDTH + 1) * scale - scale


def check_glyphs(words):
    missing = sorted(set(words) - set(GLYPHS))
    if missing:
        raise InputError(f"no glyph for {''.join(missing)!r} in label {words!r}")


def mix(colour, weight):
    return tuple(round(b + weight * (c - b)) for b, c in zip(BACKGROUND, colour))


def darker(colour):
    return tuple(int(c * 0.55) for c in colour)


def readable_ink(colour):
    luminance = 0.299 * colour[0] + 0.587 * colour[1] + 0.114 * colour[2]
    return (255, 255, 255) if luminance < 150 else INK


class Plot:
    """Die coordinates in microns to pixels, with y turned downwards."""

    def __init__(self, die, width, margin):
        self.die = die
        self.margin = margin
        self.die_width = width - 2 * margin
        self.scale = self.die_width / (die[2] - die[0])
        self.die_height = round((die[3] - die[1]) * self.scale)

    def x(self, microns):
        return self.margin + (microns - self.die[0]) * self.scale

    def y(self, microns):
        return self.margin + (self.die[3] - microns) * self.scale

    def box(self, box):
        return (round(self.x(box[0])), round(self.y(box[3])), round(self.x(box[2])), round(self.y(box[1])))


def cell_density(plot, cells, radius):
    width, height = plot.die_width, plot.die_height
    area = [0.0] * (width * height)
    for cell in cells:
        x0, y0, x1, y1 = cell["box"]
        left, right = plot.x(x0) - plot.margin, plot.x(x1) - plot.margin
        top, bottom = plot.y(y1) - plot.margin, plot.y(y0) - plot.margin
        for row in range(max(0, int(top)), min(height, math.ceil(bottom))):
            overlap_y = min(bottom, row + 1) - max(top, row)
            for column in range(max(0, int(left)), min(width, math.ceil(right))):
                area[row * width + column] += overlap_y * (min(right, column + 1) - max(left, column))
    return smooth(area, width, height, radius)


def smooth(area, width, height, radius):
    """Mean over a square of 2 * radius + 1 pixels, from a summed-area table."""
    table = [0.0] * ((width + 1) * (height + 1))
    for row in range(height):
        running = 0.0
        for column in range(width):
            running += area[row * width + column]
            table[(row + 1) * (width + 1) + column + 1] = table[row * (width + 1) + column + 1] + running
    mean = [0.0] * (width * height)
    for row in range(height):
        top, bottom = max(0, row - radius), min(height, row + radius + 1)
        for column in range(width):
            left, right = max(0, column - radius), min(width, column + radius + 1)
            total = (table[bottom * (width + 1) + right] - table[top * (width + 1) + right]
                     - table[bottom * (width + 1) + left] + table[top * (width + 1) + left])
            mean[row * width + column] = total / ((bottom - top) * (right - left))
    return mean


def draw_density(canvas, plot, area):
    width = plot.die_width
    for row in range(plot.die_height):
        line = bytearray()
        for column in range(width):
            line += bytes(mix(CELL_INK, min(1.0, area[row * width + column])))
        start = 3 * ((plot.margin + row) * canvas.width + plot.margin)
        canvas.pixels[start:start + len(line)] = line


def draw_marks(canvas, plot, cells, colour, size):
    for cell in cells:
        x0, y0, x1, y1 = cell["box"]
        x, y = int(plot.x((x0 + x1) / 2)), int(plot.y((y0 + y1) / 2))
        canvas.fill(x, y, x + size, y + size, colour)


def pin_edge(die, name, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > PIN_EDGE_LIMIT:
        raise InputError(f"pin {name} lies {distances[edge]:.3f} um inside the die, off every edge")
    return edge


def draw_pin(canvas, plot, edge, band, x, y, colour):
    px, py = int(plot.x(x)), int(plot.y(y))
    left, top = plot.margin, plot.margin
    right, bottom = plot.margin + plot.die_width, plot.margin + plot.die_height
    near, far = 1 + band * (TICK + 2), 1 + band * (TICK + 2) + TICK
    if edge == "south":
        canvas.fill(px, bottom + near, px + 1, bottom + far, colour)
    elif edge == "north":
        canvas.fill(px, top - far, px + 1, top - near, colour)
    elif edge == "west":
        canvas.fill(left - far, py, left - near, py + 1, colour)
    else:
        canvas.fill(right + near, py, right + far, py + 1, colour)


def scale_bar_length(plot):
    limit = 0.2 * (plot.die[2] - plot.die[0])
    steps = [step * decade for decade in (1, 10, 100, 1000) for step in (1, 2, 5)]
    return max(step for step in steps if step <= limit)


# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

def legend_layout(items, width, margin, scale):
    """Rows of (x, y, item), flowing left to right across the strip."""
    row_height = GLYPH_HEIGHT * scale + 4 * scale
    placed, x, y = [], margin, 0
    for item in items:
        item_width = item["swatch_width"] + 3 * scale + text_width(item["words"], scale)
        if x > margin and x + item_width > width - margin:
            x, y = margin, y + row_height
        placed.append((x, y, item))
        x += item_width + 3 * (GLYPH_WIDTH + 1) * scale
    return placed, y + row_height


def draw_legend(canvas, placed, origin, scale):
    size = 7 * scale
    for x, y, item in placed:
        left, top = x, origin + y
        right, bottom = left + item["swatch_width"], top + size
        colour = item["colour"]
        if item["kind"] == "box":
            canvas.fill(left, top, right, bottom, colour)
            canvas.frame(left, top, right, bottom, darker(colour))
        elif item["kind"] == "outline":
            canvas.frame(left, top, right, bottom, colour)
        elif item["kind"] == "ramp":
            for step in range(right - left):
                canvas.fill(left + step, top, left + step + 1, bottom, mix(CELL_INK, step / (right - left - 1)))
            canvas.frame(left, top, right, bottom, (160, 160, 160))
        elif item["kind"] == "dot":
            centre, middle = (left + right) // 2, (top + bottom) // 2
            canvas.fill(centre - scale, middle - scale, centre + scale + 1, middle + scale + 1, colour)
        elif item["kind"] == "tick":
            for offset in range(0, right - left, 3):
                canvas.fill(left + offset, top, left + offset + 1, bottom, colour)
        elif item["kind"] == "bar":
            middle = (top + bottom) // 2
            canvas.fill(left, middle - 1, right, middle + 1, INK)
            canvas.fill(left, top + scale, left + 2, bottom - scale, INK)
            canvas.fill(right - 2, top + scale, right, bottom - scale, INK)
        canvas.text(right + 3 * scale, top, item["words"], INK, scale)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def hex_colour(colour):
    return "#%02x%02x%02x" % colour


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--new-since", metavar="DEF",
                        help="mark the cells that this earlier DEF of the same design does not hold")
    parser.add_argument("--new-label", default="cells added since the earlier layout",
                        help="legend of the cells that --new-since marks")
    parser.add_argument("--text-scale", type=int, default=0,
                        help="font scale, 0 for 3 from 1200 pixels wide and 2 below")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        kinds = sort_components(layout, masters)
        new_cells = []
        if args.new_since:
            earlier = {component["name"] for component in read_def(args.new_since)["components"]}
            new_cells = [cell for cell in kinds["cells"] if cell["name"] not in earlier]
            if not new_cells:
                raise InputError(f"{args.def_file} holds no cell that {args.new_since} does not")

        units = layout["units"]
        die = tuple(value / units for value in layout["die"])
        if die[2] <= die[0] or die[3] <= die[1]:
            raise InputError(f"{args.def_file}: empty DIEAREA")
        scale = args.text_scale or (3 if args.width >= 1200 else 2)

        # Colours of the macros present
        macro_colours = {}
        spare = iter(SPARE_MACRO_COLOURS)
        known = list(MACRO_STYLES) + sorted({macro["master"] for macro in kinds["macros"]})
        for macro in sorted(kinds["macros"], key=lambda shape: (known.index(shape["master"]), shape["name"])):
            if macro["master"] not in macro_colours:
                style = MACRO_STYLES.get(macro["master"])
                if style is None:
                    colour = next(spare, None)
                    if colour is None:
                        raise InputError("more hard macro masters than colours")
                    style = (colour, "macro")
                macro_colours[macro["master"]] = style

        # Pins by edge and layer, power and ground left out
        pins = []
        power_pins = 0
        for pin in layout["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                power_pins += 1
                continue
            if not pin["ports"]:
                raise InputError(f"{args.def_file}: pin {pin['name']} has no placed port with a layer")
            for port in pin["ports"]:
                if port["layer"] not in PIN_COLOURS:
                    raise InputError(f"pin {pin['name']}: layer {port['layer']} has no colour")
                x, y = port["x"] / units, port["y"] / units
                pins.append((port["layer"], pin_edge(die, pin["name"], x, y), x, y))
        pin_layers = sorted({pin[0] for pin in pins}, key=lambda layer: int(layer[1:]))

        # Every layer of an edge gets its own band of ticks, nearest the die
        # for the lowest layer, because pins of two layers share pitches.
        bands = {}
        for edge in ("north", "south", "east", "west"):
            layers = [layer for layer in pin_layers if any(pin[:2] == (layer, edge) for pin in pins)]
            bands.update({(edge, layer): index for index, layer in enumerate(layers)})
        margin = MARGIN + (TICK + 2) * max([band for band in bands.values()] + [0])
        if args.width < 4 * margin:
            raise InputError(f"width {args.width} is too small")
        plot = Plot(die, args.width, margin)

        # Legend items
        swatch = 7 * scale
        items = [{"kind": "outline", "colour": INK, "words": "die", "swatch_width": swatch, "count": 1}]
        for master, (colour, role) in macro_colours.items():
            count = sum(1 for macro in kinds["macros"] if macro["master"] == master)
            items.append({"kind": "box", "colour": colour, "words": f"{role} {master}",
                          "swatch_width": swatch, "count": count})
        items.append({"kind": "ramp", "colour": CELL_INK, "words": "standard cells, 0 to 100% of area",
                      "swatch_width": 4 * swatch, "count": len(kinds["cells"])})
        if kinds["clock"]:
            items.append({"kind": "dot", "colour": CLOCK_COLOUR, "words": "clock buffers",
                          "swatch_width": swatch, "count": len(kinds["clock"])})
        if kinds["hold"]:
            items.append({"kind": "dot", "colour": HOLD_COLOUR, "words": "hold buffers",
                          "swatch_width": swatch, "count": len(kinds["hold"])})
        if new_cells:
            items.append({"kind": "dot", "colour": NEW_COLOUR, "words": args.new_label,
                          "swatch_width": swatch, "count": len(new_cells)})
        for layer in pin_layers:
            items.append({"kind": "tick", "colour": PIN_COLOURS[layer], "words": f"pins on {layer}",
                          "swatch_width": swatch, "count": sum(1 for pin in pins if pin[0] == layer)})
        bar = scale_bar_length(plot)
        items.append({"kind": "bar", "colour": INK, "words": f"{bar:g} um",
                      "swatch_width": round(bar * plot.scale), "count": 1})
        for item in items:
            check_glyphs(item["words"])

        placed, legend_height = legend_layout(items, args.width, margin, scale)
        legend_top = 2 * margin + plot.die_height + 2 * scale
        canvas = Canvas(args.width, legend_top + legend_height + MARGIN // 2)

        # Standard cells, then marks, macros, pins and outline on top
        radius = max(1, round(DENSITY_RADIUS * plot.scale))
        draw_density(canvas, plot, cell_density(plot, kinds["cells"], radius))
        mark = max(1, round(MARK_SIZE * plot.scale))
        draw_marks(canvas, plot, kinds["hold"], HOLD_COLOUR, mark)
        draw_marks(canvas, plot, kinds["clock"], CLOCK_COLOUR, mark + 1)
        draw_marks(canvas, plot, new_cells, NEW_COLOUR, mark + 2)
        for macro in kinds["macros"]:
            colour = macro_colours[macro["master"]][0]
            left, top, right, bottom = plot.box(macro["box"])
            canvas.fill(left, top, right, bottom, colour)
            canvas.frame(left, top, right, bottom, darker(colour))
            label = macro_label(macro["name"])
            check_glyphs(label)
            for label_scale in range(scale + 1, 0, -1):
                if (text_width(label, label_scale) + 6 <= right - left
                        and GLYPH_HEIGHT * label_scale + 6 <= bottom - top):
                    canvas.text((left + right - text_width(label, label_scale)) // 2,
                                (top + bottom - 7 * label_scale) // 2, label, readable_ink(colour), label_scale)
                    break
        for layer, edge, x, y in pins:
            draw_pin(canvas, plot, edge, bands[edge, layer], x, y, PIN_COLOURS[layer])
        canvas.frame(margin, margin, margin + plot.die_width, margin + plot.die_height, INK)
        draw_legend(canvas, placed, legend_top, scale)
        canvas.write_png(args.out)
    except InputError as error:
        sys.stderr.write(f"floorplan_picture: {error}\n")
        return 1
    except OSError as error:
        sys.stderr.write(f"floorplan_picture: {error}\n")
        return 1

    # Colour table
    print(f"{args.out}: {canvas.width} x {canvas.height} px, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")
    print(f"{'colour':<9}{'shape':<52}{'count':>7}")
    for item in items:
        print(f"{hex_colour(item['colour']):<9}{item['words']:<52}{item['count']:>7}")
    print(f"not drawn: {len(kinds['filler'])} fillers, {len(kinds['decap'])} decaps, "
          f"{len(kinds['tap'])} taps, {power_pins} power pins")
    print("macros:")
    for macro in sorted(kinds["macros"], key=lambda shape: shape["name"]):
        x0, y0, x1, y1 = macro["box"]
        print(f"  {macro['name']:<26}{macro['master']:<20}{macro['orient']:<4}"
              f"({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
