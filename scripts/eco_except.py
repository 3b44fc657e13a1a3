#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_except.py : ECO sign-off exceptions against the plan of the patch
# ------------------------------------------------------------------------------
"""The frozen table of the ECO's sign-off lists the gates that the patch
removes, by name or by a register's pattern. This compares that list with the plan of the patch just
made, and with the registers it adds, so that a changed patch shows here
rather than after a whole sign-off run."""

import argparse
import fnmatch
import sys
import tomllib


def read_plan(path):
    sections = {}
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("# "):
            current = line[2:]
            sections[current] = []
        elif line and current:
            sections[current].append(line.split()[0])
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    removed = set(plan.get("gates removed", []))
    registers = set(plan.get("registers added", []))
    config = tomllib.load(open(args.config, "rb"))
    excepted = config.get("frozen", {}).get("except", [])
    patterns = [entry for entry in excepted if any(mark in entry for mark in "*?[")]
    names = {entry for entry in excepted if entry not in patterns}

    def matched(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    faults = []
    for name in sorted(removed - names):
        if not matched(name):
            faults.append("removed gate %s is not excepted" % name)
    for name in sorted(names - removed):
        faults.append("excepted %s is not a removed gate of the plan" % name)
    for name in sorted(registers):
        if not matched(name):
            faults.append("added register %s matches no pattern" % name)
    for pattern in patterns:
        if pattern.startswith("eco_"):
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for name in removed | registers):
            faults.append("excepted pattern %s matches no removed gate or added register" % pattern)
    for fault in faults:
        print("FAIL " + fault)
    print("eco_except: %d removed gates, %d added registers, %d faults" % (len(removed), len(registers), len(faults)))
    if not removed and not registers:
        print("FAIL the plan lists no change")
        sys.exit(1)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
