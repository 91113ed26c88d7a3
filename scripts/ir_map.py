#!/usr/bin/env python3
"""Draw the static drop of one supply net of lbm_top as a PNG."""

import argparse
import re
import struct
import zlib

import numpy as np
import pandas as pd

SUPPLY = 0.7
POINT = r"\( (-?\d+) (-?\d+) \)"

FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}

# blue to red through cyan, green and yellow
RAMP = np.array([
    [48, 18, 59], [50, 101, 234], [27, 186, 223], [60, 240, 130],
    [183, 240, 52], [250, 186, 57], [237, 88, 18], [122, 4, 3],
], dtype=float)


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    fraction = (position - low)[..., None]
    return (RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction).astype(np.uint8)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, masters):
    outline = []
    macros = []
    pins = {"VDD": [], "VSS": []}
    placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    section = None
    pin_net = None
    layer_box = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) / 1000 for word in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                if words[1] == "PINS":
                    break
                section = None
            elif section == "COMPONENTS":
                match = placed.match(line)
                if match and match.group(2) in masters:
                    macros.append((match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000))
            elif section == "PINS":
                if words[0] == "-":
                    pin_net = words[4] if len(words) > 4 and words[4] in pins else None
                elif pin_net and words[:2] == ["+", "LAYER"] and words[2] == "M9":
                    (x0, y0), (x1, y1) = re.findall(POINT, line)
                    layer_box = [int(value) / 1000 for value in (x0, y0, x1, y1)]
                elif pin_net and layer_box and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                    x, y = (int(value) / 1000 for value in re.findall(POINT, line)[0])
                    x0, y0, x1, y1 = layer_box
                    pins[pin_net].append((x + x0, y + y0, x + x1, y + y1))
                    layer_box = None
    return outline, macros, pins


def inside_outline(outline, xs, ys):
    # even-odd rule over the rectilinear die outline
    inside = np.zeros(np.broadcast(xs, ys).shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 != x1:
            continue
        low, high = sorted((y0, y1))
        inside ^= (xs < x0) & (ys >= low) & (ys < high)
    return inside


def draw_box(image, box, scale, colour, fill=False, thickness=1):
    height = image.shape[0]
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    top, bottom = height - y1, height - y0
    x0, x1 = (min(max(value, 0), image.shape[1] - 1) for value in (x0, x1))
    top, bottom = (min(max(value, 0), height - 1) for value in (top, bottom))
    if fill:
        image[top:bottom + 1, x0:x1 + 1] = colour
        return
    for step in range(thickness):
        image[top + step, x0:x1 + 1] = colour
        image[bottom - step, x0:x1 + 1] = colour
        image[top:bottom + 1, x0 + step] = colour
        image[top:bottom + 1, x1 - step] = colour


def draw_text(image, text, column, row, size, colour):
    for character in text:
        glyph = FONT[character]
        for line, bits in enumerate(glyph):
            for position, bit in enumerate(bits):
                if bit == "1":
                    top = row + line * size
                    left = column + position * size
                    image[top:top + size, left:left + size] = colour
        column += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"tEXt", b"Software\x00scripts/ir_map.py"))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macro sizes")
    parser.add_argument("--voltages", required=True, help="instance voltages of the IR check (NET.voltage.csv)")
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=1.0, help="um per colour cell")
    parser.add_argument("--full-scale", type=float, default=17.5, help="mV at the top of the colour bar")
    parser.add_argument("--limit", type=float, default=2.0, help="limit in % of the supply")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    outline, macros, pins = read_def(arguments.def_path, set(sizes))
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    scale = arguments.scale
    limit = arguments.limit / 100 * SUPPLY * 1000

    voltages = pd.read_csv(arguments.voltages)
    voltages.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    drop = (SUPPLY - voltages.voltage if arguments.net == "VDD" else voltages.voltage) * 1000
    over = voltages[drop > limit]
    print(f"{arguments.net}: worst {drop.max():.2f} mV ({drop.max() / SUPPLY / 10:.3f}%), "
          f"{len(over)} instances over {limit:.1f} mV in x {over.x.min():.1f} to {over.x.max():.1f}, "
          f"y {over.y.min():.1f} to {over.y.max():.1f} um")
    xs, ys = voltages.x.to_numpy(), voltages.y.to_numpy()

    # worst drop per cell, cells mapped onto pixels
    size = arguments.bin
    cells_x = int(np.ceil(width / size))
    cells_y = int(np.ceil(height / size))
    index = np.clip((ys / size).astype(int), 0, cells_y - 1) * cells_x + np.clip((xs / size).astype(int), 0, cells_x - 1)
    cells = np.full(cells_x * cells_y, -1.0)
    np.maximum.at(cells, index, drop.to_numpy())
    columns = int(np.ceil(width * scale))
    rows = int(np.ceil(height * scale))
    centres_x = (np.arange(columns) + 0.5) / scale
    centres_y = height - (np.arange(rows) + 0.5) / scale
    cell_x = np.clip((centres_x / size).astype(int), 0, cells_x - 1)
    cell_y = np.clip((centres_y / size).astype(int), 0, cells_y - 1)
    grid = cells[cell_y[:, None] * cells_x + cell_x[None, :]]

    margin = 12
    bar = 110
    image = np.full((rows + 2 * margin, columns + 2 * margin + bar, 3), 255, dtype=np.uint8)
    plot = image[margin:margin + rows, margin:margin + columns]
    die = inside_outline(outline, centres_x[None, :], centres_y[:, None])
    plot[die] = (225, 225, 225)
    covered = grid >= 0
    plot[covered] = colours(grid[covered] / arguments.full_scale)

    for master, x, y in macros:
        macro_width, macro_height = sizes[master]
        box = (x, y, x + macro_width, y + macro_height)
        draw_box(plot, box, scale, (190, 190, 190), fill=True)
        draw_box(plot, box, scale, (40, 40, 40), thickness=2 if master == "lbm_tile" else 1)
    for box in pins[arguments.net]:
        draw_box(plot, box, scale, (0, 0, 0), fill=True)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        draw_box(plot, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), scale, (0, 0, 0))

    # colour bar, ticks every 5 mV, a line at the limit
    left = margin + columns + 20
    span = rows - 40
    levels = np.linspace(arguments.full_scale, 0, span)
    image[margin + 20:margin + 20 + span, left:left + 18] = colours(levels / arguments.full_scale)[:, None, :]
    for tick in range(0, int(arguments.full_scale) + 1, 5):
        offset = margin + 20 + int(round((1 - tick / arguments.full_scale) * (span - 1)))
        image[offset, left + 18:left + 24] = 0
        draw_text(image, str(tick), left + 28, offset - 7, 2, (0, 0, 0))
    offset = margin + 20 + int(round((1 - limit / arguments.full_scale) * (span - 1)))
    image[offset - 1:offset + 1, left - 4:left + 22] = 0
    draw_text(image, f"{arguments.limit:g}%", left + 28 + 36, offset - 7, 2, (0, 0, 0))
    draw_text(image, arguments.net, left, margin, 2, (0, 0, 0))
    draw_text(image, "mV", left + 42, margin, 2, (0, 0, 0))

    write_png(arguments.output, image)


if __name__ == "__main__":
    main()
