#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# signoff_items.py : the items, figures and notes of checks in a sign-off report
# ------------------------------------------------------------------------------
"""Print the items, figures and notes of the named checks of a sign-off run's
report.json, as the run records quote them."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    parser.add_argument("checks", nargs="+", help="names of checks, such as frozen or goals")
    args = parser.parse_args()
    try:
        report = json.loads(args.report.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_items: cannot read {args.report}: {error}")
    print(f"# written by scripts/signoff_items.py from {args.report} ({report.get('name')}, verdict {report.get('verdict')})")
    for name in args.checks:
        check = report.get("checks", {}).get(name)
        if check is None:
            sys.exit(f"signoff_items: {args.report} has no check {name}")
        print(f"{name}: {check.get('status')}, {check.get('seconds', 0):g} s")
        for item in check.get("items", []):
            print(f"  {item['name']:<14} {item['status']:<5} {item['text']}")
        for figure, entry in check.get("figures", {}).items():
            print(f"  figure {figure:<22} {entry['value']}")
        for note in check.get("notes", []):
            print(f"  note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
