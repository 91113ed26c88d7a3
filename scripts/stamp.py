#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that counts as an input, such as a command line")
    args = parser.parse_intermixed_args()

    lines = []
    for text in args.text:
        lines.append("text " + hashlib.sha256(text.encode()).hexdigest())
    for path in sorted(set(args.inputs)):
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"{path} " + hashlib.sha256(path.read_bytes()).hexdigest())
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)


if __name__ == "__main__":
    main()
