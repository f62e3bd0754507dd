#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

from pictures import Canvas, PictureError, parse_colour, read_def, read_lefs

UNITS = [
    ("window", "window pipeline, ranks 0 to 7", "#4e79a7"),
    ("parser", "parser, rules and side-band", "#f28e2b"),
    ("extractors", "extractors", "#e15759"),
    ("fixed", "fixed fields", "#76b7b2"),
    ("merge", "merge and key registers", "#59a14f"),
    ("control", "register access and control", "#e8c230"),
    ("buffers", "clock tree, clock gates and repair buffers", "#454545"),
    ("spares", "spare cells", "#d01c8b"),
]
UNIT_INDEX = {unit: index for index, (unit, _, _) in enumerate(UNITS)}
FILL = len(UNITS)
FILL_COLOUR = "#ececec"
SRAM_COLOUR = "#b0b0b0"

# first match wins, and the side-band registers that travel with the header
# (anchors, type, profile, flags) count with the parser
NAME_RULES = [
    (r"^u_front\.window\[", "window"),
    (r"^u_back\.rank\d+_window\[", "window"),
    (r"^u_back\.g_extractor\[", "extractors"),
    (r"^u_back\.u_fixed_fields\.", "fixed"),
    (r"^u_back\.(u_merge\.|key_)", "merge"),
    (r"^u_back\.u_tables\.", "control"),
    (r"^u_control\.", "control"),
    (r"^u_front\.", "parser"),
    (r"^u_back\.", "parser"),
]
PORT_RULES = [(r"^hdr_", "window"), (r"^key_", "merge"), (r"^reg_", "control")]
GENERATED = re.compile(r"^_\d+_$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_MASTER = re.compile(r"^ICG")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
SCAN_PINS = {"SE", "SI"}


def unit_by_rules(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


# a unit index, FILL, 'block', 'buffer' or 'logic' for each instance. The
# layout flow's own buffers and inverters (clock tree, hold, repair, ports)
# have flat names that synthesis never gives.
def classify(design, masters):
    kinds = []
    for part in design.components:
        master = masters[part.master]
        if master.is_block:
            kinds.append("block")
        elif master.is_filler:
            kinds.append(FILL)
        elif GATE_MASTER.match(part.master):
            kinds.append(UNIT_INDEX["buffers"])
        elif part.name.startswith("spare_"):
            kinds.append(UNIT_INDEX["spares"])
        elif "." in part.name:
            unit = unit_by_rules(part.name, NAME_RULES)
            if unit is None:
                raise PictureError(f"no unit for {part.name}")
            kinds.append(UNIT_INDEX[unit])
        elif not GENERATED.match(part.name) and BUFFER_MASTER.match(part.master):
            kinds.append("buffer")
        else:
            kinds.append("logic")
    return kinds


def connectivity(design, masters):
    index = {part.name: number for number, part in enumerate(design.components)}
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, connections in design.nets:
        driver = None
        sinks = []
        for instance, pin in connections:
            if instance == "PIN":
                port = design.pins.get(pin)
                if port is None:
                    raise PictureError(f"net {net} names an unknown port {pin}")
                if port.direction == "INPUT":
                    driver = ("port", pin)
                else:
                    sinks.append(("port", pin))
                continue
            number = index.get(instance)
            if number is None:
                raise PictureError(f"net {net} names an unknown instance {instance}")
            master = masters[design.components[number].master]
            direction = master.directions.get(pin)
            if direction is None:
                raise PictureError(f"net {net}: {master.name} has no pin {pin}")
            if direction == "OUTPUT":
                driver = ("cell", number)
            elif pin in master.clock_pins or (master.clock_pins and pin in SCAN_PINS):
                continue
            else:
                sinks.append(("cell", number))
        if driver is None:
            continue
        if driver[0] == "cell":
            fanout[driver[1]].extend(sinks)
        for kind, number in sinks:
            if kind == "cell":
                fanin[number].append(driver)
    return fanout, fanin


# share of each unit among the registers and ports that the cone of start
# reaches along edges, or None where it reaches none
def cone_votes(start, edges, kinds, memo):
    stack = [(start, False)]
    state = {}
    while stack:
        number, expanded = stack.pop()
        if number in memo:
            continue
        if not expanded:
            if state.get(number) == "open":
                continue
            state[number] = "open"
            stack.append((number, True))
            for kind, other in edges.get(number, ()):
                if kind == "cell" and kinds[other] in ("logic", "buffer") and other not in memo:
                    stack.append((other, False))
            continue
        total = np.zeros(len(UNITS))
        count = 0
        for kind, other in edges.get(number, ()):
            if kind == "port":
                unit = unit_by_rules(other, PORT_RULES)
                vote = None if unit is None else np.eye(len(UNITS))[UNIT_INDEX[unit]]
            elif isinstance(kinds[other], int) and kinds[other] != FILL:
                vote = np.eye(len(UNITS))[kinds[other]]
            elif kinds[other] in ("logic", "buffer"):
                vote = memo.get(other)
            else:
                vote = None
            if vote is not None:
                total += vote
                count += 1
        memo[number] = total / count if count else None
    return memo[start]


def assign_units(design, masters):
    kinds = classify(design, masters)
    fanout, fanin = connectivity(design, masters)

    # generated logic takes the unit with the largest share of the registers
    # that its output cone reaches (each fanout pin weighs the same), and only
    # where the cone reaches none (logic into SRAM pins alone), that of its
    # input cone
    forward = {}
    backward = {}
    units = []
    for number, kind in enumerate(kinds):
        if kind == "buffer":
            units.append(UNIT_INDEX["buffers"])
        elif kind == "logic":
            votes = cone_votes(number, fanout, kinds, forward)
            if votes is None:
                votes = cone_votes(number, fanin, kinds, backward)
            if votes is None and TIE_MASTER.match(design.components[number].master):
                # a tie that holds only a clock gate's test enable, which the cones skip
                votes = np.eye(len(UNITS))[UNIT_INDEX["buffers"]]
            if votes is None:
                raise PictureError(f"{design.components[number].name} reaches no register or port")
            units.append(int(np.argmax(votes)))
        else:
            units.append(kind)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--oversample", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    design = read_def(options.def_path, masters, nets=True)
    units = assign_units(design, masters)
    die_x0, die_y0, die_x1, die_y1 = design.die

    # cells by unit, drawn oversampled and averaged down
    margin = 44
    scale = (options.width - 2 * margin) / (die_x1 - die_x0)
    panel_width = round((die_x1 - die_x0) * scale)
    panel_height = round((die_y1 - die_y0) * scale)
    fine = scale * options.oversample
    labels = np.full((panel_height * options.oversample, panel_width * options.oversample), FILL + 1,
                     np.uint8)
    order = sorted(range(len(units)), key=lambda number: units[number] != FILL)
    for number in order:
        unit = units[number]
        if unit == "block":
            continue
        part = design.components[number]
        column0 = int(round((part.x - die_x0) * fine))
        column1 = max(column0 + 1, int(round((part.x + part.width - die_x0) * fine)))
        row0 = int(round((die_y1 - part.y - part.height) * fine))
        row1 = max(row0 + 1, int(round((die_y1 - part.y) * fine)))
        labels[row0:row1, column0:column1] = unit
    palette = np.array([parse_colour(colour) for _, _, colour in UNITS]
                       + [parse_colour(FILL_COLOUR), (255, 255, 255)], np.float32)
    image = palette[labels].reshape(panel_height, options.oversample, panel_width, options.oversample, 3)
    image = np.round(image.mean(axis=(1, 3))).astype(np.uint8)

    title_height = 40
    legend_columns = 3
    legend_rows = -(-(len(UNITS) + 2) // legend_columns)
    legend_height = legend_rows * 18 + 24
    height = title_height + panel_height + margin + legend_height
    top = title_height

    def px(x):
        return margin + (x - die_x0) * scale

    def py(y):
        return top + (die_y1 - y) * scale

    canvas = Canvas(options.width, height)
    canvas.raster(margin, top, image)
    canvas.rect(px(die_x0), py(die_y1), px(die_x1), py(die_y0), stroke="black", width=1.2)
    for part in design.blocks(masters):
        canvas.rect(px(part.x), py(part.y + part.height), px(part.x + part.width), py(part.y),
                    stroke="black", fill=SRAM_COLOUR, width=1.0)
    for x0, y0, x1, y1 in design.placement_blockages:
        canvas.rect(px(x0), py(y1), px(x1), py(y0), stroke="black", width=1.5, dash=(5, 3))
        canvas.text(px((x0 + x1) / 2), py((y0 + y1) / 2) + 4, "keep-out", size=11, anchor="middle")

    # pin edges
    edges = defaultdict(lambda: defaultdict(int))
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        distances = {"west": pin.x - die_x0, "east": die_x1 - pin.x,
                     "south": pin.y - die_y0, "north": die_y1 - pin.y}
        edge = min(distances, key=distances.get)
        group = pin.name.split("_")[0] + "_*"
        edges[edge][group] += 1
        if edge in ("west", "east"):
            x = px(die_x0) if edge == "west" else px(die_x1)
            reach = -5 if edge == "west" else 5
            canvas.line(x, py(pin.y), x + reach, py(pin.y), stroke="#303030", width=0.5)
        else:
            y = py(die_y0) if edge == "south" else py(die_y1)
            reach = 5 if edge == "south" else -5
            canvas.line(px(pin.x), y, px(pin.x), y + reach, stroke="#303030", width=1.0)
    middle_x = (px(die_x0) + px(die_x1)) / 2
    middle_y = (py(die_y0) + py(die_y1)) / 2
    placement = {
        "west": (px(die_x0) - 12, middle_y, -90),
        "east": (px(die_x1) + 12, middle_y, 90),
        "south": (middle_x, py(die_y0) + 20, 0),
        "north": (middle_x, py(die_y1) - 10, 0),
    }
    for edge, groups in edges.items():
        x, y, rotate = placement[edge]
        label = ", ".join(f"{group} ({count:,})" for group, count in sorted(groups.items()))
        canvas.text(x, y, f"{edge}: {label}", size=11, anchor="middle", rotate=rotate)

    canvas.text(margin, 18, f"Final layout of {design.name}, standard cells coloured by unit "
                "(power straps and signal wires not drawn)", size=14, bold=True)

    # legend, with spare cells only where the layout has them
    spares = units.count(UNIT_INDEX["spares"])
    entries = [(colour, text) for unit, text, colour in UNITS if unit != "spares" or spares]
    entries += [(FILL_COLOUR, "taps, decaps and fill"), (SRAM_COLOUR, "SRAM")]
    legend_top = top + panel_height + margin - 8
    column_width = (options.width - 2 * margin) / legend_columns
    for number, (colour, text) in enumerate(entries):
        x = margin + (number % legend_columns) * column_width
        y = legend_top + (number // legend_columns) * 18
        canvas.rect(x, y, x + 14, y + 11, stroke="#505050", fill=colour, width=0.6)
        canvas.text(x + 20, y + 10, text, size=11)

    cells = design.cell_count(masters)
    spare_text = f", {spares:,} of them spare" if spares else ""
    canvas.text(margin, height - 8, f"{design.name}, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, "
                f"{cells:,} cells{spare_text} and {len(design.blocks(masters))} SRAMs", size=11, colour="#333333")
    canvas.save(options.output, "made by make doc/layout.png (flow/unit_picture.py) from the final DEF")

    drawn = [unit for unit in units if isinstance(unit, int) and unit != FILL]
    shares = np.bincount(drawn, minlength=len(UNITS))
    for (unit, text, _), count in zip(UNITS, shares):
        print(f"picture: {text}: {count} cells")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, KeyError, ValueError) as error:
        sys.exit(f"unit_picture: {error}")
