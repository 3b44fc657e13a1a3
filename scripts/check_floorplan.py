#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Exits 1 on any miss and 2 on input that cannot be read.
"""

import argparse
import bisect
import gzip
import math
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Lane utilization counts standard cells, taps and SRAMs over the core. A
# placed lane lies about 1.5 points below its routed figure, which still lacks
# the clock tree and the hold cells.
TARGETS = {
    "lane": {"utilization": 0.53, "routing": ("M1", "M6"), "chains": 8},
    "top": {"utilization": None, "routing": ("M1", "M7"), "chains": 8},
}
UTILIZATION_TOLERANCE = 0.025
PIN_CHANNEL_MIN = 10.0
CHANNEL_MAX = 12.0
TWIN_HEIGHT_TOLERANCE = 0.05
CLOCK_PIN_TOLERANCE = 2.0
SCAN_ENABLE_FANOUT_MAX = 64
LANE_ORIENTATIONS = {"u_lane0": "N", "u_lane1": "N", "u_lane2": "FN", "u_lane3": "FN"}
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
BUS_PREFIXES = ("lcmd_", "lin_", "lrel_", "lout_", "lres_")
TOP_SOUTH_PREFIXES = ("cwr_", "reg_", "ptw_", "cpl_", "clk", "rst_n", "scan_")
TOP_NORTH_PREFIXES = ("srd_", "swr_")

# Spare cells
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
SPARE_GATES = {"tie": "TIELO", "nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "buf": "BUF",
               "ao21": "AO21", "oa21": "OA21", "xor2": "XOR2", "ao22": "AO22"}
SPARE_FLOPS = ("flop0", "flop1")
SPARE_ROLES = tuple(SPARE_GATES) + SPARE_FLOPS
SPARE_SHARE_MIN = 0.009
SPARE_REACH_MAX = 25.0
SPARE_CLUSTER_SPAN_MAX = 12.0
CLOCK_TREE_DEPTH_MAX = 64


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def tcl_words(text):
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ParseError(f"unbalanced braces in {text!r}")
            if depth > 0:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if depth != 0:
        raise ParseError(f"unbalanced braces in {text!r}")
    if current:
        words.append(current)
    return words


def read_settings(paths):
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        read_settings_file(path, settings)
    return settings


def settings_lines(path):
    with open(path) as handle:
        lines = list(enumerate(handle, 1))
    index = 0
    while index < len(lines):
        number, line = lines[index]
        line = line.strip()
        index += 1
        while line.endswith("\\") and index < len(lines):
            line = line[:-1] + " " + lines[index][1].strip()
            index += 1
        if line.startswith("set "):
            while line.count("{") > line.count("}") and index < len(lines):
                line += "\n" + lines[index][1].rstrip("\n")
                index += 1
        yield number, line


# A sourced file is named from the flow folder, two levels above the settings
def read_settings_file(path, settings):
    flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for number, line in settings_lines(path):
        if line.startswith("source "):
            target = re.sub(r"\$(::)?env\(FLOW_DIR\)", lambda _: flow_dir, line.split(None, 1)[1].strip())
            read_settings_file(target, settings)
            continue
        if not line.startswith("set "):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line, re.S)
        if not match:
            raise ParseError(f"{path}:{number}: cannot read {line!r}")
        name, value = match.groups()
        if "[" in value or "$" in value:
            continue
        words = tcl_words(value)
        settings[name] = words[0] if len(words) == 1 else words


def read_lef(paths):
    macros, layers = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = layer = pin = None
        properties = False
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                elif properties:
                    continue
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "class": "", "pins": {}}
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                    layers.setdefault(layer, {"direction": None, "order": len(layers)})
                elif words[0] == "DIRECTION" and layer and macro is None:
                    layers[layer]["direction"] = words[1]
                elif words[0] == "PIN" and macro and len(words) == 2:
                    pin = words[1]
                    macros[macro]["pins"][pin] = None
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro]["pins"][pin] = words[1]
                elif words[0] == "SIZE" and macro:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ParseError(f"LEF macro {name} has no SIZE")
    return macros, layers


def def_statements(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES)\s+(\d+)\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        body = match.group(3)
        statements = [s.strip() for s in re.split(r";\s*\n", body) if s.strip()]
        if len(statements) != int(match.group(2)):
            raise ParseError(f"{path}: {match.group(1)} declares {match.group(2)} "
                             f"items and holds {len(statements)}")
        sections[match.group(1)] = statements
    header = {}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not (units and die and design):
        raise ParseError(f"{path}: no DESIGN, UNITS or DIEAREA")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise ParseError(f"{path}: no {section} section")
    header["design"] = design.group(1)
    header["dbu"] = int(units.group(1))
    header["die"] = tuple(int(v) for v in die.groups())
    header["rows"] = rows
    return header, sections


def read_def(path, lef_macros):
    header, sections = def_statements(path)
    dbu = header["dbu"]
    die = tuple(v / dbu for v in header["die"])

    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: cannot read component {statement[:80]!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if master not in lef_macros:
            raise ParseError(f"{path}: component {name} of unknown master {master}")
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            width, height = lef_macros[master]["size"]
            if place.group(4) in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
            component.update(status=place.group(1), x=x, y=y, orient=place.group(4),
                             box=(x, y, x + width, y + height))
        components[unescape(name)] = component

    pins = {}
    for statement in sections["PINS"]:
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: cannot read pin {statement[:80]!r}")
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        shapes = []
        for port in re.split(r"\+\s+PORT", rest)[1:] or [rest]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            where = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if layer and where:
                x, y = int(where.group(2)) / dbu, int(where.group(3)) / dbu
                shapes.append({"layer": layer.group(1), "x": x, "y": y,
                               "box": (x + int(layer.group(2)) / dbu, y + int(layer.group(3)) / dbu,
                                       x + int(layer.group(4)) / dbu, y + int(layer.group(5)) / dbu)})
        pins[unescape(name)] = {"net": unescape(net), "shapes": shapes,
                                "use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else None}

    nets = {}
    for statement in sections["NETS"]:
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ParseError(f"{path}: cannot read net {statement[:80]!r}")
        name, rest = match.groups()
        head = rest.split("+")[0]
        nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    blockages = []
    for statement in sections.get("BLOCKAGES", []):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect and "PLACEMENT" in statement:
            blockages.append(tuple(int(v) / dbu for v in rect.groups()))

    rows, sites = [], []
    for x, y, orient, count_x, count_y, step_x, step_y in header["rows"]:
        x, y = int(x) / dbu, int(y) / dbu
        rows.append((x, y, x + int(count_x) * int(step_x) / dbu, y))
        sites.append((x, y, int(count_x), int(step_x) / dbu))
    if not rows:
        raise ParseError(f"{path}: no ROW statements")
    return {"design": header["design"], "die": die, "components": components, "pins": pins,
            "nets": nets, "blockages": blockages, "rows": rows, "sites": sites}


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Shared checks
# ------------------------------------------------------------------------------

def layer_range(layers, low, high):
    names = sorted((n for n in layers if re.fullmatch(r"M\d+", n)), key=lambda n: int(n[1:]))
    return names[names.index(low):names.index(high) + 1]


def is_physical(macro):
    return "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"] or "SPACER" in macro["class"]


def check_common(report, layout, settings, macros, layers, level):
    target = TARGETS[level]
    allowed = layer_range(layers, *target["routing"])
    report.check(settings.get("top_routing_layer") == target["routing"][1],
                 f"settings: top routing layer {settings.get('top_routing_layer')}, target {target['routing'][1]}")
    report.check(settings.get("bottom_routing_layer") in allowed,
                 f"settings: bottom routing layer {settings.get('bottom_routing_layer')} outside {allowed}")
    for name, pin in layout["pins"].items():
        if not pin["shapes"]:
            report.check(False, f"pin {name} is not placed")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            report.check(shape["layer"] in allowed, f"pin {name} on {shape['layer']}, outside {allowed}")

    # Supply pins
    supply = [p for p in layout["pins"].values() if p["use"] in ("POWER", "GROUND")]
    report.check({p["net"] for p in supply} >= {"VDD", "VSS"}, "supply pins VDD and VSS missing")
    for pin in supply:
        for shape in pin["shapes"]:
            report.check(shape["layer"] == settings.get("supply_pin_layer"),
                         f"supply pin of {pin['net']} on {shape['layer']}, not {settings.get('supply_pin_layer')}")

    # Every instance placed
    unplaced = [n for n, c in layout["components"].items() if c["status"] is None]
    report.check(not unplaced, f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")


def core_box(layout):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows))


def check_scan(report, layout, settings, macros, level, exempt=frozenset()):
    chains = TARGETS[level]["chains"]
    report.check(int(settings.get("scan_chains", 0)) == chains,
                 f"settings: {settings.get('scan_chains')} scan chains, target {chains}")

    components = layout["components"]
    loads = defaultdict(list)
    drivers = {}
    pin_nets = {}
    for net, terminals in layout["nets"].items():
        for owner, pin in terminals:
            pin_nets[(owner, pin)] = net
            if owner == "PIN":
                port = layout["pins"].get(pin)
                if port and port["direction"] == "OUTPUT":
                    loads[net].append((owner, pin))
                else:
                    drivers[net] = (owner, pin)
            elif pin in ("Y", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def passes(owner):
        master = components.get(owner, {}).get("master", "")
        return re.match(r"(CK)?(BUF|INV)|HB", master) is not None

    def targets(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((owner, pin))
                elif pin == "SI":
                    found.append((owner, pin))
                elif passes(owner) and (owner, "Y") in pin_nets:
                    queue.append(pin_nets[(owner, "Y")])
        return found

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check(not plain, f"{len(plain)} registers are not scan flops, first {plain[:3]}")
    report.check(bool(scan_flops), "no scan flops")

    covered, lengths, chain_of = set(), [], {}
    for chain in range(chains):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            report.check(False, f"scan_in[{chain}] is not connected")
            continue
        net, length, ended = start, 0, False
        while length <= len(scan_flops):
            found = targets(net)
            if len(found) != 1:
                report.check(False, f"chain {chain}: {len(found)} scan loads after {length} flops")
                break
            owner, pin = found[0]
            if owner == "PIN":
                ended = pin == f"scan_out[{chain}]"
                report.check(ended, f"chain {chain} ends at {pin}")
                break
            if owner in covered:
                report.check(False, f"chain {chain} meets {owner} twice")
                break
            covered.add(owner)
            chain_of[owner] = chain
            length += 1
            net = pin_nets.get((owner, "QN"))
            if net is None:
                report.check(False, f"chain {chain}: {owner}/QN is not connected")
                break
        if ended:
            lengths.append(length)
    # Spare flops stand outside every chain
    report.check(covered - exempt == scan_flops - exempt,
                 f"{len(scan_flops - exempt - covered)} scan flops in no chain")
    if exempt:
        chained = sorted(exempt & covered)
        report.check(not chained, f"{len(chained)} spare flops in scan chains, first "
                     + ", ".join(f"{name} in chain {chain_of[name]}" for name in chained[:3]))
    if lengths:
        report.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                     f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")

    # Scan enable through a buffer tree
    enable = pin_nets.get(("PIN", "scan_en"))
    report.check(enable is not None, "scan_en is not connected")
    if enable is not None:
        report.check(len(loads[enable]) <= SCAN_ENABLE_FANOUT_MAX,
                     f"scan_en drives {len(loads[enable])} loads unbuffered")
        reached, seen, queue = set(), set(), [enable]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if pin == "SE" and owner in scan_flops:
                    reached.add(owner)
                elif passes(owner) and (owner, "Y") in pin_nets:
                    queue.append(pin_nets[(owner, "Y")])
        report.check(reached - exempt == scan_flops - exempt,
                     f"{len(scan_flops - exempt - reached)} scan flops not on scan_en")
    return lengths


def side_of(box, die, tolerance=0.5):
    x0, y0, x1, y1 = box
    if abs(x1 - die[2]) < tolerance:
        return "east"
    if abs(x0 - die[0]) < tolerance:
        return "west"
    if abs(y0 - die[1]) < tolerance:
        return "south"
    if abs(y1 - die[3]) < tolerance:
        return "north"
    return "inside"


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

# SRAMs stacked from the south corner on the outer core edge, the settings'
# gap apart, their pin channel kept sparse by a blockage over the column
def check_column(report, layout, settings, blocks, core):
    channel = float(settings.get("macro_channel", 0))
    report.check(channel >= PIN_CHANNEL_MIN, f"settings: pin-access channel {channel} um")
    edge = settings.get("outer_edge")
    report.check(edge in ("west", "east"), f"settings: outer edge {edge}")
    if not blocks or edge not in ("west", "east"):
        return
    column = sorted(blocks, key=lambda item: item[1]["box"][1])
    gap = float(settings.get("macro_gap", 0))
    bottom = core[1]
    for name, component in column:
        box = component["box"]
        flush = abs(box[0] - core[0]) if edge == "west" else abs(box[2] - core[2])
        report.check(flush < 0.01, f"macro {name} is {flush:.2f} um off the {edge} core edge")
        report.check(abs(box[1] - bottom) < 0.01, f"macro {name} starts at y {box[1]:.2f} um, not {bottom:.2f} um")
        bottom = box[3] + gap

    low = min(component["box"][1] for _, component in column)
    high = max(component["box"][3] for _, component in column)
    if edge == "west":
        pin_edge = max(component["box"][2] for _, component in column)
        span = (pin_edge, pin_edge + channel)
    else:
        pin_edge = min(component["box"][0] for _, component in column)
        span = (pin_edge - channel, pin_edge)
    kept = [rect for rect in layout["blockages"]
            if span[0] <= rect[0] < rect[2] <= span[1] and rect[1] <= low + 0.01 and rect[3] >= high - 0.01]
    report.check(bool(kept), "pin channel beside the SRAM column is not kept sparse")


def check_lane(report, layout, settings, macros, layers):
    die = layout["die"]
    core = core_box(layout)
    components = layout["components"]

    # Utilization
    target = TARGETS["lane"]["utilization"]
    report.check(abs(float(settings.get("core_utilization", 0)) - target) < 1e-9,
                 f"settings: utilization {settings.get('core_utilization')}, target {target}")
    used_area = 0.0
    blocks = []
    for name, component in components.items():
        master = macros[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            blocks.append((name, component))
        if master["class"].startswith("BLOCK") or "WELLTAP" in master["class"] or not is_physical(master):
            used_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1] + 0.27)
    utilization = used_area / core_area
    column = settings.get("macro_edge") == "outer"
    if column:
        report.check(target - UTILIZATION_TOLERANCE <= utilization <= target,
                     f"utilization {utilization:.3f}, target {target - UTILIZATION_TOLERANCE:.3f} to {target}")
    else:
        report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.3f}, target {target} +- {UTILIZATION_TOLERANCE}")

    # Macros: count, orientation, south row, channels and keep-outs
    orientation = ORIENTATIONS.get(settings.get("macro_orientation"), "?")
    report.check(len(blocks) == int(settings.get("macro_count", -1)),
                 f"{len(blocks)} macros, settings say {settings.get('macro_count')}")
    halo = float(settings.get("macro_halo", 0))
    for name, component in blocks:
        report.check(component["master"] == settings.get("macro_master"), f"macro {name} is {component['master']}")
        report.check(component["orient"] == orientation, f"macro {name} is {component['orient']}, not {orientation}")
        report.check(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}")
        box = component["box"]
        if not column:
            report.check(abs(box[1] - core[1]) < 0.01, f"macro {name} is not on the south core edge")
        pin_edge = box[0] if orientation in ("N", "FS") else box[2]
        room = min([abs(pin_edge - (other["box"][2] if orientation in ("N", "FS") else other["box"][0]))
                    for other_name, other in blocks if other_name != name
                    and ((other["box"][2] <= pin_edge) if orientation in ("N", "FS") else (other["box"][0] >= pin_edge))]
                   + [abs(pin_edge - (core[0] if orientation in ("N", "FS") else core[2]))])
        report.check(room >= PIN_CHANNEL_MIN, f"macro {name}: pin-access channel {room:.2f} um")
        for other_name, other in blocks:
            if other_name != name:
                o = other["box"]
                report.check(not (box[0] < o[2] and o[0] < box[2] and box[1] < o[3] and o[1] < box[3]),
                             f"macros {name} and {other_name} overlap")
    if column:
        check_column(report, layout, settings, blocks, core)
    inside_halo = 0
    for name, component in components.items():
        master = macros[component["master"]]
        if master["class"].startswith("BLOCK") or is_physical(master) or component["status"] is None:
            continue
        x0, y0, x1, y1 = component["box"]
        for _, block in blocks:
            b = block["box"]
            if x0 < b[2] + halo - 1e-6 and b[0] - halo + 1e-6 < x1 and y0 < b[3] + halo - 1e-6 and b[1] - halo + 1e-6 < y1:
                inside_halo += 1
    report.check(inside_halo == 0, f"{inside_halo} cells inside the macro keep-outs")

    # Pins
    pins = layout["pins"]
    horizontal = {n for n, l in layers.items() if l["direction"] == "HORIZONTAL"}
    own = [n for n in pins if n.startswith(BUS_PREFIXES)]
    report.check(bool(own), "no lane bus ports")
    for name in own:
        for twin, edge in ((name, settings.get("inner_edge")), ("fti_" + name, settings.get("inner_edge")),
                           ("fto_" + name, settings.get("outer_edge"))):
            pin = pins.get(twin)
            if pin is None or not pin["shapes"]:
                report.check(False, f"pin {twin} missing")
                continue
            shape = pin["shapes"][0]
            report.check(side_of(shape["box"], die) == edge, f"pin {twin} on the {side_of(shape['box'], die)} edge")
            report.check(shape["layer"] in horizontal, f"pin {twin} on {shape['layer']}, not a horizontal layer")
            if column:
                layer = settings.get("twin_layer" if twin.startswith("fti_") else "bus_layer")
                report.check(shape["layer"] == layer, f"pin {twin} on {shape['layer']}, not {layer}")
        if all(pins.get(n) and pins[n]["shapes"] for n in (name, "fti_" + name, "fto_" + name)):
            y_own = pins[name]["shapes"][0]["y"]
            y_in = pins["fti_" + name]["shapes"][0]["y"]
            y_out = pins["fto_" + name]["shapes"][0]["y"]
            report.check(abs(y_out - y_in) <= TWIN_HEIGHT_TOLERANCE and abs(y_out - y_own) <= TWIN_HEIGHT_TOLERANCE,
                         f"{name}: fto_ at {y_out:.3f}, fti_ at {y_in:.3f}, own at {y_own:.3f} um")
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL" or name.startswith(BUS_PREFIXES) or name.startswith(("fti_", "fto_")):
            continue
        shape = pin["shapes"][0] if pin["shapes"] else None
        report.check(shape is not None and side_of(shape["box"], die) == "south",
                     f"pin {name} not on the south edge")
    clock = pins.get("clk")
    if clock and clock["shapes"]:
        middle = (die[0] + die[2]) / 2
        report.check(abs(clock["shapes"][0]["x"] - middle) <= CLOCK_PIN_TOLERANCE,
                     f"clk at x {clock['shapes'][0]['x']:.2f}, middle {middle:.2f}")
    else:
        report.check(False, "clk pin missing")
    return utilization


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def check_top(report, layout, settings, macros, layers):
    die = layout["die"]
    components = layout["components"]
    lanes = {n: c for n, c in components.items() if re.fullmatch(r"u_lane\d", n)}
    report.check(set(lanes) == set(LANE_ORIENTATIONS), f"lane instances {sorted(lanes)}")
    if set(lanes) != set(LANE_ORIENTATIONS):
        return None
    for name, orient in LANE_ORIENTATIONS.items():
        report.check(lanes[name]["orient"] == orient, f"{name} is {lanes[name]['orient']}, not {orient}")
        report.check(lanes[name]["status"] in ("FIXED", "FIRM"), f"{name} is {lanes[name]['status']}")
    boxes = [lanes[f"u_lane{k}"]["box"] for k in range(4)]
    report.check(all(boxes[k][2] <= boxes[k + 1][0] for k in range(3)), "lanes are not in order west to east")

    # Channels: lanes beside each other, the centre between the inner lanes
    gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
    for gap in gaps:
        report.check(0 <= gap <= CHANNEL_MAX, f"channel between lanes {gap:.2f} um")
    spine = min(b[1] for b in boxes) - die[1]
    report.check(spine <= CHANNEL_MAX, f"south spine {spine:.2f} um")
    centre = (boxes[1][2], boxes[2][0])
    top_macros = [(n, c) for n, c in components.items()
                  if macros[c["master"]]["class"].startswith("BLOCK") and n not in lanes]
    report.check(len(top_macros) == 4, f"{len(top_macros)} top SRAMs")
    for name, component in top_macros:
        box = component["box"]
        report.check(box[0] >= centre[0] and box[2] <= centre[1], f"SRAM {name} outside the centre")
        for other in boxes:
            report.check(not (box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]),
                         f"SRAM {name} overlaps a lane")

    # Pins
    width = die[2] - die[0]
    middle = (centre[0] + centre[1]) / 2
    quarter = (die[0] + width / 4, die[2] - width / 4)
    north_pins = [n for n in layout["pins"] if n.startswith(TOP_NORTH_PREFIXES)]
    report.check(bool(north_pins), "no slice pins")
    xs = []
    for name in north_pins:
        shape = layout["pins"][name]["shapes"][0] if layout["pins"][name]["shapes"] else None
        if shape is None:
            report.check(False, f"pin {name} not placed")
            continue
        xs.append(shape["x"])
        report.check(side_of(shape["box"], die) == "north", f"slice pin {name} on the {side_of(shape['box'], die)} edge")
        report.check(shape["layer"] in ("M5", "M7"), f"slice pin {name} on {shape['layer']}")
        report.check(quarter[0] <= shape["x"] <= quarter[1], f"slice pin {name} outside the middle half")
    if xs:
        report.check(abs((min(xs) + max(xs)) / 2 - middle) <= 5.0,
                     f"slice pins centred at {(min(xs) + max(xs)) / 2:.1f}, centre at {middle:.1f}")
    # A lane's scan ports lie under that lane, through at most a port buffer
    net_of = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def scan_lane(name):
        net = net_of.get(("PIN", name))
        for _ in range(2):
            if net is None:
                return None
            owners = [owner for owner, _ in layout["nets"][net] if owner != "PIN"]
            for owner in owners:
                if owner in lanes:
                    return owner
            buffers = [owner for owner in owners if components[owner]["master"].startswith("BUF")]
            if len(buffers) != 1:
                return None
            others = [net_of.get((buffers[0], pin)) for pin in ("A", "Y")]
            net = next((other for other in others if other != net), None)
        return None

    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL" or not name.startswith(TOP_SOUTH_PREFIXES):
            continue
        shape = pin["shapes"][0] if pin["shapes"] else None
        report.check(shape is not None and side_of(shape["box"], die) == "south", f"pin {name} not on the south edge")
        if shape is None:
            continue
        owner = scan_lane(name) if re.fullmatch(r"scan_(in|out)\[\d+\]", name) else None
        if owner is None:
            report.check(centre[0] <= shape["x"] <= centre[1], f"south pin {name} outside the centre")
        else:
            box = lanes[owner]["box"]
            report.check(box[0] <= shape["x"] <= box[2], f"scan pin {name} outside {owner}")

    # A strip of fixed outline takes its clock at the die's middle
    if "die_width" in settings:
        clock = layout["pins"].get("clk")
        if clock and clock["shapes"]:
            middle = (die[0] + die[2]) / 2
            report.check(abs(clock["shapes"][0]["x"] - middle) <= CLOCK_PIN_TOLERANCE,
                         f"clk at x {clock['shapes'][0]['x']:.2f}, middle {middle:.2f}")
        else:
            report.check(False, "clk pin missing")
    return gaps


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def connectivity(layout, macros):
    components = layout["components"]
    pin_nets, drivers = {}, defaultdict(list)
    for net, terminals in layout["nets"].items():
        for owner, pin in terminals:
            pin_nets[(owner, pin)] = net
            if owner == "PIN":
                port = layout["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net].append((owner, pin))
            elif owner in components:
                if macros[components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                    drivers[net].append((owner, pin))
    return pin_nets, drivers


# Port that a net's clock comes from, through buffers, inverters and clock gates
def clock_port(net, components, pin_nets, drivers):
    for _ in range(CLOCK_TREE_DEPTH_MAX):
        if len(drivers.get(net, [])) != 1:
            return None
        owner, pin = drivers[net][0]
        if owner == "PIN":
            return pin
        master = components[owner]["master"]
        if re.match(r"(CK)?(BUF|INV)|HB", master):
            net = pin_nets.get((owner, "A"))
        elif master.startswith("ICG"):
            net = pin_nets.get((owner, "CLK"))
        else:
            return None
    return None


# Squared distance along a row to the nearest point is x^2 plus the lower
# envelope of lines, so its largest value on a row lies at a row end or at a
# corner of the envelope, and the search is exact without sampling.
def farthest_site(sites, points):
    heights = sorted({site[1] for site in sites})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    by_height = defaultdict(list)
    for x, y, count, step in sites:
        by_height[y].append((x + step / 2, x + (count - 0.5) * step))
    worst = (0.0, None)
    for y, segments in by_height.items():
        middle = y + pitch / 2
        lines = sorted({(-2 * point_x, point_x ** 2 + (middle - point_y) ** 2) for point_x, point_y in points},
                       key=lambda line: (-line[0], line[1]))
        hull = []
        for slope, offset in lines:
            if hull and hull[-1][0] == slope:
                continue
            while len(hull) >= 2:
                (first_slope, first_offset), (last_slope, last_offset) = hull[-2], hull[-1]
                if (offset - first_offset) * (first_slope - last_slope) <= \
                        (last_offset - first_offset) * (first_slope - slope):
                    hull.pop()
                else:
                    break
            hull.append((slope, offset))
        corners = [(right[1] - left[1]) / (left[0] - right[0]) for left, right in zip(hull, hull[1:])]

        def distance(x):
            slope, offset = hull[bisect.bisect_left(corners, x)]
            return math.sqrt(max(0.0, x * x + slope * x + offset))

        for west, east in segments:
            inner = corners[bisect.bisect_left(corners, west):bisect.bisect_right(corners, east)]
            for x in [west, east] + inner:
                reach = distance(x)
                if reach > worst[0]:
                    worst = (reach, (x, middle))
    return worst


def check_spares(report, layout, macros):
    components = layout["components"]
    pin_nets, drivers = connectivity(layout, macros)

    # Clusters by name
    clusters = defaultdict(dict)
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in SPARE_ROLES:
            clusters[int(match.group(1))][match.group(2)] = name
        else:
            report.check(False, f"spare cell {name} has no cluster role")
    spares = [name for cluster in clusters.values() for name in cluster.values()]
    numbers = sorted(clusters)
    report.check(numbers == list(range(len(numbers))),
                 f"spare clusters: numbers {sorted(set(range(max(numbers, default=0) + 1)) - set(numbers))} missing")
    complete = {}
    for number in numbers:
        lacking = [role for role in SPARE_ROLES if role not in clusters[number]]
        report.check(not lacking, f"spare cluster {number} lacks {' '.join(lacking)}")
        if not lacking:
            complete[number] = clusters[number]

    # Count and share of placed cells
    placed = [name for name, component in components.items()
              if component["status"] is not None and not macros[component["master"]]["class"].startswith("BLOCK")
              and not is_physical(macros[component["master"]])]
    share = len(spares) / len(placed) if placed else 0.0
    share_without = len(spares) / (len(placed) - len(spares)) if len(placed) > len(spares) else 0.0
    report.check(bool(clusters), "spare count: no spare clusters")
    report.check(share >= SPARE_SHARE_MIN, f"spare count: {len(spares)} cells, {100 * share:.2f}% of placed cells, "
                 f"below {100 * SPARE_SHARE_MIN:.1f}%")

    # Masters: the gates by function, the flops of the design's most frequent scan type
    flop_counts = defaultdict(int)
    for name, component in components.items():
        if component["master"].startswith("SDFH") and not name.startswith("spare_"):
            flop_counts[component["master"]] += 1
    flop_master = max(sorted(flop_counts), key=lambda master: flop_counts[master], default=None)
    for number, cluster in sorted(clusters.items()):
        for role, name in cluster.items():
            master = components[name]["master"]
            if role in SPARE_GATES:
                report.check(master.startswith(SPARE_GATES[role]), f"{name} is {master}, not a {SPARE_GATES[role]}")
            else:
                report.check(master == flop_master, f"{name} is {master}, not {flop_master}")
            report.check(components[name]["status"] == "FIXED", f"{name} is {components[name]['status']}, not FIXED")

    # Inputs on the cluster's tie, outputs open, flops on the clock
    for number, cluster in sorted(clusters.items()):
        tie = pin_nets.get((cluster["tie"], "L")) if "tie" in cluster else None
        for role, name in cluster.items():
            if role == "tie":
                continue
            for pin, direction in macros[components[name]["master"]]["pins"].items():
                net = pin_nets.get((name, pin))
                if direction == "OUTPUT":
                    others = [terminal for terminal in layout["nets"].get(net, []) if terminal != (name, pin)]
                    report.check(not others, f"{name}/{pin} is connected to {net}")
                elif direction != "INPUT":
                    continue
                elif role in SPARE_FLOPS and pin == "CLK":
                    source = clock_port(net, components, pin_nets, drivers) if net else None
                    report.check(source == "clk", f"{name}/{pin} is not on a clock net ({net})")
                else:
                    report.check(tie is not None and net == tie,
                                 f"{name}/{pin} is not on the tie of cluster {number} ({net})")

    # Clusters kept together and spread over the rows
    points = []
    for number, cluster in sorted(complete.items()):
        boxes = [components[name]["box"] for name in cluster.values() if components[name]["status"]]
        if len(boxes) != len(cluster):
            continue
        west, south = min(box[0] for box in boxes), min(box[1] for box in boxes)
        east, north = max(box[2] for box in boxes), max(box[3] for box in boxes)
        span = max(east - west, north - south)
        report.check(span <= SPARE_CLUSTER_SPAN_MAX, f"spare cluster {number} spreads over {span:.1f} um")
        points.append(((west + east) / 2, (south + north) / 2))
    reach, where = farthest_site(layout["sites"], points) if points else (float("inf"), None)
    report.check(reach <= SPARE_REACH_MAX,
                 f"spare spread: row site at ({where[0]:.2f}, {where[1]:.2f}) lies {reach:.1f} um from the "
                 f"nearest cluster, limit {SPARE_REACH_MAX}" if where else "spare spread: no complete cluster")

    exempt = {cluster[role] for cluster in complete.values() for role in SPARE_FLOPS}
    summary = (f"spares {len(clusters)} clusters, {len(spares)} cells, {100 * share:.2f}% of {len(placed)} "
               f"placed cells ({100 * share_without:.2f}% of the others), farthest site {reach:.1f} um")
    return exempt, summary


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file, read with the files it sources; later ones override earlier ones")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", action="store_true", help="check the spare cell clusters")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        macros, layers = read_lef(args.lef)
        layout = read_def(args.def_file, macros)
    except (OSError, ParseError, ValueError, IndexError, UnicodeDecodeError, RecursionError) as error:
        print(f"check_floorplan: cannot read input: {error}")
        return 2

    report = Report()
    check_common(report, layout, settings, macros, layers, args.level)
    exempt, spare_summary = check_spares(report, layout, macros) if args.spares else (frozenset(), None)
    if args.level == "lane":
        figure = check_lane(report, layout, settings, macros, layers)
        summary = f"utilization {figure:.3f}"
    else:
        figure = check_top(report, layout, settings, macros, layers)
        summary = "channels " + ", ".join(f"{gap:.2f}" for gap in figure or []) + " um"
    lengths = check_scan(report, layout, settings, macros, args.level, exempt)
    summary += f", scan chains {lengths}"
    if spare_summary:
        summary += f", {spare_summary}"

    for failure in report.failures[:50]:
        print(f"FAIL {failure}")
    if len(report.failures) > 50:
        print(f"... and {len(report.failures) - 50} more")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"{verdict} {layout['design']}: {report.passes} checks passed, {len(report.failures)} failed; {summary}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
