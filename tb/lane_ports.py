#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lane_ports.py : lane port rules in the lane and top testbenches
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from four_state import design_files  # noqa: E402
from scan_shift import CheckError, cell_models, simulate  # noqa: E402

CHECKER = ROOT / "tb" / "lane_port_check.sv"
BENCHES = {
    "nce_lane_tb": [ROOT / "tb" / "nce_lane_tb.sv"],
    "nce_tb": [ROOT / "tb" / "nce_tb.sv", ROOT / "tb" / "lane_port_bind.sv"],
}
SUMMARY = re.compile(r"lane_port_check (\S+): (\d+) results, (\d+) without CRC, (\d+) beats, (\d+) held, "
                     r"(\d+) backlog, (\d+) violations")
FIGURES = ("results", "results_without_crc", "beats", "held_cycles", "backlog_cycles", "violations")
SHOWN = 10


def main():
    parser = argparse.ArgumentParser(description="Runs a testbench with the lane port checker in every lane.")
    parser.add_argument("--name", required=True, help="prefix of the figures")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--bench", required=True, choices=sorted(BENCHES), help="testbench top")
    parser.add_argument("--case", help="case of the top testbench, a file of the cases folder")
    parser.add_argument("--source", action="append", default=[],
                        help="file in place of the design file of the same name")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        rtl, models, _ = design_files(args.design)
        for source in args.source:
            names = [path for path in rtl if Path(path).name == Path(source).name]
            if not names:
                raise CheckError(f"{source} replaces no file of {args.design}")
            rtl[rtl.index(names[0])] = str(Path(source).resolve())
        command = args.simulator
        inputs = [Path(path) for path in rtl + models + args.source] + [CHECKER] + BENCHES[args.bench]
        if args.bench == "nce_tb":
            if not args.case:
                raise CheckError("the top testbench needs --case")
            case = Path(args.case).resolve()
            inputs.append(case)
            command += f" +test={case.stem} +cases={case.parent}"
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        cells = cell_models(args.cells, work)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"lane_ports: {error}")
        return 1

    # A failed rule ends the run with an error, and its lines are kept
    failures = []
    try:
        output = simulate(command, args.bench, [cells] + models + rtl + [CHECKER] + BENCHES[args.bench], work)
    except CheckError as error:
        failures.append(str(error))
        log = work / "simulation.log"
        output = log.read_text() if log.is_file() else ""
    lines = output.splitlines()
    shown = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    for line in shown[:SHOWN]:
        print(line)

    totals = [0] * len(FIGURES)
    checkers = 0
    for line in lines:
        match = SUMMARY.search(line)
        if match:
            checkers += 1
            totals = [total + int(value) for total, value in zip(totals, match.groups()[1:])]
    if "BENCH PASS" not in lines:
        failures.append(f"the testbench did not pass, see {work / 'simulation.log'}")
    if checkers == 0:
        print("lane_ports: FAIL the checker gave no summary")
        return 1

    figures = dict(zip(FIGURES, totals))
    print(f"{args.name}_checkers {checkers}")
    for key in FIGURES:
        print(f"{args.name}_{key} {figures[key]}")
    for key in FIGURES[:-1]:
        if figures[key] == 0:
            failures.append(f"no {key.replace('_', ' ')} reached")
    if figures["violations"]:
        failures.append(f"{figures['violations']} violations of the lane port rules")
    for failure in failures:
        print(f"lane_ports: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
