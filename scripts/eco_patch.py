#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py : functional patch from a new netlist onto a routed one
# ------------------------------------------------------------------------------
"""Compare the routed netlist with the netlist synthesized from the changed
RTL and write the database edits that bring the changed registers' fan-in
cones into the routed design.

Nets of both netlists are numbered by structure: a register, macro or port
output is named by its instance and pin, and a gate's output by its function
and the numbers of its inputs. Buffers pass their input's number on, and two
inverters in a row cancel. A net of the new netlist whose number exists in the
routed one is taken from there. A net that structure does not pair may be
paired with a routed net of the same value on shared random sources, and the
pair stands only if the two agree on the whole truth table of their sources
(20 at most). Every other gate of a changed cone is copied. Registers keep
their names across synthesis and layout, which makes the match possible.
Of routed nets that structure makes equal, the first name in sorted order is
taken, unless the list of kept branches names another for a gate.
Sign-off proves the patched netlist equal to the new one.
"""

import argparse
import collections
import os
import subprocess
import tempfile
import re
import sys

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

Inst = collections.namedtuple("Inst", "name master pins")

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(),.;=]|\[|\]|:|\{|\}")


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("eco_patch: no module %s in %s" % (top, path))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    ports = {}
    insts = {}
    aliases = []
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            direction, bus, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if bus:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports["%s[%d]" % (name, bit)] = direction
                else:
                    ports[name] = direction
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement, re.S)
            if not match:
                sys.exit("eco_patch: unread assign in %s: %s" % (path, statement[:80]))
            aliases.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit("eco_patch: unread statement in %s: %s" % (path, statement[:80]))
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net:
                pins[pin] = clean(net)
        insts[clean(name)] = Inst(clean(name), master, pins)
    return ports, insts, aliases


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


