#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.M)
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    sources = []
    for family in FAMILIES:
        found = sorted(args.models.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"cell models: expected one {family} file in {args.models}, found {len(found)}")
        sources.append(found[0].read_text())

    # The kit's models are RVT only. Every cell has the same function at
    # every Vt, so the LVT and SLVT cells are the RVT models renamed.
    text = "\n".join(sources)
    start = text.index("`timescale")
    primitives = text.count("\nprimitive ")
    blocks = re.findall(r"`timescale[^\n]*\n`celldefine\nmodule .*?\nendmodule\n`endcelldefine\n", text[start:], re.S)
    if not blocks or primitives == 0:
        sys.exit("cell models: no modules or primitives found")

    parts = [text]
    for vt in ("L", "SL"):
        for block in blocks:
            parts.append(MODULE.sub(lambda match: f"module {match[1]}_ASAP7_75t_{vt}", block))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(parts))
    print(f"cell models: {len(blocks)} cells at three Vts in {args.output}")


if __name__ == "__main__":
    main()
