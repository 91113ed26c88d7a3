#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_OUT = re.compile(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", re.M)
TILE_INSTANCE = re.compile(r"^\s*lbm_tile\s+(\S+)\s*\(", re.M)
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\(", re.M)
PIN_LINE = re.compile(r"^scan pin (\S+) (\d+) ([01xzXZ]+)$")
TILE_INDEX = re.compile(r"tile\D*(\d+)")


def read_plan(path):
    """Chains of scan_chains.txt: bit -> (clock, flop names), and the plans."""
    chains = {}
    plans = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "plan" and len(fields) == 4:
            plans.append((fields[1], int(fields[2]), int(fields[3])))
        elif fields[0] == "chain" and len(fields) == 6 and fields[2] == "clock" and fields[4] == "length":
            current = int(fields[1])
            chains[current] = {"clock": fields[3], "listed": int(fields[5]), "flops": []}
        elif line.startswith("  ") and len(fields) == 1 and current is not None:
            chains[current]["flops"].append(fields[0].replace("\\", ""))
        else:
            sys.exit(f"scan shift: {path}:{number}: cannot read '{line}'")
    return plans, chains


def prepare(args):
    text = args.netlist.read_text()
    match = SCAN_OUT.search(text)
    if not match:
        sys.exit(f"scan shift: no scan_out bus in {args.netlist}")
    width = int(match[1]) + 1
    plans, chains = read_plan(args.chains)
    if not plans or not chains:
        sys.exit(f"scan shift: no chains in {args.chains}")

    failures = []

    # chain list against the plan and the limit
    for clock, first, count in plans:
        for bit in range(first, first + count):
            if bit not in chains:
                failures.append(f"chain {bit} of the {clock} plan is not in {args.chains}")
    for bit, chain in sorted(chains.items()):
        if chain["listed"] != len(chain["flops"]):
            failures.append(f"chain {bit} lists length {chain['listed']} but names {len(chain['flops'])} flops")
        if chain["listed"] > args.max_length:
            failures.append(f"chain {bit} holds {chain['listed']} flops, over the limit of {args.max_length}")

    # every scan flop of the netlist on exactly one chain
    netlist_flops = {name.lstrip("\\").replace("\\", "") for name in SCAN_FLOP.findall(text)}
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(chained) != len(set(chained)):
        failures.append(f"{len(chained) - len(set(chained))} flops are listed on more than one chain")
    missing = sorted(netlist_flops - set(chained))
    unknown = sorted(set(chained) - netlist_flops)
    if missing:
        failures.append(f"{len(missing)} scan flops of the netlist are on no chain, such as {missing[0]}")
    if unknown:
        failures.append(f"{len(unknown)} listed flops are not scan flops of the netlist, such as {unknown[0]}")

    # Tile chains pass through a stand-in of one flop, so each shows at the
    # top's ports as a chain of length 1 that does not invert.
    tiles = sorted(TILE_INSTANCE.findall(text))
    expected = {}
    for bit, chain in chains.items():
        expected[bit] = {"kind": "own", "length": chain["listed"], "inverted": chain["listed"] % 2 == 1}
    for instance in tiles:
        index = TILE_INDEX.search(instance)
        if not index:
            sys.exit(f"scan shift: no tile index in instance name {instance}")
        for pin in range(args.tile_chains):
            bit = int(index[1]) * args.tile_chains + pin
            if bit in expected:
                failures.append(f"scan bit {bit} is both a tile chain and a chain of this level")
            expected[bit] = {"kind": "tile", "length": 1, "inverted": False, "tile": int(index[1]), "pin": pin}
    if sorted(expected) != list(range(width)):
        absent = sorted(set(range(width)) - set(expected))
        failures.append(f"scan bits {absent[:8]} belong to no chain")

    # zeros, a walking one, zeros, then random bits, each run longer than
    # the longest chain
    longest = max(item["length"] for item in expected.values())
    run = longest + 16
    generator = random.Random(args.seed)
    streams = []
    for bit in range(width):
        stream = [0] * (run + bit) + [1] + [0] * (run + width - bit) + [generator.randrange(2) for _ in range(2 * run)]
        streams.append(stream)
    cycles = len(streams[0])

    args.output.mkdir(parents=True, exist_ok=True)
    with open(args.output / "patterns.txt", "w") as patterns:
        for cycle in range(cycles):
            patterns.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")
    (args.output / "expected.json").write_text(json.dumps(
        {"width": width, "cycles": cycles, "longest": longest, "failures": failures,
         "chains": {str(bit): item for bit, item in expected.items()}}, indent=1))
    (args.output / "scan_width.svh").write_text(f"`define SCAN_WIDTH {width}\n")
    (args.output / "run.f").write_text(
        f"+patterns={args.output / 'patterns.txt'}\n+samples={args.output / 'samples.txt'}\n+cycles={cycles}\n")
    print(f"scan shift: {len(chains)} chains of this level, {len(tiles)} tiles, {width} scan bits, {cycles} cycles")


def arrival(inputs, output, longest):
    """The scan input, delay and inversion that an output follows, if any."""
    for delay in range(1, longest + 1):
        for bit, stream in inputs.items():
            for inverted in (False, True):
                if all(output[j] == str(stream[j - delay + 1] ^ inverted) for j in range(delay - 1, len(output))):
                    return bit, delay, inverted
    return None


def check(args):
    expected = json.loads((args.output / "expected.json").read_text())
    width = expected["width"]
    cycles = expected["cycles"]
    failures = list(expected["failures"])

    patterns = (args.output / "patterns.txt").read_text().split()
    samples = (args.output / "samples.txt").read_text().split()
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        sys.exit(f"scan shift: {len(samples)} samples of {cycles} expected, or of the wrong width")

    inputs = {bit: [int(line[width - 1 - bit]) for line in patterns] for bit in range(width)}
    outputs = {bit: [line[width - 1 - bit].lower() for line in samples] for bit in range(width)}

    for key, chain in sorted(expected["chains"].items(), key=lambda item: int(item[0])):
        bit = int(key)
        length = chain["length"]
        wrong = [j for j in range(length - 1, cycles)
                 if outputs[bit][j] != str(inputs[bit][j - length + 1] ^ chain["inverted"])]
        if wrong:
            found = arrival(inputs, outputs[bit], expected["longest"])
            seen = "it follows no scan input" if found is None else \
                f"it follows scan_in[{found[0]}] after {found[1]} cycles{', inverted' if found[2] else ''}"
            failures.append(f"chain {bit}: {len(wrong)} wrong bits from cycle {wrong[0]}, expected length {length}"
                            f"{', inverted' if chain['inverted'] else ''}; {seen}")

    # each tile chain's bits at the tile's own pins
    if any(item["kind"] == "tile" for item in expected["chains"].values()):
        pins = {}
        for line in args.log.read_text().splitlines():
            match = PIN_LINE.match(line.strip())
            if match:
                index = TILE_INDEX.search(match[1].split(".", 2)[-1])
                if not index:
                    sys.exit(f"scan shift: no tile index in {match[1]}")
                pins.setdefault(int(index[1]), {})[int(match[2])] = match[3].lower()
        for key, chain in expected["chains"].items():
            if chain["kind"] != "tile":
                continue
            seen = pins.get(chain["tile"], {})
            if len(seen) != cycles:
                failures.append(f"tile {chain['tile']}: {len(seen)} pin samples of {cycles}")
                continue
            column = [seen[cycle][len(seen[cycle]) - 1 - chain["pin"]] for cycle in range(cycles)]
            if column != [str(value) for value in inputs[int(key)]]:
                failures.append(f"scan_in[{key}] does not reach scan_in[{chain['pin']}] of tile {chain['tile']}")

    for failure in failures:
        print(f"FAIL {args.level} scan shift: {failure}")
    own = sum(1 for item in expected["chains"].values() if item["kind"] == "own")
    print(f"{args.level}: scan shift {'failed' if failures else 'passed'}, {own} chains of this level"
          f" and {width - own} tile chains over {cycles} cycles, {len(failures)} failures")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "check"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--tile-chains", type=int, default=11)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
