#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py : PNG picture of a DEF layout
# ------------------------------------------------------------------------------
"""Draw a DEF with its LEFs into a PNG through OpenROAD's viewer."""

import argparse
import os
import subprocess
import sys
import tempfile


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--hide", action="append", default=[],
                        help="display option to turn off, such as 'Nets/Power'")
    args = parser.parse_args()

    lines = [f"read_lef {{{path}}}" for path in args.lef]
    lines.append(f"read_def {{{args.def_file}}}")
    for option in args.hide:
        lines.append(f"gui::set_display_controls {{{option}}} visible false")
    lines.append(f"save_image -width {args.width} {{{args.out}}}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(args.out):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.stderr.write(f"no picture written to {args.out}\n")
        return 1
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
