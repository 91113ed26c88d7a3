#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.compile(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove port: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in match[1].split(",")]
    if args.port not in ports:
        sys.exit(f"remove port: {args.top} has no port {args.port}")
    ports.remove(args.port)
    text = text[:match.start(1)] + ",\n    ".join(ports) + text[match.end(1):]

    # the port's nets stay, as wires of the module
    end = text.index("endmodule", match.start())
    body = text[match.start():end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s+)?)" + re.escape(args.port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda found: f"{found[1]}wire{found[2]}{args.port};", body, count=1)
    if count != 1:
        sys.exit(f"remove port: no output declaration of {args.port} in {args.top}")
    text = text[:match.start()] + body + text[end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
