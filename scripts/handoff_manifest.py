# ------------------------------------------------------------------------------
# handoff_manifest.py : completeness check and manifest of the hand-off
# ------------------------------------------------------------------------------

import argparse
import datetime
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

ESTIMATE = "estimate: typical-only SRAM views"

# What each file is, by pattern; the first match wins
KINDS = [
    ("nce_lane/nce_lane.lef", "lane abstract (LEF)", ""),
    ("nce_lane/nce_lane.gds", "lane layout (GDS)", ""),
    ("nce_lane/nce_lane.v", "lane routed netlist, fill and tap cells included", ""),
    ("nce_lane/nce_lane.spef", "lane parasitics, sign-off's extraction (one RC corner)", ""),
    ("nce_lane/nce_lane_??.lib", "lane timing view, without port drivers", ESTIMATE),
    ("nce_lane/nce_lane.sdc", "lane constraints as signed off, func and shift, with the sign-off helper", ""),
    ("nce_lane/nce_lane.??.sdc", "lane stand-alone constraints, arrivals resolved, func and shift", ""),
    ("nce_lane/nce_lane_budgets.csv", "lane port budgets by group and mode, read from the lane SDC", ""),
    ("nce_top/nce_top.lef", "engine abstract (LEF)", ""),
    ("nce_top/nce_top.gds", "engine layout (GDS), the four lanes merged", ""),
    ("nce_top/nce_top.v", "top routed netlist, lanes as instances of nce_lane", ""),
    ("nce_top/nce_top.spef", "top parasitics, sign-off's extraction (one RC corner), lanes excluded", ""),
    ("nce_top/u_lane?.spef", "parasitics of one lane copy (the lane SPEF), for read_spef -path", ""),
    ("nce_top/nce_top_??.lib", "engine timing view, without port drivers", ESTIMATE),
    ("nce_top/nce_top.sdc", "top constraints as signed off, func and shift, with the sign-off helper", ""),
    ("nce_top/nce_top.??.sdc", "top stand-alone constraints, arrivals resolved, func and shift", ""),
    ("nce_top/nce_top_budgets.csv", "top port budgets by group and mode, read from the top SDC", ""),
    ("nce_top/clock/clock_*_interfaces.rpt", "clock arrival at the port registers by interface, flat", ""),
    ("nce_top/clock/clock_*_top.rpt", "clock arrival at the top's registers and SRAM clock pins, flat", ESTIMATE),
    ("nce_top/clock/clock_*_u_lane?.rpt", "clock arrival at one lane copy's pin and sinks, flat", ""),
    ("nce_top/clock/clock_*.txt", "clock figures of one corner, flat", ESTIMATE),
    ("arrivals/*.txt", "reference register, arrivals and slack of the resolving session", ESTIMATE),
    ("readback/*.signoff_rc.*", "read-back with the sign-off's own extraction, to explain differences", ESTIMATE),
    ("readback/*", "read-back of the hand-off views: slack figures and worst paths", ESTIMATE),
    ("readback.txt", "read-back against the sign-off figures", ESTIMATE),
    ("logs/*", "session log", ""),
]

# Hand-off files whose source sign-off hashed, by run. The layouts and
# constraints are those of the build folders and files given.
def signed(args):
    lane = args.lane_build
    return {
        "nce_lane/nce_lane.gds": ("top", f"{lane}/6_final.gds"),
        "nce_lane/nce_lane.lef": ("top", f"{lane}/nce_lane.lef"),
        "nce_lane/nce_lane_ss.lib": ("top", f"{lane}/nce_lane_ss.lib"),
        "nce_lane/nce_lane_tt.lib": ("top", f"{lane}/nce_lane_tt.lib"),
        "nce_lane/nce_lane_ff.lib": ("top", f"{lane}/nce_lane_ff.lib"),
        "nce_lane/nce_lane.sdc": ("lane", args.lane_sdc),
        "nce_top/nce_top.gds": ("top", f"{args.top_build}/6_final.gds"),
        "nce_top/nce_top.sdc": ("top", args.top_sdc),
    }


