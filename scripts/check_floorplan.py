#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

# Targets from the specification, sections Floorplan and Scan.
TARGETS = {
    "lbm_tile": {
        "aspect": 2.0,
        "utilization": 0.66,
        "top_layer": "M6",
        "edges": [("f_in*", "west"), ("f_out*", "east"), ("*", "north")],
    },
    "lbm_top": {
        "top_layer": "M7",
        "edges": [("*", "west")],
        "channel": 12.0,
    },
}
MAX_CHAIN = 1000
MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROW_HEIGHT = 0.27
CHANNEL_KEY = "tile_channels"


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (\S.*)$", line)
        if match:
            settings[match[1]] = match[2].strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [tuple(float(v) / scale for v in point)
           for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text)[1])]
    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components.append((match[1], match[2], float(match[4]) / scale, float(match[5]) / scale, match[6]))
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components.append((match[1], match[2], None, None, None))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for entry in section.split(";\n"):
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        match = re.search(r"-\s+(\S+).*?LAYER (\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins.append((match[1], match[2], float(match[3]) / scale, float(match[4]) / scale))
        elif re.search(r"-\s+\S+", entry):
            pins.append((re.search(r"-\s+(\S+)", entry)[1], None, None, None))
    return die, rows, components, pins


def def_scale(path):
    with open(path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match[1])
            if line.startswith(("COMPONENTS", "ROW")):
                break
    sys.exit(f"{path}: no UNITS DISTANCE MICRONS before the rows")


def pending_keys(path):
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def box(sizes, master, x, y, orient, scale):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return round(x * scale), round(y * scale), round((x + w) * scale), round((y + h) * scale)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(x, y, die):
    xs = [point[0] for point in die]
    ys = [point[1] for point in die]
    if abs(x - min(xs)) < 0.5:
        return "west"
    if abs(x - max(xs)) < 0.5:
        return "east"
    if abs(y - max(ys)) < 0.5:
        return "north"
    if abs(y - min(ys)) < 0.5:
        return "south"
    return "inner"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--placed", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--settings", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = read_settings(args.settings or Path(f"flow/{args.level}/settings.tcl"))
    failures = []

    def expect(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += sorted(platform.glob("fakeram*.lef")) + sorted(Path("build").glob("*/abstract/*.lef"))
    sizes = lef_sizes(lefs)

    # routing layers
    top_layer = settings.get("max_route_layer")
    expect(top_layer == targets["top_layer"], f"signal layers end on {top_layer}, target {targets['top_layer']}")

    # outline and utilization
    die, rows, components, _ = read_def(args.floorplan)
    xs = [point[0] for point in die]
    ys = [point[1] for point in die]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    if "aspect" in targets:
        aspect = height / width
        expect(abs(aspect / targets["aspect"] - 1) < 0.01, f"die {width:.3f} x {height:.3f} um, height over width {aspect:.3f}, target {targets['aspect']}")
    core = sum(count * step * ROW_HEIGHT for _, _, count, step in rows)
    cells = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in components
                if not master.startswith("TAPCELL") and master in sizes and not master.startswith(("fakeram", "lbm_")))
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    expect(not unknown, f"every cell has a size ({len(unknown)} unknown: {unknown[:3]})")
    if "utilization" in targets:
        utilization = cells / core
        expect(abs(utilization - targets["utilization"]) < 0.01, f"floorplan utilization {utilization:.3f} of {core:.1f} um2, target {targets['utilization']}")

    # pins by edge, and on routing layers
    die, rows, components, pins = read_def(args.placed)
    wrong = []
    for name, layer, x, y in pins:
        if layer is None:
            wrong.append(f"{name} unplaced")
            continue
        side = edge_of(x, y, die)
        for pattern, edge in targets["edges"]:
            if fnmatchcase(name, pattern):
                if side != edge:
                    wrong.append(f"{name} on {side}, target {edge}")
                break
        if LAYERS.index(layer) > LAYERS.index(targets["top_layer"]):
            wrong.append(f"{name} on {layer}")
    expect(not wrong, f"{len(pins)} pins on their edges and layers {wrong[:4]}")

    # macros: orientation and keep-out
    halo = [float(value) for value in settings.get("macro_halo", "{0 0}").strip("{}").split()]
    macros = [c for c in components if c[1] in sizes and c[1].startswith(("fakeram", "lbm_"))]
    wrong = [f"{name} {orient}" for name, master, x, y, orient in macros if orient not in MACRO_ORIENTATIONS]
    expect(not wrong, f"{len(macros)} macros in allowed orientations {wrong[:4]}")
    intruders = []
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        low_x, low_y, high_x, high_y = x - halo[0], y - halo[1], x + w + halo[0], y + h + halo[1]
        for other, cell, cx, cy, _ in components:
            if cx is None or cell == master or cell not in sizes or cell.startswith(("fakeram", "lbm_")):
                continue
            cw, ch = sizes[cell]
            if cx < high_x and low_x < cx + cw and cy < high_y and low_y < cy + ch:
                intruders.append(f"{other} in the keep-out of {name}")
    expect(not intruders, f"no cell within {halo} um of a macro {intruders[:3]}")

    # channels between the tiles
    if "channel" in targets:
        try:
            listed = CHANNEL_KEY in pending_keys(args.pending)
        except OSError as error:
            listed = False
            expect(False, f"{args.pending} cannot be read ({error.strerror})")
        scale = def_scale(args.placed)
        digits = math.ceil(math.log10(scale))
        limit = targets["channel"]
        master = settings.get("tile_master")
        tiles = [c for c in components if c[1] == master]
        placed = sorted((c for c in tiles if c[2] is not None), key=lambda c: c[2])
        expect(master in sizes and len(placed) == len(tiles) > 1, f"{len(placed)} of {len(tiles)} tiles ({master}) placed, with a size")
        unknown = sorted({cell for _, cell, x, *_ in components if x is not None and cell not in sizes})
        expect(not unknown, f"every placed cell has a size ({len(unknown)} unknown: {unknown[:3]})")
        if master in sizes:
            row_boxes = [(round(x * scale), round(y * scale), round((x + count * step) * scale), round((y + ROW_HEIGHT) * scale))
                         for x, y, count, step in rows]
            cell_boxes = [box(sizes, cell, x, y, orient, scale) for _, cell, x, y, orient in components
                          if x is not None and cell != master and cell in sizes]
            held = 0
            for west, east in zip(placed, placed[1:]):
                west_box = box(sizes, *west[1:], scale)
                east_box = box(sizes, *east[1:], scale)
                area = (west_box[2], min(west_box[1], east_box[1]), east_box[0], max(west_box[3], east_box[3]))
                width = area[2] - area[0]
                in_rows = sum(1 for row in row_boxes if overlaps(row, area))
                in_cells = sum(1 for cell in cell_boxes if overlaps(cell, area))
                plain = 0 <= width <= round(limit * scale) and not in_rows and not in_cells
                pair = " to ".join(tile[0].replace("\\", "") for tile in (west, east))
                line = f"channel {pair}: {width / scale:.{digits}f} um, {in_rows} rows, {in_cells} cells"
                if listed and not plain:
                    held += 1
                    print(f"pending {line}")
                else:
                    expect(plain, f"{line}, target plain and at most {limit} um")
            if listed:
                print(f"pending {CHANNEL_KEY}: {held} of {len(placed) - 1} channels over {limit} um or not plain, listed in {args.pending}")

    # scan chains
    chains = {}
    current = None
    for line in args.chains.read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if match:
            current = int(match[1])
            chains[current] = [match[2], int(match[3]), 0]
        elif line.startswith("plan "):
            current = None
        elif line.strip() and current is not None:
            chains[current][2] += 1
    planned = sum(int(count) for count in re.findall(r"^plan \S+ \S+ (\d+)$", args.chains.read_text(), re.M))
    flops = sum(1 for _, master, *_ in components if master.startswith("SDFH"))
    expect(len(chains) == planned > 0, f"{len(chains)} chains, {planned} planned")
    expect(all(length == listed for _, length, listed in chains.values()), "each chain lists its length of flops")
    longest = max((length for _, length, _ in chains.values()), default=0)
    expect(0 < longest <= MAX_CHAIN, f"longest chain {longest} flops, limit {MAX_CHAIN}")
    expect(sum(length for _, length, _ in chains.values()) == flops, f"{flops} scan flops, all on chains")

    print(f"{args.level}: {len(failures)} failed" if failures else f"{args.level}: floorplan checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
