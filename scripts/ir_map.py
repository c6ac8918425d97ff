#!/usr/bin/env python3
# ==============================================================================
# ir_map.py                  Picture of the sign-off static IR drop
# ==============================================================================

import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

BIN_UM = 1.0
PIXELS_PER_BIN = 4
GAP = 40
MARGIN_TOP = 70
MARGIN_BOTTOM = 80
NO_DATA = (60, 60, 60)

# Blue at no drop, through green and yellow, to red at the limit
PALETTE = [
    (0.00, (40, 40, 160)),
    (0.35, (30, 160, 200)),
    (0.60, (60, 190, 60)),
    (0.80, (240, 220, 40)),
    (1.00, (220, 40, 30)),
]
OVER_LIMIT = (255, 0, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER_LIMIT
    fraction = max(0.0, fraction)
    for (low, low_rgb), (high, high_rgb) in zip(PALETTE, PALETTE[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return PALETTE[-1][1]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_supply(ir_dir):
    log = (ir_dir / "VDD.log").read_text()
    found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
    if not found:
        raise SystemExit(f"no supply voltage in {ir_dir / 'VDD.log'}")
    return float(found.group(1))


def read_drops(path, supply, rail):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not drops:
        raise SystemExit(f"{path} holds no node")
    return drops


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(def_path, sizes):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    macros = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         re.MULTILINE)
    for name, master, x, y, orient in pattern.findall(text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x0 = float(x) / units
            y0 = float(y) / units
            macros.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    return die, macros


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def rail_bins(drops, die, macros):
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    macro_drop = {}
    for instance, x, y, drop in drops:
        column = int((x - die[0]) / BIN_UM)
        row = int((y - die[1]) / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows:
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        macro_drop[instance] = max(drop, macro_drop.get(instance, 0.0))

    # A macro reports one node, so its whole area takes that node's drop.
    for name, x0, y0, x1, y1 in macros:
        if name not in macro_drop:
            continue
        for row in range(int((y0 - die[1]) / BIN_UM), min(rows, int((y1 - die[1]) / BIN_UM) + 1)):
            for column in range(int((x0 - die[0]) / BIN_UM), min(columns, int((x1 - die[0]) / BIN_UM) + 1)):
                grid[row][column] = max(grid[row][column] or 0.0, macro_drop[name])
    return grid


# ImageMagick finds no default font here, so the file is asked of fontconfig.
def font_file():
    found = subprocess.run(["fc-match", "-f", "%{file}", "sans"], capture_output=True, text=True)
    if found.returncode != 0 or not found.stdout:
        raise SystemExit("fontconfig gives no sans font")
    return found.stdout


def write_picture(panels, limit_mv, die, macros, titles, out_path):
    rows = len(panels[0])
    columns = len(panels[0][0])
    bar = 24
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for index, grid in enumerate(panels):
            if index > 0:
                line.extend([(255, 255, 255)] * (GAP // PIXELS_PER_BIN))
            for value in grid[row]:
                line.append(NO_DATA if value is None else colour(value / limit_mv))
        line.extend([(255, 255, 255)] * (GAP // PIXELS_PER_BIN))
        fraction = row / (rows - 1)
        line.extend([colour(fraction)] * (bar // PIXELS_PER_BIN))
        pixels.append(line)
    width = len(pixels[0])

    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "map.ppm"
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {rows} 255\n".encode())
            for line in pixels:
                handle.write(bytes(value for rgb in line for value in rgb))

        scale = PIXELS_PER_BIN
        draws = []
        for index in range(len(panels)):
            left = index * (columns + GAP // PIXELS_PER_BIN) * scale
            for name, x0, y0, x1, y1 in macros:
                px0 = left + (x0 - die[0]) / BIN_UM * scale
                px1 = left + (x1 - die[0]) / BIN_UM * scale
                py0 = MARGIN_TOP + (rows - (y1 - die[1]) / BIN_UM) * scale
                py1 = MARGIN_TOP + (rows - (y0 - die[1]) / BIN_UM) * scale
                draws += ["-draw", f"rectangle {px0:.0f},{py0:.0f} {px1:.0f},{py1:.0f}"]
        bar_left = (len(panels) * columns + len(panels) * GAP // PIXELS_PER_BIN) * scale
        labels = []
        for index, title in enumerate(titles):
            left = index * (columns + GAP // PIXELS_PER_BIN) * scale
            labels += ["-annotate", f"+{left}+{MARGIN_TOP - 40}", title[0],
                       "-annotate", f"+{left}+{MARGIN_TOP - 14}", title[1]]
        labels += ["-annotate", f"+{bar_left - 4}+{MARGIN_TOP - 14}", f"{limit_mv:.1f} mV",
                   "-annotate", f"+{bar_left}+{MARGIN_TOP + rows * scale + 22}", "0 mV"]
        command = ["magick", str(raw), "-scale", f"{scale * 100}%",
                   "-background", "white", "-gravity", "northwest",
                   "-splice", f"0x{MARGIN_TOP}", "-gravity", "southeast", "-splice", f"90x{MARGIN_BOTTOM}",
                   "-gravity", "northwest",
                   "-fill", "none", "-stroke", "white", "-strokewidth", "2", *draws,
                   "-stroke", "none", "-fill", "black", "-font", font_file(), "-pointsize", "18", *labels,
                   "+dither", "-colors", "64", "-strip", f"PNG8:{out_path}"]
        subprocess.run(command, check=True)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws the static IR drop of a sign-off run.")
    parser.add_argument("--ir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="layout that the run judged")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    ir_dir = Path(args.ir)
    limits = tomllib.loads(Path(args.limits).read_text())
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        raise SystemExit(f"no ir_drop_pct in {args.limits}")
    supply = read_supply(ir_dir)
    limit_mv = supply * limit_pct * 10.0

    die, macros = read_layout(args.def_path, read_macro_sizes(args.lef))
    panels = []
    titles = []
    for rail in ("VDD", "VSS"):
        drops = read_drops(ir_dir / f"{rail}.voltage.csv", supply, rail)
        worst = max(drops, key=lambda node: node[3])
        panels.append(rail_bins(drops, die, macros))
        titles.append((f"{rail} static drop",
                       f"worst {worst[3]:.1f} mV ({worst[3] / supply / 10.0:.2f}%) at {worst[1]:.0f}, {worst[2]:.0f} um"))
        print(f"{rail}: worst {worst[3]:.2f} mV, {worst[3] / supply / 10.0:.3f}% at {worst[0]} ({worst[1]:.2f}, {worst[2]:.2f})")

    report = ir_dir.parent / "report.json"
    if report.exists():
        for item in json.loads(report.read_text())["checks"].get("ir", {}).get("items", []):
            print(f"sign-off: {item['name']}: {item['text']}")

    write_picture(panels, limit_mv, die, macros, titles, args.out)
    print(f"wrote {args.out}, scale 0 to {limit_mv:.1f} mV ({limit_pct}% of {supply} V)")


if __name__ == "__main__":
    sys.exit(main())
