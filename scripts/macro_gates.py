#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# macro_gates.py : macro clock gating in every run of the testbench
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from four_state import design_files
from scan_shift import CheckError, cell_models

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tb" / "macro_gate_check.sv"
RTL_BIND = ROOT / "tb" / "macro_gate_bind.sv"

# Wrappers of the engine, the lanes' in each of the four copies
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LANE_WRAPPERS = ("u_src_sram", "u_ref_sram", "u_dst_sram")
TOP_WRAPPERS = ("u_xlat.u_tlb", "u_dq.u_desc_lo", "u_dq.u_desc_hi", "u_cpl.u_records")
WRAPPERS = tuple(f"{lane}.{name}" for lane in LANES for name in LANE_WRAPPERS) + TOP_WRAPPERS

# Macro pins by model: ports, read width, enables and clocks with the read
# port in bit 0, read access and read data
MACROS = {
    "fakeram7_64x256": (1, 256, ("ce_in",), ("clk",), "{m}ce_in & ~{m}we_in", "rd_out"),
    "fakeregfile_128x64": (2, 64, ("ren_in", "wen_in"), ("rclk", "wclk"), "{m}ren_in", "rdata_out"),
    "fakeregfile_64x64": (2, 64, ("ren_in", "wen_in"), ("rclk", "wclk"), "{m}ren_in", "rdata_out"),
}

# Taps, fillers and decaps carry no logic and have no model
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
FLOP = re.compile(r"(.+)\.rdata\[(\d+)\](\$\S*)?")

SUMMARY = re.compile(r"macro_gate_check (\S+): (\d+) edges, (\d+) accesses, (\d+) reads, (\d+) writes, (\d+) idle, "
                     r"(\d+) unknown, (\d+) open, (\d+) shut, (\d+) stray loads, (\d+) missed loads, "
                     r"(\d+) unknown after start")
FIGURES = ("edges", "accesses", "reads", "writes", "idle", "unknown")
FAULTS = {
    "open": "rises of a macro clock at edges that do not access it",
    "shut": "accesses at which the macro clock does not rise",
    "stray": "loads of rdata at edges that follow no read",
    "missed": "edges after a read at which rdata does not take the read word",
    "late_unknown": "edges with unknown enables after the first known one",
}
RTL_LABEL = re.compile(r"nce_tb\.[^.]+\.(.+)\.u_gate_check")
SHOWN = 6


# ------------------------------------------------------------------------------
# Runs of the testbench
# ------------------------------------------------------------------------------

def bench_runs(design):
    """Run names and plusargs of the design's bench section, with its clock."""
    description = json.loads(Path(design).read_text())
    bench = description["bench"]
    root = Path(design).resolve().parent.parent
    files = [root / name for name in bench["files"]]
    cases = root / bench["data"][0]
    period = description["clocks"][0]["period_ns"]
    if "period_ns=" not in files[0].read_text():
        raise CheckError(f"{files[0]} takes no +period_ns, so the runs cannot be made at {period} ns")
    runs = {}
    for plusargs in bench["plusargs"]:
        words = dict(word.lstrip("+").split("=", 1) for word in shlex.split(plusargs))
        name = words["test"] + "".join(f"_{key}{value}" for key, value in words.items() if key != "test")
        runs[name] = f"{plusargs} +period_ns={period} +cases={cases}"
    return bench["top"], files, runs, period


