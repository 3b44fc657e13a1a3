#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bench_case.py : one testbench case on a tree of sources
# ------------------------------------------------------------------------------

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

from four_state import design_files
from scan_shift import CheckError, cell_models

ROOT = Path(__file__).resolve().parent.parent
RUN_SECONDS = 600
SHOWN_ERRORS = 20


def bench_tree(design):
    """Folder of the tree that holds the design's testbench (tb/ beside rtl/)."""
    bench = json.loads(Path(design).read_text())["bench"]["files"][0]
    return (ROOT / bench).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="Runs one case of the testbench on a design or a copy of its tree.")
    parser.add_argument("--name", required=True, help="prefix of the figures")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--tree", help="copy of the design's tree of rtl, tb and tests to run instead")
    parser.add_argument("--case", required=True, help="case name, a file NAME.hex of the tree's tests/cases")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        rtl, models, _ = design_files(args.design)
        source_tree = bench_tree(args.design)
        tree = Path(args.tree).resolve() if args.tree else source_tree
        sources = []
        for path in rtl:
            path = Path(path).resolve()
            sources.append(tree / path.relative_to(source_tree) if path.is_relative_to(source_tree) else path)
        bench = tree / "tb" / "nce_tb.sv"
        case = tree / "tests" / "cases" / f"{args.case}.hex"
        for path in sources + [Path(model) for model in models] + [bench, case]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        cells = cell_models(args.cells, work)
        files = [cells] + models + sources + [bench]
        file_list = work / "files.f"
        file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
        line = args.simulator.format(top="nce_tb", files=file_list.resolve())
        line += f" +test={args.case} +cases={case.parent}"
        log = work / "simulation.log"
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(line), cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        output = log.read_text().splitlines()
    except subprocess.TimeoutExpired:
        print(f"{args.name}: FAIL the simulation ran past {RUN_SECONDS} s")
        return 1
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"{args.name}: FAIL {error}")
        return 1

    # The testbench's own lines decide, and its errors are shown
    errors = [text for text in output if text.startswith("ERROR")]
    for text in errors[:SHOWN_ERRORS]:
        print(text)
    summary = next((text for text in output if " descriptors, " in text and text.endswith(" cycles")), None)
    if summary:
        print(f"{args.name}_summary {summary}")
    print(f"{args.name}_errors {len(errors)}")
    verdict = [text for text in output if text in ("BENCH PASS", "BENCH FAIL")]
    if status == 0 and verdict == ["BENCH PASS"] and not errors:
        print(f"{args.name}: PASS")
        return 0
    print(f"{args.name}: FAIL simulation exit {status}, testbench verdict {' '.join(verdict) or 'none'}, "
          f"see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
