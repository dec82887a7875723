#!/usr/bin/env python3
# =============================================================================
# ir_map.py : static drop maps of the tile instances and the top
# =============================================================================
"""Draw the drop maps of the per-instance analysis as PNG files.

Each tile instance's map is its own drop at every cell supply pin plus the
top's drop at that instance's pins, VDD and VSS side by side. The top's map
shows its cells, and each macro as a box at the drop of its supply pin.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Classic 5x7 glyphs from space to 'z', five columns each, bit 0 at the top
FONT = bytes.fromhex(
    "0000000000" "00005f0000" "0007000700" "147f147f14" "242a7f2a12" "2313086462" "3649552250" "0005030000"
    "001c224100" "0041221c00" "082a1c2a08" "08083e0808" "0050300000" "0808080808" "0060600000" "2010080402"
    "3e5149453e" "00427f4000" "4261514946" "2141454b31" "1814127f10" "2745454539" "3c4a494930" "0171090503"
    "3649494936" "064949291e" "0036360000" "0056360000" "0008142241" "1414141414" "4122140800" "0201510906"
    "324979413e" "7e1111117e" "7f49494936" "3e41414122" "7f4141221c" "7f49494941" "7f09090101" "3e41415132"
    "7f0808087f" "00417f4100" "2040413f01" "7f08142241" "7f40404040" "7f0204027f" "7f0408107f" "3e4141413e"
    "7f09090906" "3e4151215e" "7f09192946" "4649494931" "01017f0101" "3f4040403f" "1f2040201f" "7f2018207f"
    "6314081463" "0304780403" "6151494543" "00007f4141" "0204081020" "41417f0000" "0402010204" "4040404040"
    "0001020400" "2054545478" "7f48444438" "3844444420" "384444487f" "3854545418" "087e090102" "081454543c"
    "7f08040478" "00447d4000" "2040443d00" "007f102844" "00417f4000" "7c04180478" "7c08040478" "3844444438"
    "7c14141408" "081414187c" "7c08040408" "4854545420" "043f444020" "3c4040207c" "1c2040201c" "3c4030403c"
    "4428102844" "0c5050503c" "4464544c44")

# Colour ramp from low to high drop
RAMP = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY = (200, 200, 200)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def colour(fraction):
    """RGB of each value of an array between 0 and 1."""
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    share = (position - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[low + 1] * share).astype(np.uint8)


def text(image, x, y, words, size=2):
    """Write words with their top left corner at (x, y)."""
    for character in words:
        code = ord(character) - 0x20
        if not 0 <= code < len(FONT) // 5:
            code = ord("?") - 0x20
        for column in range(5):
            bits = FONT[5 * code + column]
            for row in range(7):
                if bits >> row & 1:
                    image[y + size * row:y + size * (row + 1), x + size * column:x + size * (column + 1)] = INK
        x += 6 * size
    return x


def text_width(words, size=2):
    return 6 * size * len(words)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def read_voltages(path, level):
    """Drop in mV, x and y in microns of every supply pin of a voltage file."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map.py: {path} is no voltage file")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"ir_map.py: unread line in {path}: {','.join(row)}")
            rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), 1e3 * abs(level - float(row[5]))))
    if not rows:
        sys.exit(f"ir_map.py: {path} holds no pin")
    return rows


def raster(rows, width_um, height_um, step_um):
    """Worst drop in each bin of step_um, NaN where no pin lies; row 0 at the bottom."""
    columns, lines = int(np.ceil(width_um / step_um)), int(np.ceil(height_um / step_um))
    grid = np.full((lines, columns), np.nan)
    for _, x, y, drop in rows:
        column = min(max(int(x / step_um), 0), columns - 1)
        line = min(max(int(y / step_um), 0), lines - 1)
        grid[line, column] = np.fmax(grid[line, column], drop)
    return grid


def fill(grid, inside):
    """Give each empty bin inside the mask the worst of its filled neighbours, until none is left."""
    while True:
        empty = np.isnan(grid) & inside
        if not empty.any():
            return grid
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.fmax.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        if np.isnan(neighbours[empty]).all():
            return grid
        grid = np.where(empty, neighbours, grid)


def box_mask(shape, box, step_um):
    left, bottom, right, top = box
    mask = np.zeros(shape, dtype=bool)
    mask[int(bottom / step_um):int(np.ceil(top / step_um)), int(left / step_um):int(np.ceil(right / step_um))] = True
    return mask


