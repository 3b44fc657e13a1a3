#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_sources.py : revision sources differ from release 1.1 only where named
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def files_below(root):
    return {path.relative_to(root).as_posix() for path in root.rglob("*") if path.is_file()}


def module_headers(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    headers = re.findall(r"\bmodule\s+\w+.*?\)\s*;", text, flags=re.S)
    return [" ".join(header.split()) for header in headers]


def main():
    parser = argparse.ArgumentParser(description="Compare the revision's sources with those of release 1.1.")
    parser.add_argument("--release", required=True, type=Path)
    parser.add_argument("--revision", required=True, type=Path)
    parser.add_argument("--changed", action="append", default=[], help="a file that may differ, with its ports kept")
    args = parser.parse_args()

    faults = []
    release_files = files_below(args.release)
    revision_files = files_below(args.revision)
    if not release_files:
        faults.append(f"no sources in {args.release}")

    # Files in one tree only
    for name in sorted(release_files - revision_files):
        faults.append(f"{name} is missing from the revision")
    for name in sorted(revision_files - release_files):
        faults.append(f"{name} is new in the revision")

    # Contents
    alike = 0
    changed = []
    for name in sorted(release_files & revision_files):
        release_text = (args.release / name).read_bytes()
        revision_text = (args.revision / name).read_bytes()
        if release_text == revision_text:
            alike += 1
            continue
        if name not in args.changed:
            faults.append(f"{name} differs")
            continue
        changed.append(name)
        release_headers = module_headers(release_text.decode())
        revision_headers = module_headers(revision_text.decode())
        if not release_headers:
            faults.append(f"{name}: no module header")
        elif release_headers != revision_headers:
            faults.append(f"{name}: the module header or its ports differ")

    for name in args.changed:
        if name not in release_files & revision_files:
            faults.append(f"{name} is not in both trees")

    print(f"gate_sources_alike {alike}")
    print(f"gate_sources_changed {len(changed)} {' '.join(changed)}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("gate_sources PASS")


if __name__ == "__main__":
    main()
