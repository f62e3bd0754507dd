#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

from pictures import Canvas, PictureError, cell_backdrop, parse_colour, read_def, read_lefs

SPARE_NAME = re.compile(r"^spare_(\d+_\d+)_(tie_)?\d+$")
FUNCTION = re.compile(r"^(.+?)x[0-9p]")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
FUNCTION_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
                    "#bcbd22", "#000000", "#7f7f7f"]
CELL_COLOUR = "#dcdcdc"
SRAM_COLOUR = "#f2f2f2"
GRID_COLOUR = "#6f97dc"
MOVE_COLOUR = "#d7191c"


def function_of(master):
    found = FUNCTION.match(master)
    return found.group(1) if found else master


# the core is the rows' bounding box, as the placer sets it
def core_of(path, row_height, dbu):
    rows = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            found = ROW.match(line)
            if found:
                x, y, count, _, step, _ = (int(value) for value in found.groups())
                rows.append((x, y, x + count * step))
    if not rows:
        raise PictureError(f"{path}: no ROW before COMPONENTS")
    return (min(row[0] for row in rows) / dbu, min(row[1] for row in rows) / dbu, max(row[2] for row in rows) / dbu,
            max(row[1] for row in rows) / dbu + row_height)


def main():
    parser = argparse.ArgumentParser(
        description="Draw the spare cells of the final layout, coloured by function, with the clusters' grid, "
        "their centres, the moved clusters, the keep-out and the SRAMs over a faint layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--halo", type=float, required=True, help="SRAM halo (um)")
    parser.add_argument("--move-tolerance", type=float, default=1.0,
                        help="distance (um) of a cluster from its grid centre beyond which it counts as moved")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--oversample", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    design = read_def(options.def_path, masters)
    die_x0, die_y0, die_x1, die_y1 = design.die
    row_height = min(master.size[1] for master in masters.values() if master.kind == "CORE")
    core_x0, core_y0, core_x1, core_y1 = core_of(options.def_path, row_height, design.dbu)

    # spares by cluster
    spares = [part for part in design.components if part.name.startswith("spare_")]
    if not spares:
        raise PictureError(f"{options.def_path}: no spare cell")
    clusters = defaultdict(list)
    for part in spares:
        found = SPARE_NAME.match(part.name)
        if found is None:
            raise PictureError(f"spare {part.name} names no cluster")
        clusters[found.group(1)].append(part)
    functions = sorted({function_of(part.master) for part in spares})
    if len(functions) > len(FUNCTION_COLOURS):
        raise PictureError(f"{len(functions)} spare functions, colours for {len(FUNCTION_COLOURS)}")
    colour_of = dict(zip(functions, FUNCTION_COLOURS))

    # grid centres, and one in each strip east of the last SRAM of an edge
    columns, rows = options.grid
    cell_width = (core_x1 - core_x0) / columns
    cell_height = (core_y1 - core_y0) / rows
    centres = {f"{column}_{row}": (core_x0 + (column + 0.5) * cell_width, core_y0 + (row + 0.5) * cell_height)
               for column in range(columns) for row in range(rows)}
    blocks = design.blocks(masters)
    for edge, row in (("south", 0), ("north", rows - 1)):
        on_edge = [part for part in blocks
                   if (part.y - core_y0 < cell_height if edge == "south"
                       else core_y1 - part.y - part.height < cell_height)]
        if on_edge:
            last = max(on_edge, key=lambda part: part.x + part.width)
            centres[f"{columns}_{row}"] = ((last.x + last.width + options.halo + core_x1) / 2,
                                           last.y + last.height / 2)

    places = {}
    for cluster, parts in clusters.items():
        x0 = min(part.x for part in parts)
        y0 = min(part.y for part in parts)
        x1 = max(part.x + part.width for part in parts)
        y1 = max(part.y + part.height for part in parts)
        places[cluster] = ((x0 + x1) / 2, (y0 + y1) / 2)
    missing = sorted(set(centres) - set(places))
    strays = sorted(set(places) - set(centres))
    if strays:
        raise PictureError(f"clusters off the grid: {', '.join(strays)}")

    # cell coverage, oversampled and averaged down
    margin = 44
    scale = (options.width - 2 * margin) / (die_x1 - die_x0)
    panel_width = round((die_x1 - die_x0) * scale)
    panel_height = round((die_y1 - die_y0) * scale)
    image = cell_backdrop(design, masters, scale, options.oversample, CELL_COLOUR,
                          skip=lambda part: part.name.startswith("spare_"))

    legend_entries = len(functions) + 4
    legend_columns = 4
    title_height = 40
    legend_height = -(-legend_entries // legend_columns) * 18 + 24
    height = title_height + panel_height + margin + legend_height
    top = title_height

    def px(x):
        return margin + (x - die_x0) * scale

    def py(y):
        return top + (die_y1 - y) * scale

    canvas = Canvas(options.width, height)
    canvas.raster(margin, top, image)
    canvas.rect(px(die_x0), py(die_y1), px(die_x1), py(die_y0), stroke="#404040", width=1.0)
    canvas.rect(px(core_x0), py(core_y1), px(core_x1), py(core_y0), stroke="#808080", width=0.8)

    # grid
    for column in range(1, columns):
        x = px(core_x0 + column * cell_width)
        canvas.line(x, py(core_y1), x, py(core_y0), stroke=GRID_COLOUR, width=0.6)
    for row in range(1, rows):
        y = py(core_y0 + row * cell_height)
        canvas.line(px(core_x0), y, px(core_x1), y, stroke=GRID_COLOUR, width=0.6)

    # srams with their halos, and the keep-out
    for part in blocks:
        canvas.rect(px(part.x - options.halo), py(part.y + part.height + options.halo),
                    px(part.x + part.width + options.halo), py(part.y - options.halo),
                    stroke="#909090", width=0.6, dash=(3, 2))
        canvas.rect(px(part.x), py(part.y + part.height), px(part.x + part.width), py(part.y),
                    stroke="#707070", fill=SRAM_COLOUR, width=0.8)
    for x0, y0, x1, y1 in design.placement_blockages:
        canvas.rect(px(x0), py(y1), px(x1), py(y0), stroke="#505050", width=1.2, dash=(5, 3))
        canvas.text(px((x0 + x1) / 2), py((y0 + y1) / 2) + 4, "keep-out", size=11, anchor="middle",
                    colour="#505050")

    # grid centres
    for x, y in centres.values():
        canvas.line(px(x) - 4, py(y), px(x) + 4, py(y), stroke=GRID_COLOUR, width=1.2)
        canvas.line(px(x), py(y) - 4, px(x), py(y) + 4, stroke=GRID_COLOUR, width=1.2)

    # spares, drawn at least 1.5 pixels wide so that the smallest show
    for part in spares:
        x0, y1 = px(part.x), py(part.y)
        x1 = max(px(part.x + part.width), x0 + 1.5)
        y0 = min(py(part.y + part.height), y1 - 1.5)
        canvas.rect(x0, y0, x1, y1, fill=colour_of[function_of(part.master)])

    # cluster centres and moves
    moved = []
    for cluster, (x, y) in sorted(places.items()):
        grid_x, grid_y = centres[cluster]
        move = abs(x - grid_x) + abs(y - grid_y)
        if move > options.move_tolerance:
            moved.append((cluster, move))
            canvas.line(px(grid_x), py(grid_y), px(x), py(y), stroke=MOVE_COLOUR, width=1.6)
            canvas.circle(px(x), py(y), 9.0, stroke=MOVE_COLOUR, width=1.6)
            canvas.text(px(x), py(y) - 12, f"{cluster} moved {move:.1f} um", size=9, anchor="middle",
                        colour=MOVE_COLOUR, bold=True)
        else:
            canvas.circle(px(x), py(y), 9.0, stroke="#303030", width=0.8)
            canvas.text(px(x), py(y) - 12, cluster, size=9, anchor="middle", colour="#303030")

    canvas.text(margin, 18, f"Spare cells of {design.name} over its final layout, coloured by function",
                size=14, bold=True)

    # legend
    legend = [(lambda x, y, colour=colour_of[function]: canvas.rect(x + 2, y + 1, x + 12, y + 10, fill=colour),
               function) for function in functions]
    legend += [
        (lambda x, y: canvas.circle(x + 7, y + 5.5, 5, stroke="#303030", width=0.8), "cluster centre"),
        (lambda x, y: canvas.circle(x + 7, y + 5.5, 5, stroke=MOVE_COLOUR, width=1.6), "moved cluster"),
        (lambda x, y: (canvas.line(x + 3, y + 5.5, x + 11, y + 5.5, stroke=GRID_COLOUR, width=1.2),
                       canvas.line(x + 7, y + 1.5, x + 7, y + 9.5, stroke=GRID_COLOUR, width=1.2)), "grid centre"),
        (lambda x, y: canvas.rect(x, y, x + 14, y + 11, stroke="#707070", fill=SRAM_COLOUR, width=0.8),
         f"SRAM, halo {options.halo} um dashed"),
    ]
    legend_top = top + panel_height + margin - 8
    column_width = (options.width - 2 * margin) / legend_columns
    for number, (draw, label) in enumerate(legend):
        x = margin + (number % legend_columns) * column_width
        y = legend_top + (number // legend_columns) * 18
        draw(x, y)
        canvas.text(x + 20, y + 10, label, size=11)

    canvas.text(margin, height - 8, f"{design.name}, {len(spares)} spare cells in {len(places)} clusters on a "
                f"{columns} x {rows} grid and {len(centres) - columns * rows} edge strips, {len(moved)} moved",
                size=11, colour="#333333")
    canvas.save(options.output, "made by make doc/spares.png (flow/spare_picture.py) from the final DEF")

    for cluster, move in moved:
        print(f"picture: cluster {cluster} moved {move:.1f} um from its grid centre")
    print(f"picture: {len(spares)} spares in {len(places)} clusters")
    if missing:
        raise PictureError(f"no spare in clusters {', '.join(missing)}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, KeyError, ValueError) as error:
        sys.exit(f"spare_picture: {error}")
