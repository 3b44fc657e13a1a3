#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : sign-off power by macro, unit and kind of cell
# ------------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

SUM_TOLERANCE_MW = 0.1
PIN_TOLERANCE_MW = 0.001

# Instance-name prefixes of the units, as the RTL names them, the most
# specific first
LANE_UNITS = [(name, name, "staging") for name in ("u_src_sram", "u_ref_sram", "u_dst_sram")] + \
             [(name, name, "datapath") for name in ("u_in", "u_seq", "u_align", "u_fill", "u_crc", "u_cmp", "u_delta",
                                                    "u_merge", "u_out", "u_feedthrough")]
TOP_UNITS = [
    ("u_slice.u_collect.u_write", "slice ports", "unit"),
    ("u_slice.u_dist", "lane buses", "unit"),
    ("u_slice.u_collect", "lane buses", "unit"),
    ("u_slice", "slice ports", "unit"),
    ("u_dq", "descriptor queue u_dq", "unit"),
    ("u_xlat", "translator u_xlat", "unit"),
    ("u_order", "ordering check u_order", "unit"),
    ("u_lines", "line release u_lines", "unit"),
    ("u_cpl", "completion unit u_cpl", "unit"),
]
LEVEL_OWN = "ports, reset and scan"
TRUNK = "clock trunk"
LANE_BUSES = "lane buses"
LANES = "lanes"

KINDS = ("clock", "register", "combinational", "macro")
KIND_TITLES = {"clock": "clock tree", "register": "registers", "combinational": "combinational", "macro": "macros"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror or error}")
    except (UnicodeDecodeError, EOFError, gzip.BadGzipFile):
        raise InputError(f"{path}: cannot be read as text")


# ------------------------------------------------------------------------------
# Sign-off folder
# ------------------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
        power = report["checks"]["power"]
        figures = {name: figure["value"] for name, figure in power["figures"].items()}
        total = float(figures["power_mw"])
    except json.JSONDecodeError:
        raise InputError(f"{path}: not JSON")
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no power figures (the power item did not pass)")
    if power.get("status") != "pass":
        raise InputError(f"{path}: the power item is {power.get('status')}")
    return {"name": report.get("name"), "top": report.get("top"), "power_mw": total, "figures": figures,
            "notes": power.get("notes", [])}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        raise InputError(f"{path}:{len(lines)}: the file ends inside a line, so it is cut short")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: no header line")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"{path}:{number}: {fields[0]} has a total unlike the sum of its parts")
        if fields[0] in instances:
            raise InputError(f"{path}:{number}: {fields[0]} given twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    return instances


ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.fullmatch(line)
        try:
            if not match:
                raise ValueError
            density, duty = float(match[2]), float(match[3])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
        activity[match[1].replace("\\[", "[").replace("\\]", "]")] = (density, duty)
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_clock_cells(folder):
    """Cells whose output carries a clock, as sign-off's power item groups them."""
    path = folder / "power" / "clocks.log"
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: the clock session did not finish")
    return set(re.findall(r"^GROUP clock (\S+)$", text, re.M))


def library_paths(folder):
    path = folder / "power" / "power.tcl"
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise InputError(f"{path}: no list of Liberty files")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match[1])]
    # Macro views are taken from the folder itself, so that a copy of it reads its own
    cells = [path for path in paths if not re.fullmatch(r"macro\d+\.lib", path.name)]
    macros = sorted((folder / "power").glob("macro*.lib"))
    if len(macros) != len(paths) - len(cells):
        raise InputError(f"{folder / 'power'}: the macro Liberty files are not those of power.tcl")
    return cells, macros


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_SCAN = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|\bdirection\s*:\s*"?(\w+)'
                          r'|\b(ff|latch)\s*\(|(clock_gating_integrated_cell)')


