#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py : turn netlist output ports into internal wires
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports.py: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]

    # Declarations
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is not declared once as an output of {top}")

    new_header = "module " + top + "(" + ", ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
