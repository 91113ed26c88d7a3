#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SETUP_FINDING = re.compile(r"^Warning: There (is|are) \d+ .*")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .* not found\.")
CHECK = re.compile(r"^check: (\S+) (pass|fail) ?(.*)$")
FIGURE = re.compile(r"^figure: (\S+) (\S+)$")


def pending_keys(path):
    if not path.is_file():
        return []
    keys = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()

    failures = []
    checks = {}
    figures = {}
    for line in args.log.read_text().splitlines():
        if SETUP_FINDING.match(line):
            failures.append(f"check_setup: {line}")
        if UNMATCHED.search(line):
            failures.append(f"sdc: {line}")
        match = CHECK.match(line)
        if match:
            checks[match[1]] = (match[2], match[3])
        match = FIGURE.match(line)
        if match:
            figures[match[1]] = float(match[2])

    required = ["macros", "supply_pins", "grid_VDD", "grid_VSS", "placement"]
    if args.routed:
        required.append("routing")
    for name in required:
        if name not in checks:
            failures.append(f"{name}: did not run")
        elif checks[name][0] == "fail":
            failures.append(f"{name}: {checks[name][1]}")

    keys = pending_keys(args.pending)
    for figure, kind in (("setup_slack", "setup"), ("hold_slack", "hold")):
        key = f"flow_{args.level}_{kind}"
        if figure not in figures:
            failures.append(f"{key}: no slack was reported")
        elif figures[figure] < 0 and not listed(key, keys):
            failures.append(f"{key}: {figures[figure]:.1f} ps, not in {args.pending}")
        elif figures[figure] < 0:
            print(f"pending {key}: {figures[figure]:.1f} ps")

    for failure in failures:
        print(f"FAIL {args.level} {failure}")
    print(f"{args.level}: {len(failures)} failed" if failures else f"{args.level}: flow checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