def run_bench(command, top, files, plusargs, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    line = command.format(top=top, files=file_list.resolve()) + " " + plusargs
    log = work / "simulation.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(line), cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - start, log.read_text(errors="replace").splitlines()


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Synthesis flattens the wrappers, but each macro keeps its model's module and
# the instance name WRAPPER.u_macro, and the output register keeps its flops'
# names, WRAPPER.rdata[N] with a suffix. A module bound into the top connects
# one checker to each macro by hierarchical name and reads rdata from the
# flops' Q, or their QN inverted. Its clock is the top's clk port, which
# reaches every register in the same time step in a run without cell timing.

def strip_physical(netlist, target):
    with open(netlist) as source, open(target, "w") as copy:
        for line in source:
            if not PHYSICAL.match(line):
                copy.write(line)
    return target


def netlist_modules(netlists):
    """Instances of every module: masters, names and, for flops, the pins."""
    modules = {}
    for path in netlists:
        current = None
        statement = None
        for line in Path(path).read_text().splitlines():
            if statement is not None:
                statement[2].append(line)
                if ";" in line:
                    statement = None
                continue
            header = MODULE.match(line)
            if header:
                current = modules.setdefault(header.group(1), [])
                continue
            if re.match(r"\s*endmodule\b", line):
                current = None
                continue
            instance = INSTANCE.match(line)
            if current is None or not instance or instance.group(1) in ("module", "assign", "input", "output"):
                continue
            entry = (instance.group(1), instance.group(2).lstrip("\\"), [line])
            current.append(entry)
            if ";" not in line and ".rdata[" in entry[1]:
                statement = entry
    return modules


def reference(path):
    return ".".join(f"\\{name} " if re.search(r"\W", name) else name for name in path)


def macro_sites(modules, top):
    """Each macro under the top with its wrapper name and output-register flops."""
    sites = {}
    problems = []

    def walk(module, prefix):
        flops = {}
        for master, name, lines in modules[module]:
            flop = FLOP.fullmatch(name)
            if flop and master not in MACROS and master not in modules:
                pins = "".join(lines).replace(" ", "")
                output = "QN" if ".QN(" in pins else "Q" if ".Q(" in pins else None
                if output is None:
                    problems.append(f"{reference(prefix + [name])}: flop with neither Q nor QN")
                    continue
                flops.setdefault(flop.group(1), {})[int(flop.group(2))] = (name, output)
        for master, name, _ in modules[module]:
            if master in modules:
                walk(master, prefix + [name])
            elif master in MACROS:
                if not name.endswith(".u_macro"):
                    problems.append(f"macro {'.'.join(prefix + [name])} is not the u_macro of a wrapper")
                    continue
                wrapper = name[:-len(".u_macro")]
                sites[".".join(prefix + [wrapper])] = (master, prefix, name, flops.get(wrapper, {}))

    if top not in modules:
        raise CheckError(f"module {top} is in no netlist")
    walk(top, [])
    return sites, problems


def write_watcher(sites, top, target):
    """A module bound into the top that connects one checker to each macro."""
    parts = [
        "// Written by macro_gates.py: one macro_gate_check per macro of the netlists\n",
        "module macro_gate_netlist (\n  input logic clk\n);\n",
    ]
    for index, (wrapper, (master, prefix, name, flops)) in enumerate(sorted(sites.items())):
        ports, width, enables, clocks, read, rdata = MACROS[master]
        macro = reference(prefix + [name]) + "."
        parts.append(f"\n  logic [{width - 1}:0] rdata_{index};\n")
        for bit in range(width):
            flop, output = flops[bit]
            invert = "~" if output == "QN" else ""
            parts.append(f"  assign rdata_{index}[{bit}] = {invert}{reference(prefix + [flop])}.{output};\n")
        enable = ", ".join(macro + pin for pin in reversed(enables))
        clock = ", ".join(macro + pin for pin in reversed(clocks))
        parts.append(
            f"\n  macro_gate_check #(\n    .PORTS ({ports}),\n    .WIDTH ({width}),\n    .NAME  (\"{wrapper}\")\n"
            f"  ) u_check_{index} (\n"
            f"    .clk         (clk),\n"
            f"    .enable      ({{{enable}}}),\n"
            f"    .macro_clock ({{{clock}}}),\n"
            f"    .read        ({read.format(m=macro)}),\n"
            f"    .macro_rdata ({macro}{rdata}),\n"
            f"    .rdata       (rdata_{index})\n"
            "  );\n")
    parts.append("\nendmodule\n\n")
    parts.append(f"bind {top} macro_gate_netlist u_gate_netlist (\n  .clk (clk)\n);\n")
    target.write_text("".join(parts))
    return target


# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

def read_run(name, status, lines, netlist):
    """Summaries by wrapper and the failures of one run."""
    failures = []
    summaries = {}
    for line in lines:
        match = SUMMARY.fullmatch(line.strip())
        if not match:
            if line.startswith("macro_gate_check "):
                failures.append(f"{name}: cannot read {line[:80]!r}")
            continue
        label = match.group(1)
        if not netlist:
            rtl = RTL_LABEL.fullmatch(label)
            label = rtl.group(1) if rtl else label
        if label in summaries:
            failures.append(f"{name}: two summaries for {label}")
        values = [int(value) for value in match.groups()[1:]]
        summaries[label] = dict(zip(FIGURES + tuple(FAULTS), values))
    if status is None:
        failures.append(f"{name}: the run timed out")
    for label in summaries:
        if label not in WRAPPERS:
            failures.append(f"{name}: summary of {label}, which is no wrapper of the engine")
    for wrapper in WRAPPERS:
        if wrapper not in summaries:
            failures.append(f"{name}: no summary for {wrapper}")
            continue
        figures = summaries[wrapper]
        if figures["edges"] == 0:
            failures.append(f"{name} {wrapper}: no edge judged")
        for kind, text in FAULTS.items():
            if figures[kind]:
                failures.append(f"{name} {wrapper}: {figures[kind]} {text}")
    if "BENCH PASS" not in lines:
        failures.append(f"{name}: the testbench did not pass")
    return summaries, failures


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Runs every testbench run with the macro gate checker bound in.")
    parser.add_argument("--name", required=True, help="prefix of the figures")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL, top first")
    parser.add_argument("--source", action="append", default=[],
                        help="file in place of the design file of the same name")
    parser.add_argument("--run", action="append", default=[], help="only this run of the bench section")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run may take")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        rtl, models, top = design_files(args.design)
        bench_top, bench_files, runs, period = bench_runs(args.design)
        for source in args.source:
            names = [path for path in rtl if Path(path).name == Path(source).name]
            if not names:
                raise CheckError(f"{source} replaces no file of {args.design}")
            rtl[rtl.index(names[0])] = str(Path(source).resolve())
        for run in args.run:
            if run not in runs:
                raise CheckError(f"no run {run} in {args.design}, only {' '.join(runs)}")
        if args.run:
            runs = {name: plusargs for name, plusargs in runs.items() if name in args.run}
        for path in rtl + models + args.netlist + args.source + bench_files + [CHECKER, RTL_BIND]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        cells = cell_models(args.cells, work)

        # Netlists get a generated watcher in place of the RTL bind
        if args.netlist:
            copies = [strip_physical(path, work / f"{index}_{Path(path).resolve().parent.name}_{Path(path).name}")
                      for index, path in enumerate(args.netlist)]
            sites, problems = macro_sites(netlist_modules(copies), top)
            for wrapper in WRAPPERS:
                if wrapper not in sites:
                    problems.append(f"no macro of {wrapper} in the netlists")
                    continue
                width = MACROS[sites[wrapper][0]][1]
                missing = [bit for bit in range(width) if bit not in sites[wrapper][3]]
                if missing:
                    problems.append(f"{wrapper}: no output-register flop for {len(missing)} of {width} rdata bits")
            if problems:
                raise CheckError("; ".join(problems))
            watcher = write_watcher({name: sites[name] for name in WRAPPERS}, top, work / "macro_gate_netlist.sv")
            design = copies + [CHECKER, watcher]
        else:
            design = rtl + [CHECKER, RTL_BIND]
        files = [cells] + models + design + bench_files
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"macro_gates: {error}")
        return 1

    def job(name):
        return name, run_bench(args.simulator, bench_top, files, runs[name], work / name, args.timeout)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(pool.map(job, runs))
    wall = time.monotonic() - start

    # Each run, then each wrapper across the runs
    failures = []
    totals = {wrapper: dict.fromkeys(FIGURES, 0) for wrapper in WRAPPERS}
    print(f"{args.name}_period_ns {period}")
    for name, (status, seconds, lines) in results.items():
        errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
        for line in errors[:SHOWN]:
            print(line)
        summaries, run_failures = read_run(name, status, lines, bool(args.netlist))
        failures += run_failures
        for wrapper, figures in summaries.items():
            if wrapper in totals:
                for key in FIGURES:
                    totals[wrapper][key] += figures[key]
        idle = sum(figures["idle"] for figures in summaries.values())
        edges = sum(figures["edges"] for figures in summaries.values())
        print(f"{args.name}_run {name}: {'timed out' if status is None else f'exit {status}'}, {seconds:.1f} s, "
              f"{len(summaries)} summaries, idle {share(idle, edges)}")
        for wrapper in WRAPPERS:
            if wrapper in summaries:
                figures = summaries[wrapper]
                print(f"{args.name}_{name}_{wrapper} " + " ".join(f"{key} {figures[key]}" for key in FIGURES)
                      + f" idle_share {share(figures['idle'], figures['edges'])}")
    for wrapper, figures in totals.items():
        print(f"{args.name}_all_{wrapper} " + " ".join(f"{key} {figures[key]}" for key in FIGURES)
              + f" idle_share {share(figures['idle'], figures['edges'])}")

    # Every wrapper must be read and written somewhere in the whole bench, or
    # its shut gate and its output register go unchecked
    if not args.run:
        for wrapper, figures in totals.items():
            for key in ("reads", "writes"):
                if figures[key] == 0:
                    failures.append(f"{wrapper}: no {key[:-1]} in any run, so the check of it is empty")
    print(f"{args.name}_runs {len(results)}")
    print(f"{args.name}_run_seconds {sum(result[1] for result in results.values()):.1f}")
    print(f"{args.name}_wall_seconds {wall:.1f}")
    for failure in failures:
        print(f"macro_gates: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
