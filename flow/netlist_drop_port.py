#!/usr/bin/env python3
"""A flat netlist with some output ports made internal wires, printed to stdout.

The synthesized netlist ties the scan outputs low and the layout drives them from the chains, so
the proof of a layout against its netlist leaves those ports out of both.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True, help="output port to make a wire")
    args = parser.parse_args()
    text = open(args.netlist).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"netlist_drop_port: no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"netlist_drop_port: {args.netlist} has no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"netlist_drop_port: {args.netlist} does not declare {port} once as an output")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        ports.remove(port)
    kept = ",\n    ".join(ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