def scan_cells(path, cells):
    """Each cell's pin directions and whether it is a register or a clock gate."""
    cell = pin = None
    for match in LIBERTY_SCAN.finditer(read_text(path)):
        group, name, direction, storage, gating = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"pins": {}, "kind": "combinational", "library": path})
            pin = None
        elif group in ("pin", "bus"):
            pin = re.sub(r"\[\d+\]$", "", name)
        elif group == "pg_pin":
            pin = None
        elif direction and cell is not None and pin is not None:
            cell["pins"].setdefault(pin, direction)
        elif storage and cell is not None and cell["kind"] != "clock":
            cell["kind"] = "register"
        elif gating and cell is not None:
            cell["kind"] = "clock"


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def parse_liberty(path):
    """Group tree of a small Liberty file: (kind, arguments, attributes, groups)."""
    tokens = [match[1] or match[2] or match[3] for match in LIBERTY_TOKEN.finditer(read_text(path))
              if match[1] or match[2] or match[3]]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens) or (expected and tokens[position] != expected):
            raise InputError(f"{path}: Liberty syntax near token {position}")
        position += 1
        return tokens[position - 1]

    def group_body():
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                values = []
                while tokens[position] != ";":
                    values.append(take().strip('"'))
                take(";")
                attributes[name] = " ".join(values)
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token.strip('"'))
            take(")")
            if tokens[position] == "{":
                take("{")
                groups.append((name, arguments, *group_body()))
                take("}")
            else:
                if tokens[position] == ";":
                    take(";")
                attributes[name] = arguments
        return attributes, groups

    try:
        take()
        take("(")
        while tokens[position] != ")":
            take()
        take(")")
        take("{")
        return group_body()
    except IndexError:
        raise InputError(f"{path}: the Liberty file ends inside a group")


def table_energy(group, path):
    """Mean of the rise and fall energy (pJ) of an internal_power group with flat tables."""
    energies = []
    for kind, _, attributes, _ in group[3]:
        if kind not in ("rise_power", "fall_power"):
            continue
        values = [float(value) for text in attributes.get("values", []) for value in text.replace("\\", "").split(",")]
        if not values or max(values) - min(values) > 1e-9:
            raise InputError(f"{path}: {kind} varies with slew, which the sign-off folder does not give")
        energies.append(values[0])
    if not energies:
        raise InputError(f"{path}: an internal_power group without tables")
    return sum(energies) / len(energies)


def macro_views(path):
    """Per pin of each macro with internal power: width, direction, clock flag, and (when, pJ) groups."""
    _, groups = parse_liberty(path)
    widths = {}
    for kind, arguments, fields, _ in groups:
        if kind == "type":
            widths[arguments[0]] = int(fields.get("bit_width", "1"))
    views = {}
    for kind, arguments, fields, cell_groups in groups:
        if kind != "cell":
            continue
        pins = {}
        for pin_kind, pin_arguments, pin_fields, pin_groups in cell_groups:
            if pin_kind not in ("pin", "bus"):
                continue
            width = widths.get(pin_fields.get("bus_type"), 0) if pin_kind == "bus" else 1
            if pin_kind == "bus" and not width:
                raise InputError(f"{path}: bus {pin_arguments[0]} has no bus_type of known width")
            powers = [(group[2].get("when", ""), table_energy(group, path)) for group in pin_groups
                      if group[0] == "internal_power"]
            pins[pin_arguments[0]] = {"bus": pin_kind == "bus", "width": width, "direction": pin_fields.get("direction"),
                                      "clock": pin_fields.get("clock") == "true", "power": powers}
        if any(pin["power"] for pin in pins.values()):
            views[arguments[0]] = {"pins": pins}
    return views


def when_probability(expression, duties, where):
    """Probability of a when condition of one pin or its negation."""
    plain = expression.replace(" ", "").replace("(", "").replace(")", "")
    if not plain:
        return 1.0
    negated = plain.startswith("!")
    name = plain.lstrip("!")
    if not re.fullmatch(r"\w+", name) or name not in duties:
        raise InputError(f"{where}: cannot evaluate the condition {expression!r}")
    return 1.0 - duties[name] if negated else duties[name]


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