def draw(path, title, panels, pixels):
    """Panels side by side under the title, each with its own colour scale in mV."""
    margin, label, size, bar = 12, 24, 2, 14
    scale_width = bar + 8 + text_width("00.00", size) + margin
    grids = [np.kron(grid[::-1], np.ones((pixels, pixels))) for _, grid, _, _ in panels]
    panel_height = max(grid.shape[0] for grid in grids)
    width = margin + sum(grid.shape[1] + 8 + scale_width for grid in grids)
    width = max(width, text_width(title, size) + 2 * margin)
    height = margin + 16 + margin + label + max(panel_height, 60) + margin
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    text(image, margin, margin, title, size)

    top = margin + 16 + margin
    x = margin
    for (name, _, low, high), grid in zip(panels, grids):
        span = max(high - low, 1e-9)
        text(image, x, top, f"{name} (mV)", size)
        area = image[top + label:top + label + grid.shape[0], x:x + grid.shape[1]]
        area[:] = colour((np.nan_to_num(grid, nan=low) - low) / span)
        area[np.isnan(grid)] = EMPTY
        x += grid.shape[1] + 8

        bar_height = max(panel_height, 60)
        fractions = np.linspace(1.0, 0.0, bar_height)[:, None] * np.ones((1, bar))
        image[top + label:top + label + bar_height, x:x + bar] = colour(fractions)
        for share in (0.0, 0.5, 1.0):
            row = top + label + int((1.0 - share) * (bar_height - 14))
            text(image, x + bar + 6, row, f"{low + share * span:.2f}", size)
        x += scale_width
    write_png(path, image)


def title_of(name, scale, worst, supply):
    return (f"{name} at {scale:g} x peak power: worst VDD {worst['VDD']:.2f} mV"
            f" ({100 * worst['VDD'] / 1e3 / supply:.2f}%), VSS {worst['VSS']:.2f} mV"
            f" ({100 * worst['VSS'] / 1e3 / supply:.2f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="the top session's folder")
    parser.add_argument("--tiles", type=Path, required=True, help="the tile sessions' folder")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True, help="the power's scale, for the titles")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    levels = {"VDD": args.supply, "VSS": 0.0}

    # The top's drop at each instance's pins
    offsets = {}
    with open(args.folder / "instances.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            offsets[(row["instance"], row["rail"])] = float(row["top_mv"])
    if not offsets:
        sys.exit("ir_map.py: no instance in instances.tsv")
    instances = sorted({name for name, _ in offsets})

    outlines = {}
    with open(args.folder / "outlines.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            outlines[row["instance"]] = [float(row[key]) for key in ("left", "bottom", "right", "top")]
    die = outlines.pop("die")

    # One map per tile instance, its own drop over the top's at its pins
    step = 0.5
    for instance in instances:
        index = instance[instance.index("[") + 1:instance.index("]")]
        left, bottom, right, top = outlines[instance]
        panels, worst = [], {}
        for net in ("VDD", "VSS"):
            rows = read_voltages(args.tiles / f"tile{index}.{net}.csv", levels[net])
            shifted = [(name, x, y, drop + offsets[(instance, net)]) for name, x, y, drop in rows]
            grid = raster(shifted, right - left, top - bottom, step)
            grid = fill(grid, np.ones(grid.shape, dtype=bool))
            worst[net] = max(drop for *_, drop in shifted)
            panels.append((net, grid, np.nanmin(grid), worst[net]))
        draw(args.output / f"tile{index}.png", title_of(instance, args.scale, worst, args.supply), panels, 2)

    # The top: its cells, each tile at its feed points, and each SRAM at its
    # supply pin
    step = 1.0
    panels, worst = [], {}
    for net in ("VDD", "VSS"):
        rows = read_voltages(args.folder / f"top.{net}.csv", levels[net])
        worst[net] = max(drop for *_, drop in rows)
        probes = [row for row in rows if row[0].startswith("drop_probe")]
        cells = [row for row in rows if row[0] not in outlines and not row[0].startswith("drop_probe")]
        grid = raster(cells, die[2], die[3], step)
        landings = raster(probes, die[2], die[3], step)
        at_pin = {name: drop for name, _, _, drop in rows}
        for name, box in outlines.items():
            inside = box_mask(grid.shape, box, step)
            if name in instances:
                grid = np.where(inside, fill(np.where(inside, landings, np.nan), inside), grid)
            elif name in at_pin:
                grid = np.where(inside, at_pin[name], grid)
        panels.append((net, grid, 0.0, worst[net]))
    draw(args.output / "top.png", title_of("atlas_binner top", args.scale, worst, args.supply), panels, 1)
    print(f"ir_map.py: {len(instances) + 1} maps in {args.output}")


if __name__ == "__main__":
    main()
