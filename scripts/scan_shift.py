#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : shift a pattern through every scan chain
# ------------------------------------------------------------------------------

import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

WIDTH = 40
# Stimulus depth of the testbench
MAX_CYCLES = 131072
PATTERN_BITS = 256
SEED = 1
TESTBENCH = Path(__file__).with_name("scan_shift_tb.sv")

# Flops get a small clock-to-output delay in the run-time copy of the cell
# models, so that a flop on a later clock branch never takes its neighbour's
# new value in the same time step.
FLOP_OUTPUT_DELAY = "0.01"

# The kit models its RVT cells only, and the other flavours share their function
THRESHOLD_SUFFIXES = ("R", "L", "SL")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def cell_models(source, work):
    """Write one file with the kit's models for every threshold flavour."""
    files = sorted(Path(source).glob("asap7sc7p5t_*.v"))
    if not files:
        raise CheckError(f"no cell models in {source}")
    seen = set()

    def first_primitive(match):
        name = match.group(1)
        if name in seen:
            return ""
        seen.add(name)
        return match.group(0)

    parts = []
    for suffix in THRESHOLD_SUFFIXES:
        for path in files:
            text = path.read_text()
            text = re.sub(r"^primitive\s+(\w+).*?^endprimitive\b", first_primitive, text, flags=re.S | re.M)
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
            text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #{FLOP_OUTPUT_DELAY} (\2,", text, flags=re.M)
            parts.append(text)
    target = Path(work) / "asap7_cells.v"
    target.write_text("\n".join(parts))
    return target


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def module_masters(netlists, spare=None):
    """Masters of each module's instances; spare flops count as the master SPARE:<master>."""
    modules = {}
    current = None
    for path in netlists:
        for line in Path(path).read_text().splitlines():
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                current = modules.setdefault(header.group(1), Counter())
                continue
            if re.match(r"\s*endmodule\b", line):
                current = None
                continue
            instance = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if current is not None and instance and instance.group(1) not in ("module", "assign"):
                master, name = instance.group(1), instance.group(2).lstrip("\\")
                if spare and master.startswith("SDFH") and spare.fullmatch(name):
                    master = "SPARE:" + master
                current[master] += 1
    return modules


def scan_flop_count(modules, name, prefix="SDFH"):
    """Flops of a module and its submodules whose master starts with prefix."""
    count = 0
    for master, number in modules[name].items():
        if master.startswith(prefix):
            count += number
        elif master in modules:
            count += number * scan_flop_count(modules, master, prefix)
    return count


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def write_wrapper(work, top, chains):
    tail = f"  assign scan_out[{WIDTH - 1}:{chains}] = '0;\n" if chains < WIDTH else ""
    text = (
        "module scan_dut (\n"
        "  input  logic        clk,\n"
        "  input  logic        rst_n,\n"
        "  input  logic        scan_en,\n"
        f"  input  logic [{WIDTH - 1}:0] scan_in,\n"
        f"  output logic [{WIDTH - 1}:0] scan_out\n"
        ");\n\n"
        f"  {top} core (\n"
        "    .clk      (clk),\n"
        "    .rst_n    (rst_n),\n"
        "    .scan_en  (scan_en),\n"
        f"    .scan_in  (scan_in[{chains - 1}:0]),\n"
        f"    .scan_out (scan_out[{chains - 1}:0])\n"
        "  );\n\n"
        f"{tail}"
        "endmodule\n"
    )
    path = Path(work) / "scan_dut.sv"
    path.write_text(text)
    return path


def patterns(chains, cycles):
    generator = random.Random(SEED)
    bits = []
    for _ in range(chains):
        head = [generator.getrandbits(1) for _ in range(PATTERN_BITS)]
        bits.append(head + [0] * (cycles - PATTERN_BITS))
    return bits


def simulate(command, top, files, work):
    file_list = Path(work) / "files.f"
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    line = command.format(top=top, files=file_list.resolve())
    log = Path(work) / "simulation.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(line), cwd=work, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"simulation exited with {status}, see {log}")
    return log.read_text()


