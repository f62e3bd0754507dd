#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

from pictures import (PLACEMENT, SECTION, Canvas, PictureError, cell_backdrop, die_frame, parse_colour, read_def,
                      read_lefs, statements, unescape)

TRUNK_COLOUR = "#d7191c"
GATE_COLOUR = "#1f4fbf"
REGION_COLOUR = "#6f97dc"
FEED_COLOUR = "#1a9641"
CELL_COLOUR = "#d4d4d4"
SRAM_COLOUR = "#f2f2f2"

TRUNK_BUFFER = re.compile(r"^clock_trunk_")
TAP_BUFFER = re.compile(r"^clock_tap_")
TAP_GATE = re.compile(r"^((g_held_gate\.u_pipe_held_gate|u_pipe_gate)\.u_icg(_\d+)?|clock_free_\d+_\d+)$")
REGION_BUFFER = re.compile(r"^clock_region_")
TREE_BUFFER = re.compile(r"^clkbuf_")
SRAM_FEED = re.compile(r"_clock\d+$")
SRAM_PIN_BUFFER = re.compile(r"_clock_pin\d+$")
WIRING = re.compile(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s")
RULE = re.compile(r"\+\s*NONDEFAULTRULE\s+(\S+)")
ROUTE_POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")

# a LEF point (x, y) in a macro of size (width, height), placed with the
# given DEF orientation, measured from the placed lower-left corner
ORIENTATIONS = {
    "N": lambda x, y, width, height: (x, y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W": lambda x, y, width, height: (height - y, x),
    "E": lambda x, y, width, height: (y, width - x),
    "FW": lambda x, y, width, height: (height - y, width - x),
    "FE": lambda x, y, width, height: (y, x),
}


def draw_wire(canvas, x0, y0, x1, y1):
    canvas.line(x0, y0, x1, y1, stroke=TRUNK_COLOUR, width=3.0)


def draw_buffer(canvas, x, y, half):
    canvas.rect(x - half, y - half, x + half, y + half, stroke="black", fill=TRUNK_COLOUR, width=0.7)


def draw_gate(canvas, x, y):
    canvas.circle(x, y, 4.5, stroke=GATE_COLOUR, width=2.0)


def draw_feed(canvas, x, y):
    canvas.rect(x - 2.5, y - 2.5, x + 2.5, y + 2.5, stroke="black", fill=FEED_COLOUR, width=0.5)


def draw_link(canvas, x0, y0, x1, y1, colour):
    canvas.line(x0, y0, x1, y1, stroke=colour, width=0.7)
    canvas.circle(x1, y1, 1.7, fill=colour)


LEGEND = [
    (lambda canvas, x, y: draw_wire(canvas, x, y + 5.5, x + 14, y + 5.5), "trunk wires (nets on rule {rule})"),
    (lambda canvas, x, y: draw_buffer(canvas, x + 7, y + 5.5, 4.5), "trunk buffers (large) and tap buffers (small)"),
    (lambda canvas, x, y: draw_gate(canvas, x + 7, y + 5.5), "tap clock gates"),
    (lambda canvas, x, y: draw_link(canvas, x, y + 5.5, x + 14, y + 5.5, REGION_COLOUR),
     "tap gate to each region buffer that it drives"),
    (lambda canvas, x, y: draw_feed(canvas, x + 7, y + 5.5), "SRAM clock feed buffers"),
    (lambda canvas, x, y: draw_link(canvas, x, y + 5.5, x + 14, y + 5.5, FEED_COLOUR),
     "feed wires to the SRAM clock pins"),
    (lambda canvas, x, y: canvas.rect(x, y, x + 14, y + 11, stroke="#707070", fill=SRAM_COLOUR, width=0.8), "SRAM"),
    (lambda canvas, x, y: canvas.rect(x, y, x + 14, y + 11, fill=CELL_COLOUR), "standard cells"),
]


# polylines of one net's regular wiring, as (layer, points) in DEF units;
# vias and the short RECT patches at pins are left out
def wire_paths(text):
    paths = []
    for part in re.split(r"\s\+\s", text):
        if not WIRING.match(part):
            continue
        for piece in re.split(r"\sNEW\s", part.split(None, 1)[1]):
            if "RECT" in piece:
                continue
            points = []
            for x, y in ROUTE_POINT.findall(piece):
                if not points and "*" in (x, y):
                    raise PictureError(f"wire starts with '*': {piece[:80]}")
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            if len(points) > 1:
                paths.append((piece.split()[0], points))
    return paths


# the routing of the nets on the rule and the orientation of the named
# instances, neither of which read_def keeps
def read_trunk(path, rule, instances):
    wires = {}
    rules = set()
    orientation = {}
    with open(path) as stream:
        for line in stream:
            match = SECTION.match(line)
            if match is None:
                continue
            if match.group(1) == "COMPONENTS":
                for text in statements(stream):
                    name = unescape(text.split()[1])
                    if name in instances:
                        orientation[name] = PLACEMENT.search(text).group(3)
            elif match.group(1) == "NETS":
                for text in statements(stream):
                    found = RULE.search(text) if "NONDEFAULTRULE" in text else None
                    if found is None:
                        continue
                    rules.add(found.group(1))
                    if found.group(1) == rule:
                        wires[unescape(text.split()[1])] = wire_paths(text)
    if not wires:
        others = ", ".join(sorted(rules)) or "none"
        raise PictureError(f"{path}: no net carries NONDEFAULTRULE {rule} (rules on nets: {others}), "
                           "so there is no trunk to draw")
    if not any(wires.values()):
        raise PictureError(f"{path}: the {len(wires)} nets on rule {rule} have no routed wires")
    return wires, orientation


def pin_centres(paths, wanted):
    centres = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pin = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and (macro, pin) in wanted and (macro, pin) not in centres:
                    corners = words[3:7] if words[1] == "MASK" else words[1:5]
                    x0, y0, x1, y1 = (float(word) for word in corners)
                    centres[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    missing = wanted - set(centres)
    if missing:
        raise PictureError("no LEF shape for pin " + ", ".join(f"{macro}/{pin}" for macro, pin in sorted(missing)))
    return centres


def connectivity(design, masters, parts):
    output_net = {}
    loads = defaultdict(list)
    for net, connections in design.nets:
        for instance, pin in connections:
            if instance == "PIN":
                continue
            part = parts.get(instance)
            if part is None:
                raise PictureError(f"net {net} names an unknown instance {instance}")
            if masters[part.master].directions.get(pin) == "OUTPUT":
                output_net[instance] = net
            else:
                loads[net].append((instance, pin))
    return output_net, loads


# region buffers that a tap gate drives, directly or through the clock tree
# builder's buffers
def regions_below(gate, output_net, loads):
    regions = []
    stack = [gate]
    while stack:
        for instance, _ in loads.get(output_net.get(stack.pop()), ()):
            if REGION_BUFFER.match(instance):
                regions.append(instance)
            elif TREE_BUFFER.match(instance):
                stack.append(instance)
    return regions


# (feed buffer, SRAM instance, SRAM pin) for each feed through a pin buffer
def sram_feeds(parts, masters, output_net, loads):
    feeds = []
    for name in parts:
        if not SRAM_FEED.search(name):
            continue
        for pin_buffer, _ in loads.get(output_net.get(name), ()):
            if not SRAM_PIN_BUFFER.search(pin_buffer):
                continue
            for sram, pin in loads.get(output_net.get(pin_buffer), ()):
                if masters[parts[sram].master].is_block:
                    feeds.append((name, sram, pin))
    return feeds


def main():
    parser = argparse.ArgumentParser(
        description="Draw the routed clock trunk, its buffers, the tap gates with the region buffers that each "
        "serves, and the SRAM clock feeds over a faint final layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule that marks the trunk nets")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--oversample", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    design = read_def(options.def_path, masters, nets=True)
    parts = {part.name: part for part in design.components}
    output_net, loads = connectivity(design, masters, parts)
    feeds = sram_feeds(parts, masters, output_net, loads)
    srams = {sram for _, sram, _ in feeds}
    wires, orientation = read_trunk(options.def_path, options.rule, srams)
    pins = pin_centres(options.lef, {(parts[sram].master, pin) for _, sram, pin in feeds})
    die_x0, die_y0, die_x1, die_y1 = design.die

    # cell coverage, oversampled and averaged down
    margin = 44
    scale = (options.width - 2 * margin) / (die_x1 - die_x0)
    panel_width = round((die_x1 - die_x0) * scale)
    panel_height = round((die_y1 - die_y0) * scale)
    image = cell_backdrop(design, masters, scale, options.oversample, CELL_COLOUR)

    title_height = 40
    legend_height = -(-len(LEGEND) // 2) * 18 + 24
    height = title_height + panel_height + margin + legend_height
    top = title_height

    def px(x):
        return margin + (x - die_x0) * scale

    def py(y):
        return top + (die_y1 - y) * scale

    def centre(name):
        part = parts[name]
        return px(part.x + part.width / 2), py(part.y + part.height / 2)

    canvas = Canvas(options.width, height)
    canvas.raster(margin, top, image)
    die_frame(canvas, design, masters, px, py, SRAM_COLOUR)

    # tap gates to their regions
    gates = sorted(name for name in parts if TAP_GATE.match(name))
    served = {gate: regions_below(gate, output_net, loads) for gate in gates}
    regions = sorted({region for found in served.values() for region in found})
    for gate, found in served.items():
        for region in found:
            draw_link(canvas, *centre(gate), *centre(region), REGION_COLOUR)

    # sram clock feeds
    # the feeds' nets take the trunk's rule where a feed buffer was put on a
    # trunk net, and are drawn as feeds
    feed_nets = {output_net.get(name) for name in parts if SRAM_FEED.search(name) or SRAM_PIN_BUFFER.search(name)}
    for net in feed_nets & wires.keys():
        for layer, points in wires.pop(net):
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                draw_link(canvas, px(x0 / design.dbu), py(y0 / design.dbu), px(x1 / design.dbu), py(y1 / design.dbu),
                          FEED_COLOUR)
    for feed, sram, pin in feeds:
        part = parts[sram]
        master = masters[part.master]
        x, y = pins[(part.master, pin)]
        x, y = ORIENTATIONS[orientation[sram]](x, y, *master.size)
        canvas.circle(px(part.x + x), py(part.y + y), 2.0, stroke=FEED_COLOUR, width=1.5)

    # trunk wires
    length = defaultdict(float)
    for paths in wires.values():
        for layer, points in paths:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / design.dbu
                draw_wire(canvas, px(x0 / design.dbu), py(y0 / design.dbu), px(x1 / design.dbu), py(y1 / design.dbu))

    # markers
    for feed, _, _ in feeds:
        draw_feed(canvas, *centre(feed))
    for gate in gates:
        draw_gate(canvas, *centre(gate))
    trunk_buffers = sorted(name for name in parts if TRUNK_BUFFER.match(name))
    tap_buffers = sorted(name for name in parts if TAP_BUFFER.match(name))
    for name in trunk_buffers:
        draw_buffer(canvas, *centre(name), 4.5)
    for name in tap_buffers:
        draw_buffer(canvas, *centre(name), 3.0)

    canvas.text(margin, 18, f"Clock trunk of {design.name} over its final layout", size=14, bold=True)

    # legend
    legend_top = top + panel_height + margin - 8
    column_width = (options.width - 2 * margin) / 2
    for number, (draw, label) in enumerate(LEGEND):
        x = margin + (number % 2) * column_width
        y = legend_top + (number // 2) * 18
        draw(canvas, x, y)
        canvas.text(x + 20, y + 10, label.format(rule=options.rule), size=11)

    long_runs = length.get("M6", 0.0) + length.get("M7", 0.0)
    canvas.text(margin, height - 8, f"{design.name}, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, "
                f"{len(wires)} trunk nets with {long_runs:.0f} um on M6 and M7, {len(trunk_buffers)} trunk and "
                f"{len(tap_buffers)} tap buffers, {len(gates)} tap gates, {len(regions)} region buffers, "
                f"{len(feeds)} SRAM feeds", size=11, colour="#333333")
    canvas.save(options.output, "made by make doc/clock_trunk.png (flow/trunk_picture.py) from the final DEF")

    for layer in sorted(length):
        print(f"picture: trunk wire on {layer}: {length[layer]:.1f} um")
    for gate in gates:
        print(f"picture: {gate}: {len(served[gate])} region buffers")
    print(f"picture: {len(feeds)} SRAM clock feeds")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, KeyError, ValueError) as error:
        sys.exit(f"trunk_picture: {error}")
