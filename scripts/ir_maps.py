#!/usr/bin/env python3
"""Static IR maps of the worst tile instance and of the top under the virus, as CSV grids and PNG pictures."""

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

from tile_instance_ir import supply_volts

RAILS = ("VDD", "VSS")

# 5 x 7 glyphs for the scale's labels, one string of five bits per row
GLYPHS = {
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
    " ": ["00000"] * 7,
}

# dark blue through green to yellow and red
COLOURS = numpy.array([[48, 18, 59], [70, 107, 227], [41, 187, 236], [49, 242, 153],
                       [163, 253, 61], [237, 208, 58], [251, 128, 34], [209, 48, 6], [122, 4, 3]], float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction).round().astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, scale=2):
    for index, char in enumerate(text):
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    pixels[y:y + scale, x:x + scale] = 255


def die_size(lef, macro):
    text = lef.read_text()
    start = text.find(f"MACRO {macro}")
    found = None if start < 0 else re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text[start:])
    if not found:
        sys.exit(f"FAIL no SIZE of {macro} in {lef}")
    return float(found.group(1)), float(found.group(2))


def read_drops(path, rail, volts):
    points = []
    with path.open() as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"FAIL no points in {path}")
    return numpy.array(points)


def grid(points, width, height, step):
    columns = int(numpy.ceil(width / step))
    rows = int(numpy.ceil(height / step))
    worst = numpy.full((rows, columns), numpy.nan)
    count = numpy.zeros((rows, columns), int)
    column = numpy.clip((points[:, 0] / step).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / step).astype(int), 0, rows - 1)
    for x, y, drop in zip(column, row, points[:, 2]):
        count[y, x] += 1
        if not drop <= worst[y, x]:
            worst[y, x] = drop
    return worst, count


def picture(worst, top_mv, volts, scale):
    rows, columns = worst.shape
    value = numpy.where(numpy.isnan(worst), 0.0, worst / top_mv * 1e3)
    body = colour(value)
    body[numpy.isnan(worst)] = 64
    body = body[::-1].repeat(scale, axis=0).repeat(scale, axis=1)

    # scale bar and its end labels in mV and % of the supply
    label_top = f"{top_mv:.2f} mV {100 * top_mv / 1e3 / volts:.3f}%"
    label_bottom = "0 mV"
    bar_width = 14
    margin = 6
    text_width = 2 * 6 * len(label_top)
    height = max(body.shape[0], 80)
    width = body.shape[1] + margin + bar_width + margin + text_width + margin
    pixels = numpy.zeros((height, width, 3), numpy.uint8)
    pixels[:body.shape[0], :body.shape[1]] = body
    bar = numpy.linspace(1.0, 0.0, height)[:, None].repeat(bar_width, axis=1)
    left = body.shape[1] + margin
    pixels[:, left:left + bar_width] = colour(bar)
    draw_text(pixels, label_top, left + bar_width + margin, 0)
    draw_text(pixels, label_bottom, left + bar_width + margin, height - 14)
    return pixels


def write_grid(path, worst, count, step, volts):
    with path.open("w", newline="") as stream:
        out = csv.writer(stream)
        out.writerow(["x_um", "y_um", "points", "worst_drop_mv", "worst_drop_pct"])
        rows, columns = worst.shape
        for row in range(rows):
            for column in range(columns):
                if count[row, column]:
                    drop = worst[row, column]
                    out.writerow([f"{(column + 0.5) * step:.2f}", f"{(row + 0.5) * step:.2f}", count[row, column],
                                  f"{drop * 1e3:.4f}", f"{100 * drop / volts:.5f}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", type=Path, default=Path("build/instance_ir"),
                        help="per-instance virus runs of scripts/tile_instance_ir.py")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/pxd_top"), help="the top's whole sign-off")
    parser.add_argument("--tile-lef", type=Path, default=Path("build/pxd_tile/abstract/pxd_tile.lef"))
    parser.add_argument("--top-lef", type=Path, default=Path("build/pxd_top/abstract/pxd_top.lef"))
    parser.add_argument("--tile-step", type=float, default=1.0, help="grid step in the tile (um)")
    parser.add_argument("--top-step", type=float, default=1.0, help="grid step in the top (um)")
    parser.add_argument("--suffix", default="", help="added to each file name, such as a run name")
    parser.add_argument("--out", type=Path, default=Path("build/ir_maps"))
    options = parser.parse_args()

    table = options.instances / "table.json"
    if not table.exists():
        sys.exit(f"FAIL no {table}")
    instances = json.loads(table.read_text())["instances"]
    options.out.mkdir(parents=True, exist_ok=True)
    suffix = f"_{options.suffix}" if options.suffix else ""

    maps = []
    for rail in RAILS:
        known = [row for row in instances if row.get(rail) is not None]
        if not known:
            sys.exit(f"FAIL no instance has a {rail} drop in {table}")
        worst = max(known, key=lambda row: row[rail])
        maps.append(("tile", rail, options.instances / worst["instance"] / "ir", options.tile_lef, "pxd_tile",
                     options.tile_step, 5, worst["instance"]))
        maps.append(("top", rail, options.top / "ir", options.top_lef, "pxd_top", options.top_step, 1, "pxd_top"))

    summary = []
    for level, rail, folder, lef, macro, step, scale, source in maps:
        voltages = folder / f"{rail}.voltage.csv"
        volts = supply_volts(folder)
        if volts is None or not voltages.exists():
            sys.exit(f"FAIL no supply voltage or no {voltages}")
        width, height = die_size(lef, macro)
        points = read_drops(voltages, rail, volts)
        worst, count = grid(points, width, height, step)
        top_mv = float(numpy.nanmax(worst)) * 1e3
        stem = f"ir_{level}_{rail}{suffix}"
        write_grid(options.out / f"{stem}.csv", worst, count, step, volts)
        write_png(options.out / f"{stem}.png", picture(worst, top_mv, volts, scale))
        size = (options.out / f"{stem}.png").stat().st_size
        summary.append(f"{stem}: {source}, {voltages}, {len(points)} points, worst {top_mv:.3f} mV "
                       f"({100 * top_mv / 1e3 / volts:.3f}% of {volts} V), {size // 1024} kB picture")
    print("\n".join(summary))
    (options.out / "maps.txt").write_text("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
