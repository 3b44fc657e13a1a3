# ------------------------------------------------------------------------------
# handoff_compare.py : hand-off read-back against the sign-off figures
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PS = 5.0
RESOLVE_LIMIT_PS = 1.0
CORNERS = ("ss", "ff")
SIDES = {"setup": "setup_ps", "hold": "hold_ps"}
PORT_FIGURES = ("input_setup_ps", "input_hold_ps", "output_setup_ps", "output_hold_ps")


def read_figures(path):
    if not path.is_file():
        raise SystemExit(f"handoff_compare: missing {path}")
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value.strip()
    return figures


def number(figures, name, path):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        raise SystemExit(f"handoff_compare: no figure {name} in {path}")


def signoff_ps(report, side, corner):
    name = f"{side}_slack_func_{corner.upper()}_ns"
    try:
        return float(report["figures"][name]) * 1000.0
    except (KeyError, TypeError, ValueError):
        raise SystemExit(f"handoff_compare: no {name} in the sign-off report")


def path_ends(report):
    if not report.is_file():
        raise SystemExit(f"handoff_compare: missing {report}")
    text = report.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not start or not end:
        raise SystemExit(f"handoff_compare: no path in {report}")
    return start.group(1), end.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", type=Path, required=True, help="read-back figures folder")
    parser.add_argument("--arrivals", type=Path, required=True, help="figures of the resolving sessions")
    parser.add_argument("--signoff-lane", type=Path, required=True)
    parser.add_argument("--signoff-top", type=Path, required=True)
    args = parser.parse_args()

    reports = {}
    for level, path in (("lane", args.signoff_lane), ("top", args.signoff_top)):
        if not path.is_file():
            raise SystemExit(f"handoff_compare: missing {path}")
        reports[level] = json.loads(path.read_text())
        if reports[level].get("verdict") != "PASS":
            print(f"handoff_compare: FAIL sign-off of the {level} did not pass ({path})")
            return 1

    failed = False
    rows = []
    level_ok = {}

    # Lane alone and top with the lanes' Liberty views, as sign-off times them
    for level in ("lane", "top"):
        for corner in CORNERS:
            readback_path = args.readback / f"{level}_{corner}.txt"
            reference_path = args.readback / f"{level}_{corner}.signoff_rc.txt"
            readback = read_figures(readback_path)
            reference = read_figures(reference_path)
            ok = True
            for side, key in SIDES.items():
                value = number(readback, key, readback_path)
                signed = signoff_ps(reports[level], side, corner)
                with_rc = number(reference, key, reference_path)
                difference = value - signed
                if abs(difference) <= LIMIT_PS:
                    verdict = "ok"
                elif abs(with_rc - signed) <= LIMIT_PS:
                    verdict = (f"explained: parasitics, {with_rc:.1f} ps with the sign-off's own "
                               f"extraction ({with_rc - signed:+.1f} ps)")
                else:
                    verdict = f"FAIL: {with_rc - signed:+.1f} ps also with the sign-off's extraction"
                    ok = False
                rows.append((level, corner, side, value, signed, difference, verdict))

            # Resolved budgets against the source SDC, same views and session kind
            source_path = args.arrivals / f"nce_{level}.{corner}.txt"
            source = read_figures(source_path)
            for key in PORT_FIGURES:
                value = number(readback, key, readback_path)
                before = number(source, key, source_path)
                if abs(value - before) <= RESOLVE_LIMIT_PS:
                    verdict = "ok against the source SDC"
                else:
                    verdict = "FAIL: resolved budgets differ from the source SDC"
                    ok = False
                rows.append((level, corner, key[:-3], value, before, value - before, verdict))
            level_ok[level, corner] = ok
            failed |= not ok

    # Flat top, the lanes by their netlists
    for corner in CORNERS:
        readback_path = args.readback / f"flat_{corner}.txt"
        readback = read_figures(readback_path)
        top_path = args.readback / f"top_{corner}.txt"
        top = read_figures(top_path)
        lane_path = args.readback / f"lane_{corner}.txt"
        lane = read_figures(lane_path)
        for side, key in SIDES.items():
            value = number(readback, key, readback_path)
            signed = signoff_ps(reports["top"], side, corner)
            difference = value - signed
            start, end = path_ends(args.readback / f"flat_{corner}.{side}.rpt")
            in_lane = any(re.match(r"u_lane\d+/", point) for point in (start, end))
            top_value = number(top, key, top_path)
            if value < 0:
                verdict = "FAIL: negative slack"
            elif abs(difference) <= LIMIT_PS:
                verdict = "ok"
            elif in_lane and level_ok["lane", corner] and level_ok["top", corner]:
                verdict = (f"explained: the worst path ({start} to {end}) lies in a lane copy, "
                           f"which the top's sign-off times by its Liberty view (lane read-back "
                           f"{number(lane, key, lane_path):.1f} ps)")
            elif not in_lane and abs(value - top_value) <= LIMIT_PS and level_ok["top", corner]:
                verdict = f"explained: as the top's read-back ({top_value:.1f} ps)"
            else:
                verdict = f"FAIL: worst path {start} to {end}"
            failed |= verdict.startswith("FAIL")
            rows.append(("flat", corner, side, value, signed, difference, verdict))

    # Port rows compare with the source SDC in the resolving session, the rest
    # with sign-off
    print(f"{'view':5} {'corner':6} {'check':13} {'read-back':>10} {'reference':>10} {'diff':>8}  verdict")
    for view, corner, side, value, signed, difference, verdict in rows:
        print(f"{view:5} {corner:6} {side:13} {value:10.1f} {signed:10.1f} {difference:+8.1f}  {verdict}")
    print("handoff_compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