FUNCTION = re.compile(r"^(.*?)(x\d+(?:p\d+)?f?)?_ASAP7_75t_(?:R|L|SL)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR2|MAJ)$")
GROUPED = re.compile(r"^(AO|OA)I?\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SE", "SI"}


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def read_liberty_functions(paths):
    """Output pin functions by cell function, as Python expressions"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = function(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"(\w+)\s*'", r"!\1", text)
                    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# ------------------------------------------------------------------------------
# Structural numbering
# ------------------------------------------------------------------------------

class Numbering:
    def __init__(self):
        self.ids = {}
        self.keys = []

    def intern(self, key):
        if key[0] == "INV":
            inner = self.keys[key[1]]
            if inner[0] == "INV":
                return inner[1]
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]


class Design:
    def __init__(self, path, top, directions, macros):
        self.ports, self.insts, aliases = read_netlist(path, top)
        self.directions = directions
        self.macros = macros
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst in self.insts.values():
            pins = directions.get(inst.master)
            if pins is None:
                sys.exit("eco_patch: no LEF view of %s (%s)" % (inst.master, inst.name))
            for pin, net in inst.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    sys.exit("eco_patch: %s has no pin %s" % (inst.master, pin))
                if direction == "OUTPUT":
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads[net].append((inst.name, pin))
        # An assign joins an output port to the net that drives it
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
            self.loads[right].append(("<port>", left))

    def simulate(self, functions, source_value, memo):
        """Bit-parallel values of every net from the sources' values"""
        order = []
        state = {}
        for start in list(self.driver) + list(self.loads):
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                key, children = self.key_of(net)
                if key[0] == "GATE" or key[0] == "ALIAS":
                    waiting = [child for child in children if child not in memo]
                    if waiting:
                        if state.get(net) == "open":
                            sys.exit("eco_patch: combinational loop at %s" % net)
                        state[net] = "open"
                        stack.extend(waiting)
                        continue
                stack.pop()
                memo[net] = self.evaluate(net, key, children, functions, source_value, memo)
        return memo

    def evaluate(self, net, key, children, functions, source_value, memo):
        if key[0] == "CONST":
            return source_value(("CONST", key[1]))
        if key[0] in ("PORT", "FLOAT", "Q"):
            return source_value(key)
        if key[0] == "ALIAS":
            return memo[children[0]]
        _, kind, out_pin, inputs = key
        expression = functions.get(kind, {}).get(out_pin)
        if expression is None:
            sys.exit("eco_patch: no Liberty function of %s/%s" % (kind, out_pin))
        values = {pin: memo[child] for pin, child in zip(inputs, children)}
        result = eval(expression, {"__builtins__": {}}, values)
        return result & source_value(("MASK",))

    def truth_table(self, net, functions, sources):
        """Value of a net over every assignment of its sources, which are
        given in order; source i is bit i of the assignment's index."""
        size = 1 << len(sources)
        mask = (1 << size) - 1
        columns = {}
        for index, key in enumerate(sources):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            value = 0
            for start in range(0, size, 2 * block):
                value |= pattern << start
            columns[key] = value & mask

        def source_value(key):
            if key == ("MASK",):
                return mask
            if key[0] == "CONST":
                return mask if key[1] == "1'b1" else 0
            return columns[key]

        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, children = self.key_of(current)
            if key[0] in ("GATE", "ALIAS"):
                waiting = [child for child in children if child not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
            stack.pop()
            memo[current] = self.evaluate(current, key, children, functions, source_value, memo)
        return memo[net]

    def write_cone(self, net, functions, sources, path):
        """The cone of a net as a BLIF model over its sources, for a proof"""
        source_names = {key: "s%d" % index for index, key in enumerate(sources)}
        names = {}
        lines = [".model cone", ".inputs " + " ".join(source_names[key] for key in sources), ".outputs o"]
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in names:
                continue
            key, children = self.key_of(current)
            if key[0] == "CONST":
                names[current] = "c_" + ("1" if key[1] == "1'b1" else "0")
            elif key[0] in ("PORT", "FLOAT", "Q"):
                names[current] = source_names[key]
            else:
                names[current] = "n%d" % len(names)
                order.append((current, key, children))
                stack.extend(children)
        lines += [".names c_1", "1", ".names c_0"]
        for current, key, children in order:
            inputs = [names[child] for child in children]
            if key[0] == "ALIAS":
                lines += [".names %s %s" % (inputs[0], names[current]), "1 1"]
                continue
            _, kind, out_pin, pins = key
            expression = functions[kind][out_pin]
            lines.append(".names %s %s" % (" ".join(inputs), names[current]))
            for row in range(1 << len(pins)):
                values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
                if eval(expression, {"__builtins__": {}}, values) & 1:
                    lines.append("".join(str((row >> index) & 1) for index in range(len(pins))) + " 1")
        lines += [".names %s o" % names[net], "1 1", ".end"]
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def support(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, children = self.key_of(current)
            if key[0] not in ("GATE", "ALIAS"):
                memo[current] = frozenset([key]) if key[0] != "CONST" else frozenset()
                stack.pop()
                continue
            waiting = [child for child in children if child not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            memo[current] = frozenset().union(*[memo[child] for child in children])
        return memo[net]

    def is_boundary(self, inst):
        return bool(SEQUENTIAL.match(inst.master)) or inst.master in self.macros

    def number(self, net, numbering, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, children = self.key_of(current)
            waiting = [child for child in children if child not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            memo[current] = self.build(current, key, children, numbering, memo)
        return memo[net]

    def key_of(self, net):
        if net in ("1'b0", "1'b1"):
            return ("CONST", net), []
        if net in self.alias:
            return ("ALIAS",), [self.alias[net]]
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("PORT", net), []
            return ("FLOAT", net), []
        name, pin = self.driver[net]
        inst = self.insts[name]
        if self.is_boundary(inst):
            return ("Q", name, pin), []
        kind = function(inst.master)
        if kind.startswith("TIEHI"):
            return ("CONST", "1'b1"), []
        if kind.startswith("TIELO"):
            return ("CONST", "1'b0"), []
        inputs = sorted(p for p in inst.pins if p != pin and self.directions[inst.master].get(p) != "OUTPUT")
        return ("GATE", kind, pin, tuple(inputs)), [inst.pins[p] for p in inputs]

    def build(self, net, key, children, numbering, memo):
        if key[0] in ("CONST", "PORT", "FLOAT", "Q"):
            return numbering.intern(key)
        if key[0] == "ALIAS":
            return memo[children[0]]
        _, kind, out_pin, inputs = key
        values = [memo[child] for child in children]
        if kind in BUFFERS:
            return values[0]
        if kind == "INV":
            return numbering.intern(("INV", values[0]))
        if SYMMETRIC.match(kind):
            operands = tuple(sorted(values))
        elif GROUPED.match(kind):
            groups = collections.defaultdict(list)
            for pin, value in zip(inputs, values):
                groups[re.sub(r"\d+$", "", pin)].append(value)
            operands = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
        else:
            operands = tuple(zip(inputs, values))
        return numbering.intern(("GATE", kind, out_pin, operands))


def reaches(design, net, memo, source):
    """Whether the cone of a net holds a source for which source(net, key) holds"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key, children = design.key_of(current)
        if source(current, key):
            memo[current] = True
            stack.pop()
            continue
        if key[0] != "GATE" and key[0] != "ALIAS":
            memo[current] = False
            stack.pop()
            continue
        waiting = [child for child in children if child not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        stack.pop()
        memo[current] = any(memo[child] for child in children)
    return memo[net]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[], help="cell functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the net match")
    parser.add_argument("--proof-sources", type=int, default=20,
                        help="most sources of a pair whose truth tables are compared; wider pairs are proved by ABC")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the proofs of wide pairs")
    parser.add_argument("--macro", action="append", default=[], help="masters taken as boundaries")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="master of an inverter on a routed net")
    parser.add_argument("--branches", help="branches kept from an earlier patch, a gate and its branch a line")
    parser.add_argument("--tcl", required=True, help="database edits")
    parser.add_argument("--plan", required=True, help="plan of the change")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    macros = set(args.macro)
    routed = Design(args.routed, args.top, directions, macros)
    new = Design(args.new, args.top, directions, macros)

    numbering = Numbering()
    routed_memo = {}
    for net in sorted(set(routed.driver) | set(routed.loads)):
        routed.number(net, numbering, routed_memo)

    # Each number's net in the routed design, the one nearest its driving gate.
    # Nets driven alike (the resizer's clones of an inverter, say) are equal
    # branches, of which the first name in sorted order is taken.
    equal_branches = collections.defaultdict(list)
    for net in sorted(routed_memo):
        if net in ("1'b0", "1'b1") or net in routed.alias:
            continue
        driver = routed.driver.get(net)
        through_buffer = bool(driver and function(routed.insts[driver[0]].master) in BUFFERS)
        equal_branches[routed_memo[net]].append((through_buffer, net))
    for value, entries in equal_branches.items():
        nearest = min(through_buffer for through_buffer, _ in entries)
        equal_branches[value] = [net for through_buffer, net in entries if through_buffer == nearest]
    routed_net = {value: branches[0] for value, branches in equal_branches.items()}

    # Branches kept from an earlier patch
    kept_branches = []
    kept_by_value = {}
    if args.branches:
        for line in open(args.branches):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit("eco_patch: %s: a line names a gate and a branch: %s" % (args.branches, line.strip()))
            gate, branch = words
            value = routed_memo.get(branch)
            if value is None or branch not in equal_branches.get(value, []) or len(equal_branches[value]) < 2:
                sys.exit("eco_patch: %s: %s is not one of several equal branches" % (args.branches, branch))
            if kept_by_value.setdefault(value, branch) != branch:
                sys.exit("eco_patch: %s: %s and %s are kept for one net" % (args.branches, kept_by_value[value], branch))
            routed_net[value] = branch
            kept_branches.append((gate, branch, value))

    new_memo = {}
    for net in sorted(set(new.driver) | set(new.loads)):
        new.number(net, numbering, new_memo)

    # Nets that structure does not pair are paired by value: both designs are
    # simulated on the same random source values, a quarter of them at each
    # of four densities, and a pair must read the same sources and agree on
    # their whole truth table. Random values alone once paired a decode with
    # another function of its sources that differs in a few assignments.
    import hashlib
    import random
    functions = read_liberty_functions(args.liberty)
    mask = (1 << args.patterns) - 1
    densities = (0.5, 0.1, 0.9, 0.3)

    def source_value(key, cache={}):
        if key == ("MASK",):
            return mask
        if key[0] == "CONST":
            return mask if key[1] == "1'b1" else 0
        if key not in cache:
            seed = int(hashlib.sha256(repr(key[1:]).encode()).hexdigest()[:16], 16)
            generator = random.Random(seed)
            value = 0
            quarter = args.patterns // len(densities)
            for index, density in enumerate(densities):
                for bit in range(quarter):
                    if generator.random() < density:
                        value |= 1 << (index * quarter + bit)
            cache[key] = value
        return cache[key]

    routed_values = routed.simulate(functions, source_value, {})
    new_values = new.simulate(functions, source_value, {})
    routed_by_value = collections.defaultdict(list)
    for net, value in routed_values.items():
        if net in ("1'b0", "1'b1") or net in routed.alias:
            continue
        routed_by_value[value].append(net)
    routed_support = {}
    new_support = {}
    proof_dir = tempfile.mkdtemp(prefix="eco_patch_")
    proofs = [0]

    def prove_pair(net, candidate, sources, complement):
        """Combinational equivalence of the two cones by ABC's cec"""
        left = os.path.join(proof_dir, "new.blif")
        right = os.path.join(proof_dir, "routed.blif")
        new.write_cone(net, functions, sources, left)
        routed.write_cone(candidate, functions, sources, right)
        if complement:
            with open(right) as cone:
                text = cone.read()
            text = text.replace(".names %s o\n1 1" % text.split(".names ")[-1].split()[0],
                                ".names %s o\n0 1" % text.split(".names ")[-1].split()[0])
            with open(right, "w") as cone:
                cone.write(text)
        try:
            result = subprocess.run([args.abc, "-c", "cec %s %s" % (left, right)], capture_output=True,
                                    text=True, timeout=120)
        except subprocess.TimeoutExpired:
            return False
        if "Networks are equivalent" not in result.stdout:
            return False
        proofs[0] += 1
        return True
    value_pairs = [0]
    refuted = [0]
    pair_log = []

    # A value with few ones or few zeros (a wide decode, say) says little, since
    # other functions of the same sources share it; such nets are copied.
    least_count = args.patterns // 64

    def paired_by_value(net, value=None):
        wanted_value = new_values[net] if value is None else value
        ones = bin(wanted_value).count("1")
        if ones < least_count or args.patterns - ones < least_count:
            return None
        candidates = routed_by_value.get(wanted_value, [])
        if not candidates:
            return None
        wanted = new.support(net, new_support)
        if not wanted:
            return None
        sources = sorted(wanted)
        small = len(sources) <= args.proof_sources
        if small:
            table = new.truth_table(net, functions, sources)
            if value is not None:
                table ^= (1 << (1 << len(sources))) - 1
        best = None
        for candidate in candidates:
            if routed.support(candidate, routed_support) != wanted:
                continue
            # A pair stands only on the whole truth table of its sources, or on
            # a proof where they are too many to list
            if small:
                proved = routed.truth_table(candidate, functions, sources) == table
            else:
                proved = prove_pair(net, candidate, sources, value is not None)
            if not proved:
                refuted[0] += 1
                continue
            driver = routed.driver.get(candidate)
            through_buffer = driver and function(routed.insts[driver[0]].master) in BUFFERS
            if best is None or not through_buffer:
                best = candidate
                if not through_buffer:
                    break
        if best is not None:
            value_pairs[0] += 1
            pair_log.append((net, best, len(wanted), ones))
        return best

    # Registers and macros of the new netlist that the routed one lacks
    added_registers = sorted(name for name, inst in new.insts.items()
                             if new.is_boundary(inst) and name not in routed.insts)
    for name in added_registers:
        if new.insts[name].master in macros:
            sys.exit("eco_patch: a new macro (%s) is out of scope" % name)

    # Nets of the new netlist that depend on an added register
    added_outputs = {numbering.ids[("Q", name, pin)]
                     for name in added_registers
                     for pin, net in new.insts[name].pins.items()
                     if directions[new.insts[name].master].get(pin) == "OUTPUT"
                     and ("Q", name, pin) in numbering.ids}
    depends = {}

    def depends_on_added(net):
        return reaches(new, net, depends, lambda current, key: new_memo[current] in added_outputs)

    # Registers of the routed netlist that the new one lacks, and the routed
    # nets that read one of them
    removed_registers = sorted(name for name, inst in routed.insts.items()
                               if routed.is_boundary(inst) and inst.master not in macros
                               and name not in new.insts)
    for name in removed_registers:
        if not function(routed.insts[name].master).startswith(("DFF", "SDF")):
            sys.exit("eco_patch: a removed %s (%s) is out of scope" % (routed.insts[name].master, name))
    removed_set = set(removed_registers)
    reads_removed = {}

    def depends_on_removed(net):
        return reaches(routed, net, reads_removed, lambda current, key: key[0] == "Q" and key[1] in removed_set)

    # Sinks: register and macro inputs, and output ports. A sink changes when
    # its new cone reads an added register or its routed cone a removed one.
    changed = []
    differing = 0
    for name, inst in sorted(new.insts.items()):
        if not new.is_boundary(inst) or name in added_registers:
            continue
        for pin, net in sorted(inst.pins.items()):
            if directions[inst.master].get(pin) == "OUTPUT" or pin in CLOCK_PINS:
                continue
            old_net = routed.insts[name].pins.get(pin) if name in routed.insts else None
            same = old_net is not None and routed_memo.get(old_net) == new_memo[net]
            if same:
                continue
            if depends_on_added(net) or (old_net is not None and depends_on_removed(old_net)):
                changed.append((name, pin, net))
            else:
                differing += 1
    for port, direction in sorted(new.ports.items()):
        if direction != "output":
            continue
        net = new.alias.get(port, port)
        old_net = routed.alias.get(port, port)
        if net in new_memo and (depends_on_added(net) or (old_net in routed.driver and depends_on_removed(old_net))):
            changed.append(("<port>", port, net))
    if any(name == "<port>" for name, _, _ in changed):
        sys.exit("eco_patch: a changed output port is out of scope")

    # Copy of each cone, reusing routed nets by number
    new_nets = {}
    inverters = {}
    copies = {}
    copy_order = []
    copy_outputs = collections.defaultdict(set)
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s%s_%d" % (args.prefix, kind, counter[0])

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_nets:
                stack.pop()
                continue
            value = new_memo[current]
            if value in routed_net:
                new_nets[current] = ("old", routed_net[value])
                stack.pop()
                continue
            paired = paired_by_value(current) if current in new_values else None
            if paired is not None:
                new_nets[current] = ("old", paired)
                stack.pop()
                continue
            # The complement of a routed net costs one inverter
            paired = paired_by_value(current, new_values[current] ^ mask) if current in new_values else None
            if paired is not None:
                new_nets[current] = ("new", fresh("net"))
                inverters[current] = (fresh("cell"), paired)
                stack.pop()
                continue
            if current in new.alias:
                target = new.alias[current]
                if target not in new_nets:
                    stack.append(target)
                    continue
                new_nets[current] = new_nets[target]
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                sys.exit("eco_patch: net %s of the new netlist has no driver and no match" % current)
            name, pin = driver
            inst = new.insts[name]
            if name in added_registers:
                new_nets[current] = ("new", fresh("net"))
                stack.pop()
                continue
            if new.is_boundary(inst):
                sys.exit("eco_patch: register %s of the new netlist has no match in the routed one" % name)
            inputs = [n for p, n in inst.pins.items() if directions[inst.master].get(p) != "OUTPUT"]
            if function(inst.master) in BUFFERS:
                if inputs[0] not in new_nets:
                    stack.append(inputs[0])
                    continue
                new_nets[current] = new_nets[inputs[0]]
                stack.pop()
                continue
            waiting = [n for n in inputs if n not in new_nets]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            new_nets[current] = ("new", fresh("net"))
            # A gate of two outputs (a full adder) is copied once, and drives
            # only the nets that were copied from it
            if name not in copies:
                copies[name] = fresh("cell")
                copy_order.append(name)
            copy_outputs[name].add(current)
        return new_nets[net]

    for name in added_registers:
        inst = new.insts[name]
        for pin, net in inst.pins.items():
            if directions[inst.master].get(pin) != "OUTPUT" and pin not in CLOCK_PINS:
                resolve(net)
    for name, pin, net in changed:
        resolve(net)
    for name in added_registers:
        for pin, net in new.insts[name].pins.items():
            if directions[new.insts[name].master].get(pin) == "OUTPUT":
                resolve(net)

    # Copied gates behind each register input
    def copied_behind(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or new_nets.get(current, ("old",))[0] == "old":
                continue
            seen.add(current)
            driver = new.driver.get(current)
            if driver and driver[0] in copies:
                inst = new.insts[driver[0]]
                stack.extend(n for p, n in inst.pins.items() if directions[inst.master].get(p) != "OUTPUT")
        return sum(1 for current in seen if new.driver.get(current, ("",))[0] in copies)

    cone_sizes = []
    for name in added_registers:
        for pin, net in sorted(new.insts[name].pins.items()):
            if directions[new.insts[name].master].get(pin) != "OUTPUT" and pin not in CLOCK_PINS:
                cone_sizes.append(("%s/%s" % (name, pin), copied_behind(net)))
    for name, pin, net in changed:
        cone_sizes.append(("%s/%s" % (name, pin), copied_behind(net)))

    # Inputs of the patch on one of several equal branches
    branch_choices = []

    def note_branch(gate, cell, pin, net):
        value = new_memo[net]
        if value not in routed_net or len(equal_branches[value]) < 2:
            return
        taken = routed_net[value]
        rule = "kept" if value in kept_by_value else "sorted"
        branch_choices.append((gate, cell, pin, taken, rule, equal_branches[value]))

    for name in copy_order:
        inst = new.insts[name]
        for pin, net in sorted(inst.pins.items()):
            if directions[inst.master].get(pin) != "OUTPUT":
                note_branch(name, copies[name], pin, net)
    for name in added_registers:
        inst = new.insts[name]
        for pin, net in sorted(inst.pins.items()):
            if directions[inst.master].get(pin) != "OUTPUT" and pin not in CLOCK_PINS:
                note_branch(name, name, pin, net)
    for name, pin, net in changed:
        note_branch(name, name, pin, net)
    for gate, branch, value in kept_branches:
        if not any(choice[0] == gate and choice[3] == branch for choice in branch_choices):
            sys.exit("eco_patch: %s: gate %s reads no net of branch %s" % (args.branches, gate, branch))

    # Routed gates left without a load once the changed sinks are moved
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    reused = {value for kind, value in new_nets.values() if kind == "old"}
    reused |= {paired for _, paired in inverters.values()}
    removed = []
    dead_nets = []
    work = []
    for name in removed_registers:
        inst = routed.insts[name]
        removed.append(name)
        dead_nets.extend(n for p, n in inst.pins.items() if directions[inst.master].get(p) == "OUTPUT")
        for pin, input_net in inst.pins.items():
            if directions[inst.master].get(pin) != "OUTPUT" and pin not in CLOCK_PINS:
                load_count[input_net] -= 1
                work.append(input_net)
    for name, pin, net in changed:
        old_net = routed.insts[name].pins.get(pin)
        if old_net is None:
            continue
        load_count[old_net] -= 1
        work.append(old_net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in reused or net in routed.ports or net in ("1'b0", "1'b1"):
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        inst = routed.insts[driver[0]]
        if routed.is_boundary(inst) or inst.name in removed:
            continue
        outputs = [n for p, n in inst.pins.items() if directions[inst.master].get(p) == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 or n in reused for n in outputs):
            continue
        removed.append(inst.name)
        dead_nets.extend(outputs)
        for pin, input_net in inst.pins.items():
            if directions[inst.master].get(pin) != "OUTPUT":
                load_count[input_net] -= 1
                work.append(input_net)

    # Scan chain past the removed registers: what is left on a removed
    # register's output is the chain's next stage, which takes the net that fed
    # the register's scan input
    def chain_source(inst):
        net = inst.pins.get("SI")
        if net is None:
            sys.exit("eco_patch: removed register %s has no scan input" % inst.name)
        while net in routed.driver and routed.driver[net][0] in removed:
            driver = routed.insts[routed.driver[net][0]]
            if driver.name in removed_set:
                net = driver.pins.get("SI")
            elif function(driver.master) in BUFFERS or function(driver.master) == "INV":
                net = driver.pins["A"]
            else:
                sys.exit("eco_patch: the scan input of %s comes through removed %s" % (inst.name, driver.name))
            if net is None:
                sys.exit("eco_patch: no scan input behind %s" % inst.name)
        return net

    chain_bypass = []
    for name in removed_registers:
        inst = routed.insts[name]
        for pin, net in sorted(inst.pins.items()):
            if directions[inst.master].get(pin) != "OUTPUT":
                continue
            left = sorted(load for load in routed.loads.get(net, []) if load[0] not in removed)
            if not left:
                continue
            for load_name, load_pin in left:
                if load_name == "<port>":
                    sys.exit("eco_patch: removed register %s drives port %s" % (name, load_pin))
                master = routed.insts[load_name].master
                if load_pin not in SCAN_PINS and function(master) not in BUFFERS:
                    sys.exit("eco_patch: removed register %s is still read by %s/%s" % (name, load_name, load_pin))
            chain_bypass.append((name, net, chain_source(inst), left))

    # ------------------------------------------------------------------------------
    # Database edits
    # ------------------------------------------------------------------------------

    def tcl_name(name):
        return "{%s}" % name

    # The database keeps the brackets of an escaped Verilog name escaped, so
    # that they read as part of the name and not as a bus index
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    touched = set()
    lines = ["set eco_block [ord::get_db_block]", "set eco_db    [ord::get_db]", ""]
    lines.append("proc eco_old_net {name} {")
    lines.append("  set net [$::eco_block findNet $name]")
    lines.append("  if {$net eq \"NULL\"} { set net [$::eco_block findNet [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }")
    lines.append("  if {$net eq \"NULL\"} { error \"eco: no net $name in the database\" }")
    lines.append("  return $net")
    lines.append("}")
    lines.append("proc eco_old_inst {name} {")
    lines.append("  set inst [$::eco_block findInst $name]")
    lines.append("  if {$inst eq \"NULL\"} { set inst [$::eco_block findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }")
    lines.append("  if {$inst eq \"NULL\"} { error \"eco: no instance $name in the database\" }")
    lines.append("  return $inst")
    lines.append("}")
    lines.append("proc eco_connect {inst pin net} {")
    lines.append("  set term [$inst findITerm $pin]")
    lines.append("  if {$term eq \"NULL\"} { error \"eco: no pin $pin on [$inst getName]\" }")
    lines.append("  $term connect $net")
    lines.append("}")
    lines.append("set eco_added_cells {}")
    lines.append("set eco_added_registers {}")
    lines.append("set eco_touched_nets {}")
    lines.append("set eco_branches [dict create]")
    lines.append("")

    created = set()

    def net_ref(entry):
        kind, name = entry
        if kind == "old":
            touched.add(name)
            return "[eco_old_net %s]" % tcl_name(name)
        if name not in created:
            created.add(name)
            lines.append("set eco_net(%s) [odb::dbNet_create $eco_block %s]" % (name, tcl_name(name)))
        return "$eco_net(%s)" % name

    lines.append("# Removed gates of the old cones")
    for name in removed:
        lines.append("odb::dbInst_destroy [eco_old_inst %s]" % tcl_name(name))
    for net in dead_nets:
        if load_count.get(net, 0) <= 0 and net not in reused:
            lines.append("odb::dbNet_destroy [eco_old_net %s]" % tcl_name(net))
    lines.append("")

    lines.append("# Scan chain past removed registers")
    for name, net, source, left in chain_bypass:
        for load_name, load_pin in left:
            lines.append("set term [[eco_old_inst %s] findITerm %s]" % (tcl_name(load_name), load_pin))
            lines.append("$term disconnect")
            lines.append("$term connect %s" % net_ref(("old", source)))
        lines.append("odb::dbNet_destroy [eco_old_net %s]" % tcl_name(net))
    lines.append("")

    lines.append("# Added registers, which keep their names")
    for name in added_registers:
        inst = new.insts[name]
        lines.append("set inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]" % (inst.master,
                                                                                            tcl_name(database_name(name))))
        lines.append("lappend eco_added_registers $inst")
        for pin, net in sorted(inst.pins.items()):
            if pin in CLOCK_PINS:
                continue
            lines.append("eco_connect $inst %s %s" % (pin, net_ref(resolve(net))))
    lines.append("")

    lines.append("# Copied gates")
    for name in copy_order:
        inst = new.insts[name]
        lines.append("set inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]" % (inst.master, tcl_name(copies[name])))
        lines.append("lappend eco_added_cells $inst")
        for pin, net in sorted(inst.pins.items()):
            if directions[inst.master].get(pin) == "OUTPUT" and net not in copy_outputs[name]:
                continue
            lines.append("eco_connect $inst %s %s" % (pin, net_ref(resolve(net))))
    lines.append("")

    lines.append("# Inverters on routed nets")
    for net, (cell, paired) in sorted(inverters.items()):
        lines.append("set inst [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]" % (args.inverter, tcl_name(cell)))
        lines.append("lappend eco_added_cells $inst")
        lines.append("eco_connect $inst A %s" % net_ref(("old", paired)))
        lines.append("eco_connect $inst Y %s" % net_ref(new_nets[net]))
    lines.append("")

    lines.append("# Changed sinks")
    for name, pin, net in changed:
        old_net = routed.insts[name].pins.get(pin)
        if old_net is not None and old_net not in removed:
            touched.add(old_net)
        lines.append("set term [[eco_old_inst %s] findITerm %s]" % (tcl_name(name), pin))
        lines.append("$term disconnect")
        lines.append("$term connect %s" % net_ref(resolve(net)))
    lines.append("")

    # Nets equal by structure to a reused one (branches of a buffer tree), from
    # which the layout script takes the nearest
    routed_by_number = collections.defaultdict(list)
    for net, value in routed_memo.items():
        if net in ("1'b0", "1'b1") or net in routed.alias or net in dead_nets or net not in routed.driver:
            continue
        if routed.driver[net][0] in removed:
            continue
        routed_by_number[value].append(net)
    lines.append("# Branches equal to each reused net")
    alternatives = 0
    for net in sorted(reused):
        branches = routed_by_number.get(routed_memo[net], [])
        if len(branches) > 1:
            alternatives += 1
            lines.append("dict set eco_branches %s {%s}" % (tcl_name(net), " ".join(tcl_name(b) for b in sorted(branches)[:400])))
    lines.append("")

    live_touched = sorted(net for net in touched if not (load_count.get(net, 1) <= 0 and net not in reused))
    lines.append("# Routed nets whose pins changed")
    for net in live_touched:
        lines.append("lappend eco_touched_nets [eco_old_net %s]" % tcl_name(net))
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s\n" % (args.routed, args.new))
        out.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------------
    # Plan
    # ------------------------------------------------------------------------------

    by_function = collections.Counter(function(new.insts[name].master) for name in copy_order)
    with open(args.plan, "w") as out:
        out.write("registers_added     %d\n" % len(added_registers))
        out.write("gates_copied        %d\n" % len(copy_order))
        out.write("inverters_added     %d\n" % len(inverters))
        out.write("cells_added_plan    %d\n" % (len(added_registers) + len(copy_order) + len(inverters)))
        out.write("cells_removed_plan  %d\n" % len(removed))
        out.write("registers_removed   %d\n" % len(removed_registers))
        out.write("sinks_changed       %d\n" % len(changed))
        out.write("nets_created_plan   %d\n" % len(created))
        out.write("nets_touched_plan   %d\n" % len(live_touched))
        out.write("nets_rerouted_plan  %d\n" % (len(created) + len(live_touched)))
        out.write("sinks_differing_unchanged %d\n" % differing)
        out.write("nets_reused         %d\n" % len(reused))
        out.write("nets_paired_by_value %d\n" % value_pairs[0])
        out.write("pairs_refuted       %d\n" % refuted[0])
        out.write("pairs_proved_by_abc %d\n" % proofs[0])
        out.write("inputs_on_equal_branches %d\n" % len(branch_choices))
        out.write("branches_kept       %d\n" % sum(1 for choice in branch_choices if choice[4] == "kept"))
        out.write("\n# registers added\n")
        for name in added_registers:
            out.write("%s %s\n" % (name, new.insts[name].master))
        out.write("\n# nets paired by value: new net, routed net, sources, ones\n")
        for net, paired, sources, ones in pair_log:
            out.write("%s %s %d %d\n" % (net, paired, sources, ones))
        out.write("\n# copied gates behind each changed register input\n")
        for sink, size in cone_sizes:
            out.write("%-48s %d\n" % (sink, size))
        out.write("\n# inputs on one of several equal branches: gate, cell, pin, branch taken, rule, branches\n")
        for gate, cell, pin, taken, rule, branches in branch_choices:
            out.write("%s %s %s %s %s %s\n" % (gate, cell, pin, taken, rule, ",".join(branches)))
        out.write("\n# gates copied by function\n")
        for kind, count in sorted(by_function.items()):
            out.write("%-12s %d\n" % (kind, count))
        out.write("\n# gates removed\n")
        for name in removed:
            out.write("%s %s\n" % (name, routed.insts[name].master))
        out.write("\n# scan chain past removed registers: register, its output, the net that takes its loads\n")
        for name, net, source, left in chain_bypass:
            out.write("%s %s %s\n" % (name, net, source))
    print(open(args.plan).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
