#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_mutants.py : hand mutants of the macro clock gates, gate check and bench
# ------------------------------------------------------------------------------

import argparse
import difflib
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from four_state import design_files  # noqa: E402
from macro_gates import CHECKER, FAULTS, RTL_BIND, RTL_LABEL, SUMMARY, WRAPPERS, bench_runs, run_bench  # noqa: E402
from scan_shift import CheckError, cell_models  # noqa: E402

MUTANTS = ROOT / "eco" / "gate_mutants.txt"
RUN_SECONDS = 600
KINDS = {"open": "open", "shut": "shut", "stray": "stray load", "missed": "missed load",
         "late_unknown": "unknown enable"}


def read_mutants(path):
    mutants = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(" | ")]
        if len(fields) not in (4, 5):
            raise CheckError(f"{path}:{number}: four or five fields expected")
        name, source, original, mutated = fields[:4]
        mutants.append({"name": name, "source": source, "original": original.replace("\\n", "\n"),
                        "mutated": mutated.replace("\\n", "\n"), "reason": fields[4] if len(fields) == 5 else ""})
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: a mutant name is given twice")
    return mutants


# Each mutant gets its own copy of the one file it changes, and a patch
def mutant_file(rtl, work, mutant):
    matches = [Path(path) for path in rtl if Path(path).name == mutant["source"]]
    if len(matches) != 1:
        raise CheckError(f"{mutant['name']}: {mutant['source']} is not a file of the design")
    text = matches[0].read_text()
    if text.count(mutant["original"]) != 1:
        raise CheckError(f"{mutant['name']}: the text occurs {text.count(mutant['original'])} times in "
                         f"{mutant['source']}")
    changed = text.replace(mutant["original"], mutant["mutated"])
    folder = work / mutant["name"]
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / mutant["source"]
    target.write_text(changed)
    diff = difflib.unified_diff(text.splitlines(True), changed.splitlines(True), f"a/{mutant['source']}",
                                f"b/{mutant['source']}")
    (folder / "mutant.patch").write_text("".join(diff))
    return matches[0], target


# Verdicts of one run: the gate check's fault kinds, the testbench's result
# and whether the run got as far as either
def verdicts(status, lines):
    kinds = set()
    summaries = set()
    for line in lines:
        match = SUMMARY.fullmatch(line.strip())
        if not match:
            continue
        label = RTL_LABEL.fullmatch(match.group(1))
        summaries.add(label.group(1) if label else match.group(1))
        counts = dict(zip(FAULTS, (int(value) for value in match.groups()[7:])))
        kinds |= {kind for kind, count in counts.items() if count}
    if summaries != set(WRAPPERS) and summaries:
        kinds.add("summary")
    if status is None:
        bench = "hang"
    elif "BENCH PASS" in lines:
        bench = "pass"
    elif "BENCH FAIL" in lines:
        bench = "fail"
    else:
        bench = None
    return kinds, bench, bool(summaries) or bench is not None


def main():
    parser = argparse.ArgumentParser(description="Runs every bench run on hand mutants of the macro clock gates.")
    parser.add_argument("--design", required=True, help="design description (JSON) of the revision")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--work", required=True, help="scratch folder")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        mutants = read_mutants(MUTANTS)
        rtl, models, _ = design_files(args.design)
        bench_top, bench_files, runs, _ = bench_runs(args.design)
        cells = cell_models(args.cells, work)
        designs = {"base": rtl}
        for mutant in mutants:
            original, changed = mutant_file(rtl, work, mutant)
            designs[mutant["name"]] = [str(changed) if Path(path) == original else path for path in rtl]
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"gate_mutants: {error}")
        return 1

    def job(key):
        name, run = key
        files = [cells] + models + designs[name] + [CHECKER, RTL_BIND] + bench_files
        status, _, lines = run_bench(args.simulator, bench_top, files, runs[run], work / name / run, RUN_SECONDS)
        return key, verdicts(status, lines)

    keys = [(name, run) for name in designs for run in runs]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(pool.map(job, keys))

    # The revision itself passes both in every run
    failures = []
    for run in runs:
        kinds, bench, ran = results[("base", run)]
        if not ran or kinds or bench != "pass":
            failures.append(f"the revision fails run {run}: gate check {' '.join(sorted(kinds)) or 'clean'}, "
                            f"testbench {bench or 'no verdict'}")

    # One row a mutant
    rows = []
    for mutant in mutants:
        name = mutant["name"]
        gate_runs = [run for run in runs if results[(name, run)][0]]
        bench_runs_failed = [run for run in runs if results[(name, run)][1] not in ("pass", None)]
        silent = [run for run in runs if not results[(name, run)][2]]
        kinds = set().union(*(results[(name, run)][0] for run in runs))
        gate = (f"{len(gate_runs)}/{len(runs)} ({', '.join(KINDS.get(kind, kind) for kind in sorted(kinds))})"
                if gate_runs else "passes")
        bench = f"{len(bench_runs_failed)}/{len(runs)} fail" if bench_runs_failed else "passes"
        if silent:
            verdict = "did not run"
            failures.append(f"{name} did not run in {' '.join(silent)}")
        elif gate_runs and bench_runs_failed:
            verdict = "caught by both"
        elif gate_runs:
            verdict = "caught by the gate check only"
        elif bench_runs_failed:
            verdict = "caught by the testbench only"
        else:
            verdict = "SURVIVED"
            if not mutant["reason"]:
                failures.append(f"{name} survives both")
        if verdict != "SURVIVED" and mutant["reason"]:
            failures.append(f"{name} is listed as surviving but is {verdict}")
        rows.append((name, mutant["source"], gate, bench, verdict, mutant["reason"]))

    header = ("mutant", "file", "gate check, runs failed", "testbench", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip())
        if row[5]:
            lines.append(f"    survives because {row[5]}")
    table = "\n".join(lines) + "\n"
    (work / "table.txt").write_text(table)
    print(table, end="")
    print(f"gate_mutants_caught_by_gate_check {sum(1 for row in rows if row[2] != 'passes')} of {len(rows)}")
    print(f"gate_mutants_caught_by_testbench {sum(1 for row in rows if row[3] != 'passes')} of {len(rows)}")
    print(f"gate_mutants_survived {sum(1 for row in rows if row[4] == 'SURVIVED')} of {len(rows)}")
    for failure in failures:
        print(f"gate_mutants: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