# Layouts that the netlists, SPEFs and GDS were written from
def layouts(args):
    return {"lane": f"{args.lane_build}/6_final.def", "top": f"{args.top_build}/6_final.def"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def kind(name):
    for pattern, text, mark in KINDS:
        if fnmatch.fnmatch(name, pattern):
            return text, mark
    return "", ""


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def figures(path):
    found = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        found[name] = value.strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff-lane", type=Path, required=True, help="sign-off run folder of the lane")
    parser.add_argument("--signoff-top", type=Path, required=True, help="sign-off run folder of the top")
    parser.add_argument("--top-build", default="build/top", help="build folder of the top's views, from the project's root")
    parser.add_argument("--top-views", default="", help="what the top's views are, for the manifest's head")
    parser.add_argument("--lane-build", default="build/lane", help="build folder of the lane's views")
    parser.add_argument("--lane-sdc", default="constraints/nce_lane.sdc", help="the lane's constraints")
    parser.add_argument("--top-sdc", default="constraints/nce_top.sdc", help="the top's constraints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("expected", nargs="+", help="files the hand-off must hold, relative to it")
    args = parser.parse_args()

    failures = []

    # Completeness
    for name in args.expected:
        path = args.handoff / name
        if not path.is_file():
            failures.append(f"missing {name}")
        elif path.stat().st_size == 0:
            failures.append(f"empty {name}")
    present = sorted(str(path.relative_to(args.handoff)) for path in args.handoff.rglob("*")
                     if path.is_file() and path != args.out)
    for name in present:
        if not kind(name)[0]:
            failures.append(f"unknown file {name}")

    # Sign-off runs
    runs = {}
    for level, folder in (("lane", args.signoff_lane), ("top", args.signoff_top)):
        report = folder / "report.json"
        if not report.is_file():
            failures.append(f"no sign-off report {report}")
            continue
        runs[level] = (folder, report, json.loads(report.read_text()))
        if runs[level][2].get("verdict") != "PASS":
            failures.append(f"sign-off of the {level} did not pass ({report})")

    if failures:
        for failure in failures:
            print(f"handoff_manifest: FAIL {failure}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    states = {"??": "untracked"}
    changed = [f"{states.get(line[:2], 'modified')}: {line[3:]}" for line in git("status", "--porcelain").splitlines()]

    # Provenance against the hashes that sign-off recorded
    notes = {}
    for name, (level, source) in signed(args).items():
        recorded = runs[level][2].get("inputs", {}).get(source)
        if recorded is None:
            failures.append(f"sign-off of the {level} recorded no {source}")
            continue
        if sha256(args.handoff / name) == recorded:
            notes[name] = "as signed off"
        elif name.endswith(".gds"):
            # A GDS streamed again carries new dates in its headers only, so a
            # new hash is flagged here, not failed, once its DEF is the signed one.
            notes[name] = f"FLAG: not the bytes sign-off hashed ({recorded[:12]})"
        else:
            failures.append(f"{name} differs from the {source} that sign-off hashed")
    for level, layout in layouts(args).items():
        recorded = {**runs["lane"][2].get("inputs", {}), **runs["top"][2].get("inputs", {})}.get(layout)
        if recorded is not None and sha256(layout) != recorded:
            failures.append(f"{layout} differs from the layout that sign-off hashed")

    if failures:
        for failure in failures:
            print(f"handoff_manifest: FAIL {failure}")
        return 1

    # ------------------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------------------

    lines = ["Ascona-NCE engine hand-off", "=" * 26, ""]
    lines.append(f"Commit       {commit}" + (" (tree dirty)" if changed else ""))
    for path in changed:
        lines.append(f"             {path}")
    for level, (folder, report, data) in runs.items():
        lines.append(f"Sign-off     {level:5} {folder}, verdict {data.get('verdict')}, report.json {sha256(report)[:16]}")
    lines.append(f"Engine views {args.top_build}" + (f": {args.top_views}" if args.top_views else ""))
    lines.append(f"Written      {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by make handoff")
    lines.append("")
    lines.append("Timing figures that rest on the SRAM and register-file views (fakeram7_64x256,")
    lines.append("fakeregfile_128x64, fakeregfile_64x64) are estimates, because those views are")
    lines.append("the kit's abstracts with a typical corner only. They are marked 'estimate'.")
    lines.append("")

    lines += ["Files", "-----", ""]
    width = max(len(name) for name in present)
    for name in present:
        text, mark = kind(name)
        path = args.handoff / name
        extra = "; ".join(item for item in (mark, notes.get(name, "")) if item)
        lines.append(f"{name:{width}}  {path.stat().st_size:>11}  {sha256(path)[:16]}  {text}"
                     + (f" ({extra})" if extra else ""))
    lines.append("")

    # Arrivals behind the stand-alone SDCs
    lines += ["Resolved clock arrivals (ps)", "-" * 28, ""]
    lines.append("Taken in one timing session a corner (sta, routed netlist and the flow's SPEF, mode func,")
    lines.append("clock propagated, the source SDC with the sign-off helper); the lane alone, the top with")
    lines.append("the lanes' Liberty views as sign-off times it.")
    lines.append("")
    lines.append(f"{'SDC':18} {'early':>9} {'late':>9} {'mean':>9}  reference register")
    for path in sorted((args.handoff / "arrivals").glob("*.txt")):
        found = figures(path)
        lines.append(f"{path.stem + '.sdc':18} {float(found['reference_early_ps']):9.3f} "
                     f"{float(found['reference_late_ps']):9.3f} {float(found['registers_mean_ps']):9.3f}  "
                     f"{found['reference_pin']}")
    lines.append("")

    # Clock figures, flat
    lines += ["Clock figures, flat (ps, estimate at SRAM pins)", "-" * 47, ""]
    for corner in ("slow", "fast"):
        found = figures(args.handoff / "nce_top" / "clock" / f"clock_{corner}.txt")
        picked = {name: value for name, value in found.items()
                  if re.match(rf"clock_{corner}_(lane_latency|insertion|skew|top_latency|u_lane\d_(pin|latency_max))", name)}
        for name, value in picked.items():
            lines.append(f"{name:40} {value:>8}")
        lines.append("")

    lines += ["Read-back", "---------", ""]
    lines += (args.handoff / "readback.txt").read_text().splitlines()
    lines.append("")

    args.out.write_text("\n".join(lines))
    print(f"handoff_manifest: {len(present)} files, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
