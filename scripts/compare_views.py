#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.011)
    args = parser.parse_args()

    before = open(args.before).read().splitlines()
    after = open(args.after).read().splitlines()
    if len(before) != len(after):
        print(f"views: fail, {args.before} has {len(before)} lines and {args.after} {len(after)}")
        return 1

    # The clock pin's minimum period is the block's own register-to-register
    # limit, which recovery may change. It is no port arc, so it is left out.
    pin = related = kind = ""
    changed = []
    ignored = 0
    for number, (old, new) in enumerate(zip(before, after), 1):
        if re.match(r"^\s*timing\s*\(\s*\)", old):
            related = kind = ""
        for pattern in (PIN, RELATED, TYPE):
            match = pattern.match(old)
            if match:
                if pattern is PIN:
                    pin, related, kind = match.group(1), "", ""
                elif pattern is RELATED:
                    related = match.group(1)
                else:
                    kind = match.group(1)
        if old == new:
            continue
        old_values = [float(value) for value in NUMBER.findall(old)]
        new_values = [float(value) for value in NUMBER.findall(new)]
        if NUMBER.sub("#", old) != NUMBER.sub("#", new) or len(old_values) != len(new_values):
            changed.append((float("inf"), number, pin, related, kind))
            continue
        largest = max(abs(a - b) for a, b in zip(old_values, new_values))
        if largest <= args.tolerance:
            continue
        if kind == "minimum_period":
            ignored += 1
            continue
        changed.append((largest, number, pin, related, kind))

    arcs = sorted({(pin, related, kind) for _, _, pin, related, kind in changed})
    for largest, number, pin, related, kind in sorted(changed, reverse=True)[:10]:
        print(f"views: line {number}, pin {pin}, {kind or 'attribute'} {related}, changed by {largest:.3f}")
    print(f"views: {len(changed)} lines in {len(arcs)} arcs differ beyond {args.tolerance} "
          f"({ignored} minimum-period lines left out)")
    if changed:
        print("views: fail")
        return 1
    print("views: pass, the port arcs are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
