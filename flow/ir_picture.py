#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

from pictures import Canvas, PictureError, file_sha256, parse_colour, read_def, read_lefs

VIRIDIS = ["#440154", "#472d7b", "#3b528b", "#2c728e", "#21918c", "#28ae80", "#5ec962", "#addc30", "#fde725"]
EMPTY = "#e4e4e4"
BUMP_COLOURS = {"VDD": "#e8302a", "VSS": "#2f6bff"}


def read_voltages(path, rail, supply):
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header[2:6]] != [
                "Layer", "X location", "Y location", "Voltage"]:
            raise PictureError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise PictureError(f"{path}:{number}: unreadable row {row}")
            if row[1] != rail:
                raise PictureError(f"{path}:{number}: terminal {row[1]} on the {rail} file")
            drop = (supply - volts) if rail != "VSS" else volts
            points.append((x, y, drop * 1000.0))
    if not points:
        raise PictureError(f"{path}: no pins")
    return np.array(points)


def read_supply(log_path):
    text = Path(log_path).read_text()
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    if not match:
        raise PictureError(f"{log_path}: no supply voltage")
    return float(match.group(1))


def reported_drop(report, rail):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            match = re.search(r"(\d+(?:\.(\d+))?) mV", item["text"])
            if match:
                decimals = len(match.group(2) or "")
                return float(match.group(1)), 0.5 * 10 ** -decimals + 1e-6
    raise PictureError(f"report.json: no drop/{rail} item with a figure in mV")


def read_bumps(path):
    bumps = []
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            try:
                bump = (row["net"], float(row["x_um"]), float(row["y_um"]), row["use"])
            except (KeyError, TypeError, ValueError):
                raise PictureError(f"{path}:{number}: unreadable row {row}")
            if bump[0] not in BUMP_COLOURS or bump[3] not in ("feeds", "sense"):
                raise PictureError(f"{path}:{number}: unknown net or use {row}")
            bumps.append(bump)
    if not bumps:
        raise PictureError(f"{path}: no bumps")
    return bumps