NET_TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_names(expression):
    return [re.sub(r"\s+", "", token.replace("\\", "")) for token in NET_TOKEN.findall(expression) if "'" not in token]


def read_netlist(folder, cells):
    """Instances with their input and output nets, and the nets that leave the level."""
    path = folder / "layout" / "final.v"
    text = read_text(path)
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    instances, drivers, sinks = {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("", "module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if head == "assign":
            for net in net_names(statement.split("=", 1)[1]):
                sinks.setdefault(net, []).append(None)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match[1] not in cells:
            raise InputError(f"{path}: cannot read the instance statement {statement[:80]!r}")
        cell, name = match[1], match[2].replace("\\", "")
        pins = cells[cell]["pins"]
        entry = {"cell": cell, "in": [], "out": []}
        for pin, expression in PIN.findall(match[3]):
            direction = pins.get(pin)
            if direction not in ("input", "output"):
                raise InputError(f"{path}: {name} connects {pin}, which {cell} has no input or output of")
            for net in net_names(expression):
                entry["in" if direction == "input" else "out"].append((pin, net))
                if direction == "output":
                    drivers[net] = name
                else:
                    sinks.setdefault(net, []).append((name, pin))
        instances[name] = entry
    for net in list(sinks) + list(drivers):
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            sinks.setdefault(net, []).append(None)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, drivers, sinks


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def named_unit(name, units):
    for prefix, label, _ in units:
        if name.startswith(prefix + "."):
            return label
    return None


def post_order(start, children, finish, done):
    """Depth-first over a cone without recursion, since cones run deep. A loop leaves its first cell open."""
    stack, open_cells = [(start, False)], set()
    while stack:
        name, expanded = stack.pop()
        if name in done:
            continue
        if expanded:
            open_cells.discard(name)
            done[name] = finish(name)
            continue
        if name in open_cells:
            continue
        open_cells.add(name)
        stack.append((name, True))
        stack.extend((child, False) for child in children(name) if child not in done and child not in open_cells)


def attribute(instances, drivers, sinks, units, kinds, block_cells, loose):
    """The unit of every instance. Named ones take it from their prefix, registers without one belong to
    the level. A clock cell goes with the unit of its sinks, or to the trunk where they differ above the
    leaves. Other cells go with the majority of the units that their outputs feed, or else that drive them."""
    unit = {}
    for name, entry in instances.items():
        label = named_unit(name, units)
        if entry["cell"] in block_cells:
            unit[name] = LANES
        elif label:
            unit[name] = label
        elif kinds[name] in ("register", "macro"):
            unit[name] = LEVEL_OWN

    def fanout(name):
        return [sink for _, net in instances[name]["out"] for sink in sinks.get(net, [])]

    def forward_children(name):
        return [sink[0] for sink in fanout(name) if sink is not None and sink[0] not in unit]

    forward = {}

    def forward_finish(name):
        votes, leaf = Counter(), True
        for sink in fanout(name):
            if sink is None:
                continue
            if instances[sink[0]]["cell"] in block_cells:
                label = TRUNK if kinds[name] == "clock" else LANE_BUSES
            else:
                label = unit.get(sink[0]) or forward.get(sink[0])
                if kinds[sink[0]] == "clock" and sink[0] not in unit:
                    leaf = False
            if label:
                votes[label] += 1
        if not votes:
            return None
        if kinds[name] == "clock" and len(votes) > 1 and not leaf:
            return TRUNK
        return votes.most_common(1)[0][0]

    for name in instances:
        if name not in unit:
            post_order(name, forward_children, forward_finish, forward)

    def drivers_of(name):
        return [drivers[net] for _, net in instances[name]["in"] if net in drivers]

    backward = {}

    def backward_children(name):
        return [driver for driver in drivers_of(name) if driver not in unit and not forward.get(driver)]

    def backward_finish(name):
        votes = Counter(label for driver in drivers_of(name)
                        if (label := unit.get(driver) or forward.get(driver) or backward.get(driver)))
        return votes.most_common(1)[0][0] if votes else None

    for name in instances:
        if name not in unit and not forward.get(name):
            post_order(name, backward_children, backward_finish, backward)
    for name in instances:
        if name not in unit:
            unit[name] = forward.get(name) or backward.get(name) or loose
    return unit


# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

def macro_drop(report, root, given):
    """power.macro_mw of the level's sign-off configuration and its include."""
    path = root / given if given else root / "signoff" / f"{report['name']}.toml"
    merged = {}
    for _ in range(4):
        try:
            config = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
        merged = config.get("power", {}).get("macro_mw", {}) | merged
        if "include" not in config:
            return merged, path
        path = root / config["include"]
    raise InputError(f"{path}: includes nest too deep")


def macro_row(name, cell, view, row, activity, drop, where):
    duties = {}
    for pin, spec in view["pins"].items():
        for bit in range(spec["width"]):
            key = f"{name}.{pin}[{bit}]" if spec["bus"] else f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"{where}: {name} has no activity on {key.split('.')[-1]}")
            if not spec["bus"]:
                duties[pin] = activity[key][1]
    split = {"clock": 0.0, "control": 0.0, "data": row["switching"], "uncounted": 0.0}
    for pin, spec in view["pins"].items():
        for bit in range(spec["width"]):
            key = f"{name}.{pin}[{bit}]" if spec["bus"] else f"{name}.{pin}"
            density = activity[key][0]
            watts = sum(energy * 1e-12 * density * when_probability(when, duties, f"{where}: {cell}.{pin}")
                        for when, energy in spec["power"])
            # The timer takes internal power from the pin groups of a macro's Liberty only, never
            # from its bus groups, so address and data buses count for nothing in sign-off.
            if spec["bus"]:
                split["uncounted"] += watts
            elif spec["clock"]:
                split["clock"] += watts
            elif spec["direction"] == "output":
                split["data"] += watts
            else:
                split["control"] += watts
    counted = split["clock"] + split["control"] + split["data"] - row["switching"]
    if abs(counted - row["internal"]) * 1e3 > PIN_TOLERANCE_MW:
        raise InputError(f"{where}: {name} has {row['internal'] * 1e3:.4f} mW of internal power, and its pins' "
                         f"Liberty figures and activity give {counted * 1e3:.4f} mW")
    if "ce_in" in duties:
        idle = {"idle": 1.0 - duties["ce_in"]}
    elif "ren_in" in duties and "wen_in" in duties:
        idle = {"idle_read": 1.0 - duties["ren_in"], "idle_write": 1.0 - duties["wen_in"]}
    else:
        raise InputError(f"{where}: {cell} has neither ce_in nor ren_in and wen_in")
    return {"name": name, "cell": cell, "drop": drop / 1e3, "leakage": row["leakage"],
            "total": row["total"] + drop / 1e3, **split, **idle}


def level(folder, root, config, blocks):
    """Macros and units of one sign-off folder. blocks gives the total (mW) of each hardened block."""
    where = str(folder)
    report = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    clock_cells = read_clock_cells(folder)
    cell_paths, macro_paths = library_paths(folder)
    cells = {}
    for path in cell_paths + macro_paths:
        scan_cells(path, cells)
    views = {}
    for path in macro_paths:
        views |= macro_views(path)
    drops, config_path = macro_drop(report, root, config)

    block_cells = {cell for cell in cells if cell not in views and any(path == cells[cell]["library"]
                   for path in macro_paths)}
    for cell in block_cells:
        if not any(row["cell"] == cell for row in rows.values()):
            continue
        if cell not in blocks:
            raise InputError(f"{where}: {cell} is placed, and no sign-off folder of it was given")
        stated = [float(value) for value in re.findall(rf"each {cell} counts with the ([\d.]+) mW of its own run",
                                                         " ".join(report["notes"]))]
        if not stated or f"{blocks[cell]:.4g}" != f"{stated[0]:.4g}":
            raise InputError(f"{where}: sign-off counts each {cell} with {stated[0] if stated else 'no'} mW, "
                             f"and its sign-off folder gives {blocks[cell]:.4g} mW")

    instances, drivers, sinks = read_netlist(folder, cells)
    missing = sorted(set(instances) - set(rows))
    if missing:
        raise InputError(f"{folder / 'power' / 'instances.tsv'} lacks {len(missing)} instances of the netlist, "
                         f"such as {missing[0]}")
    for name, row in rows.items():
        if name not in instances and row["total"] != 0.0:
            raise InputError(f"{where}: {name} draws power and is not in the netlist")

    kinds = {}
    for name, entry in instances.items():
        cell = entry["cell"]
        if cell in views or cell in block_cells:
            kinds[name] = "macro"
        elif name in clock_cells or cells[cell]["kind"] == "clock":
            kinds[name] = "clock"
        else:
            kinds[name] = cells[cell]["kind"]
    # Cells that lead from input ports to output ports alone are, in the lane, the feedthrough buses
    units, loose = (LANE_UNITS, "u_feedthrough") if report["top"] == "nce_lane" else (TOP_UNITS, LEVEL_OWN)
    unit = attribute(instances, drivers, sinks, units, kinds, block_cells, loose)

    macros = []
    for name in sorted(instances):
        cell = instances[name]["cell"]
        if cell in views:
            if cell not in drops:
                raise InputError(f"{config_path}: power.macro_mw gives no figure for {cell}")
            macros.append(macro_row(name, cell, views[cell], rows[name], activity, drops[cell], where))
    macro_total = {row["name"]: row["total"] for row in macros}

    table = {}
    for name, entry in instances.items():
        label = unit[name]
        figures = table.setdefault(label, dict.fromkeys(KINDS + ("total",), 0.0))
        if entry["cell"] in block_cells:
            watts = blocks[entry["cell"]] / 1e3
        else:
            watts = macro_total.get(name, rows[name]["total"])
        figures[kinds[name]] += watts
        figures["total"] += watts
    return {"folder": folder, "report": report, "macros": macros, "units": table, "unit_list": units,
            "copies": sorted(name for name, entry in instances.items() if entry["cell"] in block_cells),
            "sum_mw": sum(figures["total"] for figures in table.values()) * 1e3}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(title, header, rows, rst):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    if rst:
        lines += [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    else:
        lines += [line(header), "-" * len(rule)] + [line(row) for row in rows]
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return f"{100 * value:.1f}%"


def idle_text(row):
    if "idle" in row:
        return share(row["idle"])
    return f"{share(row['idle_read'])} / {share(row['idle_write'])}"


def engine_macros(top, lane):
    """All macros of the engine: the top's own and each lane copy's, the latter from the lane's run."""
    rows = [dict(row, copies=1) for row in top["macros"]]
    for row in lane["macros"] if lane else []:
        rows.append(dict(row, copies=len(top["copies"]), name=f"u_laneN.{row['name']}"))
    return rows


def macro_table(top, lane, rst):
    header = ["macro", "copies", "clock pins", "control, address", "data", "drop assumption", "leakage",
              "total", "idle", "address, data in, not counted"]
    rows, sums = [], Counter()
    for row in engine_macros(top, lane):
        rows.append([row["name"], row["copies"], mw(row["clock"]), mw(row["control"]), mw(row["data"]),
                     mw(row["drop"]), mw(row["leakage"]), mw(row["total"]), idle_text(row), mw(row["uncounted"])])
        for key in ("clock", "control", "data", "drop", "leakage", "total", "uncounted"):
            sums[key] += row[key] * row["copies"]
        sums["count"] += row["copies"]
    rows.append([f"all {sums['count']} macros", "", mw(sums["clock"]), mw(sums["control"]), mw(sums["data"]),
                 mw(sums["drop"]), mw(sums["leakage"]), mw(sums["total"]), "", mw(sums["uncounted"])])
    return table("Macros (mW; idle: share of cycles without an access, read / write for register files)",
                 header, rows, rst), sums


def unit_rows(result):
    order = [label for _, label, _ in result["unit_list"]]
    labels = list(dict.fromkeys(order + [LEVEL_OWN, TRUNK, LANES]))
    labels += sorted(set(result["units"]) - set(labels))
    return [label for label in labels if label in result["units"]]


def unit_table(result, rst, title):
    header = ["unit", "clock tree", "registers", "combinational", "macros", "total"]
    classes = {label: group for _, label, group in result["unit_list"]}
    rows, subtotals = [], {}
    for label in unit_rows(result):
        figures = result["units"][label]
        name = f"{label} ({len(result['copies'])} x lane run)" if label == LANES else label
        rows.append([name] + [mw(figures[kind]) for kind in KINDS + ("total",)])
        group = classes.get(label, "shared")
        subtotal = subtotals.setdefault(group, Counter())
        for kind in KINDS + ("total",):
            subtotal[kind] += figures[kind]
    if "staging" in subtotals:
        for group in ("datapath", "staging", "shared"):
            if group in subtotals:
                rows.append([f"{group}, subtotal"] + [mw(subtotals[group][kind]) for kind in KINDS + ("total",)])
    total = Counter()
    for figures in result["units"].values():
        total.update(figures)
    rows.append(["total"] + [mw(total[kind]) for kind in KINDS + ("total",)])
    return table(title, header, rows, rst)


def engine_kinds(top, lane):
    """Engine power by kind of cell, each lane copy counted with the lane's figures."""
    copies = len(top["copies"])
    kinds = Counter()
    for label, figures in top["units"].items():
        if label != LANES:
            kinds.update({kind: figures[kind] for kind in KINDS})
    for figures in lane["units"].values() if lane else []:
        kinds.update({kind: copies * figures[kind] for kind in KINDS})
    return kinds


def engine_table(top, lane, sums, rst):
    kinds = engine_kinds(top, lane)
    other = sums["control"] + sums["data"] + sums["leakage"]
    rows = [["clock tree", mw(kinds["clock"])], ["registers", mw(kinds["register"])],
            ["combinational", mw(kinds["combinational"])],
            ["SRAM macros, clock pins", mw(sums["clock"])], ["SRAM macros, drop assumption", mw(sums["drop"])],
            ["SRAM macros, other pins and leakage", mw(other)],
            ["engine", mw(sum(kinds.values()))]]
    return table("Engine by kind (mW, each lane copy counted with the lane run)", ["kind", "power"], rows, rst)


def comparison(base, this, base_label, this_label, rst):
    """One table of both builds, with what the second gives back against the first."""
    rows = []

    def row(item, before, after):
        rows.append([item, mw(before), mw(after), mw(before - after)])

    base_macros = {row["name"]: row for row in engine_macros(base["top"], base["lane"])}
    this_macros = {row["name"]: row for row in engine_macros(this["top"], this["lane"])}
    for name in dict.fromkeys(list(base_macros) + list(this_macros)):
        before, after = base_macros.get(name, {}), this_macros.get(name, {})
        copies = max(before.get("copies", 0), after.get("copies", 0))
        for key, what in (("clock", "clock pins"), ("total", "total")):
            row(f"{name} x {copies}, {what}", copies * before.get(key, 0.0), copies * after.get(key, 0.0))

    for level_name in ("lane", "top"):
        old, new = base[level_name], this[level_name]
        if not old or not new:
            continue
        for label in dict.fromkeys(unit_rows(old) + unit_rows(new)):
            row(f"{level_name} {label}", old["units"].get(label, {}).get("total", 0.0),
                new["units"].get(label, {}).get("total", 0.0))
        row(f"{level_name}, total", old["sum_mw"] / 1e3, new["sum_mw"] / 1e3)

    before, after = engine_kinds(base["top"], base["lane"]), engine_kinds(this["top"], this["lane"])
    for kind in KINDS:
        row(f"engine {KIND_TITLES[kind]}", before[kind], after[kind])
    row("engine", sum(before.values()), sum(after.values()))
    return table("Against the base (mW, given back: the base less this build)",
                 ["item", base_label, this_label, "given back"], rows, rst)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def build(top_folder, lane_folder, root, top_config, lane_config):
    lane = None
    blocks = {}
    if lane_folder:
        lane = level(lane_folder, root, lane_config, {})
        blocks[lane["report"]["top"]] = lane["report"]["power_mw"]
    top = level(top_folder, root, top_config, blocks)
    return {"top": top, "lane": lane}


def check_sums(result, tag):
    failures = []
    for level_name in ("lane", "top"):
        found = result[level_name]
        if not found:
            continue
        signed = found["report"]["power_mw"]
        print(f"{tag}_{level_name}_groups_mw {found['sum_mw']:.3f}")
        print(f"{tag}_{level_name}_signoff_mw {signed:.3f}")
        split = found["report"]["figures"]
        print(f"{tag}_{level_name}_signoff_split_mw " + " ".join(
            f"{kind} {split.get(kind + '_power_mw', float('nan')):.3f}"
            for kind in ("clock", "sequential", "combinational", "macro")))
        if abs(found["sum_mw"] - signed) > SUM_TOLERANCE_MW:
            failures.append(f"{found['report']['top']}: the groups add up to {found['sum_mw']:.3f} mW, and sign-off "
                            f"gives {signed:.3f} mW ({found['folder']})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by macro, unit and kind of cell.")
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--lane", type=Path, help="sign-off folder of the lane, whose run counts for each copy")
    parser.add_argument("--base-top", type=Path, help="sign-off folder of the top of a build to compare against")
    parser.add_argument("--base-lane", type=Path)
    parser.add_argument("--label", help="name of the build in the tables")
    parser.add_argument("--base-label")
    parser.add_argument("--top-config", help="sign-off configuration of the top, if not signoff/NAME.toml")
    parser.add_argument("--lane-config")
    parser.add_argument("--base-top-config")
    parser.add_argument("--base-lane-config")
    parser.add_argument("--root", type=Path, default=Path("."), help="project folder of the configurations")
    parser.add_argument("--rst", action="store_true", help="print the tables in reStructuredText")
    args = parser.parse_args()
    if args.base_lane and not args.base_top:
        parser.error("--base-lane needs --base-top")

    failures = []
    try:
        this = build(args.top, args.lane, args.root, args.top_config, args.lane_config)
        base = build(args.base_top, args.base_lane, args.root, args.base_top_config,
                     args.base_lane_config) if args.base_top else None
    except InputError as error:
        print(f"power_breakdown: FAIL {error}")
        return 1

    label = args.label or this["top"]["report"]["name"]
    print(f"Power of {label} at the workload ({args.top}" + (f", {args.lane}" if args.lane else "") + ")\n")
    macros, sums = macro_table(this["top"], this["lane"], args.rst)
    print(macros)
    if this["lane"]:
        print(unit_table(this["lane"], args.rst, "Lane units, one lane (mW)"))
    print(unit_table(this["top"], args.rst, "Top units (mW)"))
    print(engine_table(this["top"], this["lane"], sums, args.rst))
    failures += check_sums(this, "power")
    print(f"power_sram_mw {sums['total'] * 1e3:.3f}")
    print(f"power_sram_clock_pins_mw {sums['clock'] * 1e3:.3f}")
    print(f"power_sram_drop_mw {sums['drop'] * 1e3:.3f}")
    print(f"power_sram_other_mw {(sums['control'] + sums['data'] + sums['leakage']) * 1e3:.3f}")
    print(f"power_sram_uncounted_mw {sums['uncounted'] * 1e3:.3f}")
    if base:
        base_label = args.base_label or base["top"]["report"]["name"]
        print()
        print(comparison(base, this, base_label, label, args.rst))
        failures += check_sums(base, "base")

    for failure in failures:
        print(f"power_breakdown: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
