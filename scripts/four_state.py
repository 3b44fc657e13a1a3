#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# four_state.py : no unknown control output after reset
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import re
import sys
from pathlib import Path

from scan_shift import CheckError, cell_models, simulate

TESTBENCH = Path(__file__).with_name("four_state_tb.sv")
PREFIX = "four_state_tb: "
LINES = {
    "unknown": re.compile(r"unknown (\S+) at cycle (\d+)"),
    "timeout": re.compile(r"register access ([0-9a-fA-F]+) timed out"),
    "summary": re.compile(r"(\d+) cycles checked, (\d+) unknown, (\d+) completions, (\d+) register accesses"),
}


def design_files(design):
    """RTL and macro models in the order the design description gives."""
    description = json.loads(Path(design).read_text())
    root = Path(design).resolve().parent.parent
    files = []
    for pattern in description["files"]:
        matches = sorted(glob.glob(str(root / pattern)))
        if not matches:
            raise CheckError(f"{design}: {pattern} matches no file")
        files += [match for match in matches if match not in files]
    # Hardened blocks among the macros are simulated from their own RTL
    own = {Path(path).stem for path in files}
    models = [str(root / "rtl" / "macros" / f"{name}.sv") for name in description.get("macros", [])
              if name not in own]
    return files, models, description["top"]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the engine after reset.")
    parser.add_argument("--name", required=True, help="prefix of the figures")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--source", action="append", default=[], help="netlist or stand-in in place of the RTL")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        rtl, models, top = design_files(args.design)
        sources = args.source or rtl
        for path in sources + models + [TESTBENCH]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        if top != "nce_top":
            raise CheckError(f"{args.design}: top {top}, the testbench drives nce_top")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        cells = cell_models(args.cells, work)
        output = simulate(args.simulator, "four_state_tb", [TESTBENCH, cells] + models + sources, work)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"four_state: {error}")
        return 1

    # Testbench lines
    failures = []
    summary = None
    for line in output.splitlines():
        if not line.startswith(PREFIX):
            continue
        text = line[len(PREFIX):]
        kind = next((name for name, pattern in LINES.items() if pattern.fullmatch(text)), None)
        if kind is None:
            failures.append(f"cannot read {line!r}")
        elif kind == "summary":
            summary = [int(value) for value in LINES[kind].fullmatch(text).groups()]
        else:
            failures.append(text)
    if summary is None:
        print("four_state: the testbench gave no summary")
        return 1

    checked, unknown, completions, accesses = summary
    print(f"{args.name}_cycles_checked {checked}")
    print(f"{args.name}_unknown_control_cycles {unknown}")
    print(f"{args.name}_completions {completions}")
    print(f"{args.name}_register_accesses {accesses}")
    if checked == 0:
        failures.append("no cycle checked")
    for failure in failures:
        print(f"four_state: FAIL {failure}")
    return 1 if failures or unknown else 0


if __name__ == "__main__":
    sys.exit(main())
