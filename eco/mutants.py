#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutants.py : hand mutants of REPLAY_COUNT against the patched testbench
# ------------------------------------------------------------------------------

import argparse
import difflib
import json
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import CheckError, cell_models  # noqa: E402

PATCH = ROOT / "eco" / "replay_count.patch"
MUTANTS = ROOT / "eco" / "mutants.txt"
DESIGN = ROOT / "designs" / "nce_top.json"
TREES = ("rtl", "tb", "tests", "model")
RUN = "replay"

# The count phases follow the release 1.0 items of the run, which are called
# replay here
PHASES = ("replay", "replay_count", "replay_limit01", "count_reset")
PHASE_LINE = re.compile(r"^cycle \d+: phase (\w+)$")

# A run that hangs past the bench's own watchdog counts as caught
RUN_SECONDS = 600


def read_mutants(path):
    mutants = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split(" | ")]
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: five fields expected")
        name, phase, source, original, mutated = fields
        if phase not in PHASES:
            raise CheckError(f"{path}:{number}: {phase} is not a phase of the run {RUN}")
        mutants.append({"name": name, "phase": phase, "source": source, "original": original, "mutated": mutated})
    return mutants


def simulator_line(threads):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "--eval",
                             "sim-rtl-line: ; @echo '$(SIM_RTL)'", "sim-rtl-line", f"SIM_THREADS={threads}"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or "{files}" not in result.stdout:
        raise CheckError(f"no simulator line in tools/sim.mk: {result.stderr.strip()}")
    return result.stdout.strip()


def patched_tree(work):
    base = work / "base"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    for tree in TREES:
        shutil.copytree(ROOT / tree, base / tree, ignore=shutil.ignore_patterns("__pycache__"))
    result = subprocess.run(["patch", "-p1", "-s", "-i", str(PATCH)], cwd=base, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{PATCH.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return base


# Each mutant gets its own copy of the RTL and a patch that shows the change
def mutant_tree(base, work, mutant):
    tree = work / mutant["name"]
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(base / "rtl", tree / "rtl")
    path = tree / mutant["source"]
    text = path.read_text()
    if text.count(mutant["original"]) != 1:
        raise CheckError(f"{mutant['name']}: the text occurs {text.count(mutant['original'])} times in "
                         f"{mutant['source']}")
    changed = text.replace(mutant["original"], mutant["mutated"])
    path.write_text(changed)
    diff = difflib.unified_diff(text.splitlines(True), changed.splitlines(True), f"a/{mutant['source']}",
                                f"b/{mutant['source']}")
    (work / f"{mutant['name']}.patch").write_text("".join(diff))
    return tree


# Verdict of a run, the count phases that it reached and the phase of its first
# error, or of its end if it failed without one
def run_bench(command, files, cases, work):
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    line = command.format(top="nce_tb", files=file_list.resolve()) + f" +test={RUN} +cases={cases.resolve()}"
    log = work / "simulation.log"
    hung = False
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(line), cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        hung = True
    lines = log.read_text(errors="replace").splitlines()
    phase = PHASES[0]
    reached = []
    first_error = None
    for text in lines:
        match = PHASE_LINE.match(text)
        if match and match.group(1) in PHASES:
            phase = match.group(1)
            reached.append(phase)
        elif text.startswith("ERROR") and first_error is None:
            first_error = (text, phase)
    if not hung and status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        return "pass", reached, None
    if first_error:
        return first_error[0], reached, first_error[1]
    return "hang" if hung else f"exit {status}", reached, phase


def main():
    parser = argparse.ArgumentParser(description="Runs the replay run on hand mutants of the patched RTL.")
    parser.add_argument("--work", required=True, help="scratch folder, emptied mutant by mutant")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, one thread each")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        mutants = read_mutants(MUTANTS)
        command = simulator_line(1)
        base = patched_tree(work)
        cells = cell_models(args.cells, work)
        description = json.loads(DESIGN.read_text())
        models = [base / "rtl" / "macros" / f"{name}.sv" for name in description["macros"]
                  if (base / "rtl" / "macros" / f"{name}.sv").is_file()]
        trees = {"base": base}
        for mutant in mutants:
            trees[mutant["name"]] = mutant_tree(base, work, mutant)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"mutants: {error}")
        return 1

    def job(name):
        files = [cells] + models + [trees[name] / path for path in description["files"]] + [base / "tb" / "nce_tb.sv"]
        return name, run_bench(command, files, base / "tests" / "cases", work / name / "runs" / RUN)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = dict(pool.map(job, trees))

    # The run passes through every count phase without a mutant
    failures = []
    verdict, reached, _ = verdicts["base"]
    print(f"base {RUN}: {verdict}, phases {' '.join(reached) or 'none'}")
    if verdict != "pass":
        failures.append(f"{RUN} fails without a mutant")
    if tuple(reached) != PHASES[1:]:
        failures.append(f"{RUN} runs the phases {' '.join(reached) or 'none'} instead of {' '.join(PHASES[1:])}")

    # A mutant must be caught first in its own phase
    caught = 0
    for mutant in mutants:
        verdict, reached, phase = verdicts[mutant["name"]]
        if verdict == "pass":
            failures.append(f"{mutant['name']} survives")
            continue
        print(f"{mutant['name']} {RUN}, phase {phase}: {verdict}")
        if phase == mutant["phase"]:
            caught += 1
            print(f"{mutant['name']}: caught in phase {phase}")
        else:
            failures.append(f"{mutant['name']} caught in phase {phase} instead of {mutant['phase']}")
    print(f"mutants_caught {caught} of {len(mutants)}")
    for failure in failures:
        print(f"mutants: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