def read_trace(path, lines):
    rows = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not re.fullmatch(f"[01xzXZ]{{{WIDTH}}}", text):
            raise CheckError(f"{path}:{number}: cannot read {text[:60]!r}")
        rows.append(text.lower())
    if len(rows) != lines:
        raise CheckError(f"{path}: {len(rows)} lines, the testbench reported {lines}")
    return rows


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def chain_length(rows, chain, shifted):
    """Flops of one chain, taken from the first cycle its output is known."""
    column = [row[WIDTH - 1 - chain] for row in rows]
    known = [index for index, value in enumerate(column) if value in "01"]
    if not known:
        raise CheckError(f"chain {chain}: output never known")
    length = known[0]
    if length == 0:
        raise CheckError(f"chain {chain}: output known before any shift, so no flop drives it")
    if length + PATTERN_BITS > len(column):
        raise CheckError(f"chain {chain}: known only from cycle {length}, too late for the whole pattern")

    # Every SDFH drives the next flop from QN
    inversion = length % 2
    for cycle in range(length, len(column)):
        expected = str(shifted[cycle - length] ^ inversion)
        if column[cycle] != expected:
            raise CheckError(f"chain {chain}: cycle {cycle} reads {column[cycle]}, "
                             f"where a chain of {length} flops gives {expected}")
    return length


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--name", required=True, help="prefix of the figures")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--spares", help="full-match pattern of the spare flops' names, which no chain holds")
    args = parser.parse_args()

    try:
        if not 1 <= args.chains <= WIDTH:
            raise CheckError(f"{args.chains} chains, the testbench takes 1 to {WIDTH}")
        for path in args.netlist + args.model + [TESTBENCH]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Flops and run length
        spare = re.compile(args.spares) if args.spares else None
        modules = module_masters(args.netlist, spare)
        if args.top not in modules:
            raise CheckError(f"module {args.top} is in no netlist")
        flops = scan_flop_count(modules, args.top)
        spares = scan_flop_count(modules, args.top, "SPARE:")
        if flops == 0:
            raise CheckError(f"{args.top} holds no scan flops")
        # No chain is longer than every flop, and the testbench stops early
        cycles = flops + PATTERN_BITS + 1
        if cycles > MAX_CYCLES:
            raise CheckError(f"{flops} scan flops, the testbench takes at most {MAX_CYCLES - PATTERN_BITS - 1}")

        # Stimulus
        shifted = patterns(args.chains, cycles)
        with open(work / "scan_in.hex", "w") as handle:
            for cycle in range(cycles):
                word = 1 << WIDTH
                for chain in range(args.chains):
                    word |= shifted[chain][cycle] << chain
                handle.write(f"{word:011x}\n")

        # Run
        models = cell_models(args.cells, work)
        wrapper = write_wrapper(work, args.top, args.chains)
        output = simulate(args.simulator, "scan_shift_tb",
                          [TESTBENCH, wrapper, models] + args.model + args.netlist, work)
        finished = re.search(r"^scan_shift_tb: (\d+) shift cycles$", output, re.M)
        if not finished:
            raise CheckError(f"the testbench did not finish, see {work / 'simulation.log'}")
        rows = read_trace(work / "scan_out.txt", int(finished.group(1)) + 1)
    except (CheckError, OSError) as error:
        print(f"scan_shift: {error}")
        return 1

    # Each chain
    lengths = []
    failures = []
    for chain in range(args.chains):
        try:
            lengths.append(chain_length(rows, chain, shifted[chain]))
            print(f"{args.name}_chain_{chain}_flops {lengths[-1]}")
        except CheckError as error:
            failures.append(str(error))
    print(f"{args.name}_scan_flops {flops}")
    print(f"{args.name}_spare_flops {spares}")
    print(f"{args.name}_chains_passed {len(lengths)}")
    if not failures and sum(lengths) != flops:
        failures.append(f"chains hold {sum(lengths)} flops of {flops} (spare flops exempted: {spares})")
    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
