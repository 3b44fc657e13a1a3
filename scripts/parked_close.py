#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# parked_close.py : CLOSE mode behind a parked read, bound checker
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from four_state import design_files
from scan_shift import CheckError, cell_models, simulate

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "nce_tb.sv"
CHECKER = ROOT / "tb" / "parked_close_check.sv"
SUMMARY = re.compile(r"parked_close_check: (\d+) cycles behind a parked read, (\d+) entries, "
                     r"(\d+) CLOSE-mode reads after the wait, (\d+) violations")
ORDER = re.compile(r"cycle \d+: line (\w+) read at cycle (\d+), line (\w+) at cycle (\d+)")


def main():
    parser = argparse.ArgumentParser(description="Runs one testbench case with the parked-read checker bound in.")
    parser.add_argument("--name", required=True, help="prefix of the figures")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--case", required=True, help="testbench case, a file of the cases folder")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        rtl, models, _ = design_files(args.design)
        case = Path(args.case).resolve()
        for path in rtl + models + [TESTBENCH, CHECKER, case]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        cells = cell_models(args.cells, work)
        command = f"{args.simulator} +test={case.stem} +cases={case.parent}"
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"parked_close: {error}")
        return 1

    # A failed assertion ends the run with an error, and its lines are kept
    failures = []
    try:
        output = simulate(command, "nce_tb", [cells] + models + rtl + [TESTBENCH, CHECKER], work)
    except CheckError as error:
        failures.append(str(error))
        log = work / "simulation.log"
        output = log.read_text() if log.is_file() else ""
        for line in output.splitlines():
            if line.startswith("ERROR"):
                print(line)
    summary = None
    for line in output.splitlines():
        match = SUMMARY.fullmatch(line.strip())
        if match:
            summary = [int(value) for value in match.groups()]
        order = ORDER.fullmatch(line.strip())
        if order:
            print(f"{args.name}_read_order {order.group(1)} at {order.group(2)}, "
                  f"{order.group(3)} at {order.group(4)}")
    if "BENCH PASS" not in output.splitlines():
        failures.append(f"the testbench did not pass, see {work / 'simulation.log'}")
    if summary is None:
        print("parked_close: the checker gave no summary")
        return 1

    cycles, entries, close_reads, violations = summary
    print(f"{args.name}_cycles_behind {cycles}")
    print(f"{args.name}_entries {entries}")
    print(f"{args.name}_close_reads_after_wait {close_reads}")
    print(f"{args.name}_violations {violations}")
    if cycles == 0:
        failures.append("no cycle of CLOSE mode behind a parked read")
    elif close_reads == 0:
        failures.append("no CLOSE-mode read after the wait")
    if violations:
        failures.append(f"{violations} own reads while a parked read waited")
    for failure in failures:
        print(f"parked_close: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