# the power window of the configuration, by the workload's figures
def read_window(path, report):
    with open(path, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    bounds = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if value is None:
            raise PictureError(f"{path}: no power.{key}, so the picture cannot name its window")
        if isinstance(value, str):
            figure = report["figures"].get(f"bench_{value}")
            if figure is None:
                raise PictureError(f"power.{key} names {value}, which the report's figures lack")
            value = figure
        bounds.append(float(value))
    return bounds


# the limits' fixed figure for each SRAM. sign-off's macro power adds the
# switching of the nets at the SRAMs' pins, which their drivers draw
def sram_estimate(path, srams):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    include = config.get("include")
    if include:
        with open(include, "rb") as stream:
            config = tomllib.load(stream)
    estimates = config.get("power", {}).get("macro_mw", {})
    total = 0.0
    for sram in srams:
        if sram.master not in estimates:
            raise PictureError(f"{path}: no power.macro_mw for {sram.master}")
        total += float(estimates[sram.master])
    return total


def read_sources(path, bumps):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    sources = {}
    for rail in BUMP_COLOURS:
        points = config.get("power", {}).get("sources", {}).get(rail)
        if not points:
            raise PictureError(f"{path}: no power.sources.{rail}")
        sources[rail] = [(float(x), float(y)) for _, x, y in points]

    # a feed point must sit under a feeding bump of its own net, and every
    # feeding bump must have one, or the table is not the one the grid used
    fed = set()
    for rail, points in sources.items():
        for x, y in points:
            nearest = min(bumps, key=lambda bump: math.hypot(bump[1] - x, bump[2] - y))
            if nearest[0] != rail or nearest[3] != "feeds":
                raise PictureError(f"feed point {rail} ({x}, {y}) lies nearest the {nearest[3]} bump "
                                   f"{nearest[0]} at ({nearest[1]}, {nearest[2]})")
            fed.add(nearest)
    for bump in bumps:
        if bump[3] == "feeds" and bump not in fed:
            raise PictureError(f"feeding bump {bump[0]} at ({bump[1]}, {bump[2]}) has no feed point")
    return sources


def tick_step(top):
    for step in (0.5, 1, 2, 5, 10, 20, 50):
        if top / step <= 7:
            return step
    return 100


def colour_table(values, top):
    stops = np.array([parse_colour(colour) for colour in VIRIDIS], float)
    position = np.clip(values / top, 0.0, 1.0) * (len(VIRIDIS) - 1)
    low = np.minimum(position.astype(int), len(VIRIDIS) - 2)
    share = (position - low)[..., None]
    return stops[low] * (1 - share) + stops[low + 1] * share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    report = json.loads(Path(options.report).read_text())
    power_mw = float(report["figures"]["power_mw"])

    # the layout must be the one that sign-off judged
    if file_sha256(options.def_path) not in report.get("inputs", {}).values():
        raise PictureError(f"{options.def_path} is not among the inputs of {options.report}")
    masters = read_lefs(options.lef)
    design = read_def(options.def_path, masters)
    die_x0, die_y0, die_x1, die_y1 = design.die
    srams = design.blocks(masters)
    estimate_mw = sram_estimate(options.config, srams)

    supply = read_supply(Path(options.ir_dir) / "VDD.log")
    rails = {}
    for rail in ("VDD", "VSS"):
        points = read_voltages(Path(options.ir_dir) / f"{rail}.voltage.csv", rail, supply)
        worst = points[:, 2].max()
        reported, tolerance = reported_drop(report, rail)
        if abs(worst - reported) > tolerance:
            raise PictureError(f"{rail}: worst pin {worst:.3f} mV, report.json {reported} mV")
        rails[rail] = points

    bumps = read_bumps(options.bumps)
    sources = read_sources(options.config, bumps)

    # worst pin per bin, over the extent of the pins so that the die margin
    # leaves no half-empty bins at the edges
    every = np.vstack(list(rails.values()))
    origin_x, origin_y = every[:, 0].min(), every[:, 1].min()
    columns = math.ceil((every[:, 0].max() - origin_x) / options.bin + 1e-9)
    rows = math.ceil((every[:, 1].max() - origin_y) / options.bin + 1e-9)
    maps = {}
    for rail, points in rails.items():
        grid = np.full((rows, columns), -np.inf)
        column = np.minimum(((points[:, 0] - origin_x) / options.bin).astype(int), columns - 1)
        row = np.minimum(((points[:, 1] - origin_y) / options.bin).astype(int), rows - 1)
        np.maximum.at(grid, (row, column), points[:, 2])
        maps[rail] = grid
    top = max(points[:, 2].max() for points in rails.values())
    step = tick_step(top)
    top = math.ceil(top / step - 1e-9) * step

    # panels side by side
    margin = 24
    gap = 48
    scale = (options.width - 2 * margin - gap) / (2 * (die_x1 - die_x0))
    panel_width = round((die_x1 - die_x0) * scale)
    panel_height = round((die_y1 - die_y0) * scale)
    title_height = 58
    height = title_height + panel_height + 96
    canvas = Canvas(options.width, height)
    window_from, window_to = read_window(options.config, report)
    canvas.text(margin, 22, f"Static IR drop, peak window {window_from:,.0f} to {window_to:,.0f} ns: "
                f"{power_mw:.1f} mW, {estimate_mw:.1f} mW of it the SRAM estimate, worst pin in each "
                f"{options.bin:g} um bin", size=14, bold=True)

    for index, rail in enumerate(("VDD", "VSS")):
        left = margin + index * (panel_width + gap)
        top_edge = title_height

        def px(x):
            return left + (x - die_x0) * scale

        def py(y):
            return top_edge + (die_y1 - y) * scale

        pixel_x = die_x0 + (np.arange(panel_width) + 0.5) / scale
        pixel_y = die_y1 - (np.arange(panel_height) + 0.5) / scale
        column = np.floor((pixel_x - origin_x) / options.bin).astype(int)
        row = np.floor((pixel_y - origin_y) / options.bin).astype(int)
        inside = ((row >= 0) & (row < rows))[:, None] & ((column >= 0) & (column < columns))[None, :]
        values = maps[rail][np.clip(row, 0, rows - 1)[:, None], np.clip(column, 0, columns - 1)[None, :]]
        image = colour_table(np.where(np.isfinite(values), values, 0.0), top)
        image[~np.isfinite(values)] = parse_colour(EMPTY)
        image[~inside] = 255
        canvas.raster(left, top_edge, np.round(image).astype(np.uint8))

        worst = rails[rail][np.argmax(rails[rail][:, 2])]
        canvas.text(left, title_height - 10, f"{rail}: worst drop {worst[2]:.2f} mV at {power_mw:.1f} mW",
                    size=13, bold=True)

        canvas.rect(px(die_x0), py(die_y1), px(die_x1), py(die_y0), stroke="black", width=1.2)
        for sram in srams:
            canvas.rect(px(sram.x), py(sram.y + sram.height), px(sram.x + sram.width), py(sram.y),
                        stroke="black", width=1.0)
        for x0, y0, x1, y1 in design.placement_blockages:
            canvas.rect(px(x0), py(y1), px(x1), py(y0), stroke="black", width=1.2, dash=(4, 3))
            canvas.text(px((x0 + x1) / 2), py((y0 + y1) / 2) + 4, "keep-out", size=10, anchor="middle")

        for x, y in sources[rail]:
            canvas.circle(px(x), py(y), 1.3, fill="white")
        for net, x, y, use in bumps:
            draw_bump(canvas, px(x), py(y), net, use)
        worst_x, worst_y = px(worst[0]), py(worst[1])
        canvas.line(worst_x - 5, worst_y - 5, worst_x + 5, worst_y + 5, stroke="white", width=2)
        canvas.line(worst_x - 5, worst_y + 5, worst_x + 5, worst_y - 5, stroke="white", width=2)

    # colour scale
    bar_top = title_height + panel_height + 26
    bar_left = margin
    bar_width = panel_width
    ramp = colour_table(np.linspace(0, top, bar_width)[None, :].repeat(12, axis=0), top)
    canvas.raster(bar_left, bar_top, np.round(ramp).astype(np.uint8))
    canvas.rect(bar_left, bar_top, bar_left + bar_width, bar_top + 12, stroke="black", width=0.8)
    ticks = np.arange(0, top + step / 2, step)
    for tick in ticks:
        x = bar_left + tick / top * bar_width
        canvas.line(x, bar_top + 12, x, bar_top + 16)
        canvas.text(x, bar_top + 28, f"{tick:g}", size=11, anchor="middle")
    canvas.text(bar_left, bar_top - 6, "drop (mV) on one scale for both rails, grey where a bin holds no supply pin",
                size=11)

    # legend
    legend_left = margin + panel_width + gap
    legend_y = bar_top + 2
    entries = [("VDD", "feeds", "VDD bump"), ("VSS", "feeds", "VSS bump"),
               ("VDD", "sense", "sense bump, feeds nothing")]
    x = legend_left
    for net, use, label in entries:
        draw_bump(canvas, x + 7, legend_y + 6, net, use)
        canvas.text(x + 18, legend_y + 10, label, size=11)
        x += 34 + 6 * len(label)
    canvas.circle(x + 4, legend_y + 6, 1.8, fill="white", stroke="black", width=0.6)
    canvas.text(x + 12, legend_y + 10, "feed point", size=11)
    legend_y += 24
    x = legend_left
    canvas.rect(x + 1, legend_y, x + 14, legend_y + 10, stroke="black", fill=EMPTY, width=1.0)
    canvas.text(x + 18, legend_y + 10, "SRAM", size=11)
    x += 62
    canvas.rect(x + 1, legend_y, x + 14, legend_y + 10, stroke="black", width=1.2, dash=(4, 3))
    canvas.text(x + 18, legend_y + 10, "keep-out", size=11)
    x += 84
    canvas.line(x + 2, legend_y, x + 12, legend_y + 10, stroke="#555555", width=2)
    canvas.line(x + 2, legend_y + 10, x + 12, legend_y, stroke="#555555", width=2)
    canvas.text(x + 18, legend_y + 10, "worst pin", size=11)

    cells = design.cell_count(masters)
    canvas.text(margin, height - 10, f"{design.name}, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, "
                f"{cells:,} cells and {len(srams)} SRAMs", size=11, colour="#333333")
    canvas.save(options.output, "made by make doc/ir_map.png (flow/ir_picture.py) from the sign-off results")


def draw_bump(canvas, x, y, net, use):
    colour = BUMP_COLOURS[net]
    if use == "sense":
        canvas.circle(x, y, 6.5, stroke="white", fill="none", width=3.5)
        canvas.circle(x, y, 6.5, stroke=colour, fill="none", width=1.8)
        canvas.line(x - 4.5, y - 4.5, x + 4.5, y + 4.5, stroke=colour, width=1.8)
        canvas.line(x - 4.5, y + 4.5, x + 4.5, y - 4.5, stroke=colour, width=1.8)
    elif net == "VDD":
        canvas.circle(x, y, 6.5, stroke="white", fill=colour, width=1.5)
    else:
        canvas.rect(x - 6, y - 6, x + 6, y + 6, stroke="white", fill=colour, width=1.5)


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"ir_picture: {error}")
