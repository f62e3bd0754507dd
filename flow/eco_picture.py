#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from pictures import (SECTION, Canvas, PictureError, cell_backdrop, die_frame, read_def, read_lefs, statements,
                      unescape)

CELL_COLOUR = "#d4d4d4"
SRAM_COLOUR = "#f2f2f2"
SPARE_COLOUR = "#f0b3e6"
OLD_WIRE_COLOUR = "#9a9a9a"
REMOVED_COLOUR = "#000000"
TOUCHED_COLOUR = "#404040"
LAYER_COLOURS = {"M1": "#8c564b", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#d62728",
                 "M6": "#9467bd", "M7": "#17becf"}
FUNCTION_COLOURS = ["#e6550d", "#3182bd", "#31a354", "#756bb1", "#636363"]
FUNCTION = re.compile(r"^(.+?)x[0-9p]")
WIRING = re.compile(r"^(ROUTED|FIXED|COVER|NOSHIELD)\s")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
SKIPPED_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE"}


def function_of(master):
    found = FUNCTION.match(master)
    return found.group(1) if found else master


# a via's lower metal from its name (VIA12..., via1_...), for its colour
def via_layer(name):
    found = re.search(r"(?i)via(\d)", name)
    return f"M{found.group(1)}" if found else "M1"


# the regular wiring of one net as sets of (layer, fixed, low, high,
# vertical) centre-line segments, (via, x, y) vias and (layer, x0, y0, x1, y1)
# patches, all in DEF units
def routing_of(text):
    segments, vias, patches = [], [], []
    for part in re.split(r"\s\+\s", text):
        if not WIRING.match(part):
            continue
        for piece in re.split(r"\sNEW\s", part.split(None, 1)[1]):
            tokens = TOKEN.findall(piece)
            if not tokens:
                raise PictureError(f"empty routing piece in: {text[:80]}")
            layer = tokens[0]
            point = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise PictureError(f"bad point in routing: {piece[:80]}")
                    if point is None and "*" in values[:2]:
                        raise PictureError(f"wire starts with '*': {piece[:80]}")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and (x, y) != point:
                        if x != point[0] and y != point[1]:
                            raise PictureError(f"diagonal wire in routing: {piece[:80]}")
                        vertical = x == point[0]
                        fixed = x if vertical else y
                        low, high = sorted((point[1], y) if vertical else (point[0], x))
                        segments.append((layer, vertical, fixed, low, high))
                    point = (x, y)
                    index = close + 1
                elif token == "RECT":
                    values = [int(value) for value in tokens[index + 2:index + 6]]
                    if point is None or len(values) != 4 or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise PictureError(f"bad RECT in routing: {piece[:80]}")
                    patches.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                    point[1] + values[3]))
                    index += 7
                elif token == "VIRTUAL":
                    point = None
                    index += 1
                elif token in SKIPPED_WITH_VALUE:
                    index += 2
                elif token == "TAPER":
                    index += 1
                else:
                    if point is None:
                        raise PictureError(f"via {token} without a point: {piece[:80]}")
                    vias.append((token, point[0], point[1]))
                    index += 1
    return segments, vias, patches


# the NETS section with each net's connections and wiring
def read_routing(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            match = SECTION.match(line)
            if match is None or match.group(1) != "NETS":
                continue
            for text in statements(stream):
                head = (" " + text).split(" +", 1)[0]
                words = head.split(None, 2)
                name = unescape(words[1])
                connections = frozenset((unescape(instance), unescape(pin)) for instance, pin in
                                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[2] if len(words) > 2 else ""))
                nets[name] = (connections, text)
            return nets
    raise PictureError(f"{path}: no NETS section")


# merged intervals of the segments on each (layer, direction, track)
def merged(segments):
    tracks = defaultdict(list)
    for layer, vertical, fixed, low, high in segments:
        tracks[(layer, vertical, fixed)].append((low, high))
    result = {}
    for key, spans in tracks.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        result[key] = [tuple(span) for span in joined]
    return result


# the parts of the first merged wiring that the second does not cover
def uncovered(first, second):
    pieces = []
    for key, spans in first.items():
        others = second.get(key, [])
        for low, high in spans:
            cursor = low
            for other_low, other_high in others:
                if other_high <= cursor or other_low >= high:
                    continue
                if other_low > cursor:
                    pieces.append((*key, cursor, other_low))
                cursor = max(cursor, other_high)
            if cursor < high:
                pieces.append((*key, cursor, high))
    return pieces


def multiset_minus(first, second):
    left = defaultdict(int)
    for item in second:
        left[item] += 1
    result = []
    for item in first:
        if left[item]:
            left[item] -= 1
        else:
            result.append(item)
    return result


def main():
    parser = argparse.ArgumentParser(
        description="Draw a metal-only ECO: the nets whose connections or wiring differ from the base layout, "
        "their new and removed wires by layer and the spare cells that the ECO took, over the whole die and "
        "in a close view of the changed area.")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--base-def", required=True, help="the final DEF of the layout that the ECO changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=2.0, help="margin (um) of the close view")
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--oversample", type=int, default=3)
    parser.add_argument("--name", help="the ECO's name, where its DEF keeps the level's")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    design = read_def(options.def_path, masters)
    base = read_def(options.base_def, masters)
    dbu = design.dbu
    eco_name = options.name or design.name
    if base.dbu != dbu or base.die != design.die:
        raise PictureError("the base DEF has another unit or die")
    places = {(part.name, part.master, part.x, part.y) for part in design.components}
    base_places = {(part.name, part.master, part.x, part.y) for part in base.components}
    if places != base_places:
        moved = sorted(places ^ base_places)[:4]
        raise PictureError(f"components differ from the base ({len(places ^ base_places)} entries, e.g. {moved}); "
                           "this picture is for a metal-only ECO")
    parts = {part.name: part for part in design.components}

    nets = read_routing(options.def_path)
    base_nets = read_routing(options.base_def)
    gone = sorted(set(base_nets) - set(nets))
    if gone:
        raise PictureError(f"nets of the base missing from the ECO: {', '.join(gone[:5])}")

    # the changed nets and their wiring
    changed = {}
    for name, (connections, text) in nets.items():
        old_connections, old_text = base_nets.get(name, (frozenset(), ""))
        if connections == old_connections and text == old_text:
            continue
        segments, vias, patches = routing_of(text)
        old_segments, old_vias, old_patches = routing_of(old_text) if old_text else ([], [], [])
        new_merged, old_merged = merged(segments), merged(old_segments)
        changed[name] = {
            "new": uncovered(new_merged, old_merged),
            "removed": uncovered(old_merged, new_merged),
            "kept": [(*key, low, high) for key, spans in new_merged.items() for low, high in spans],
            "new_vias": multiset_minus(vias, old_vias),
            "removed_vias": multiset_minus(old_vias, vias),
            "new_patches": multiset_minus(patches, old_patches),
            "removed_patches": multiset_minus(old_patches, patches),
            "gained": connections - old_connections,
            "lost": old_connections - connections,
            "is_new": not old_text,
        }
    if not changed:
        raise PictureError("no net differs from the base")

    # spares whose connections changed are the used ones
    pins_of = defaultdict(dict)
    for name, (connections, _) in nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = name
    touched = sorted({instance for net in changed.values() for instance, _ in net["gained"] | net["lost"]
                      if instance != "PIN"})
    used = [name for name in touched if name.startswith("spare_")]
    others = [name for name in touched if not name.startswith("spare_")]
    if not used:
        raise PictureError("no spare cell changed its connections")
    drivers = sorted({instance for name in changed for instance, pin in nets[name][0]
                      if instance in parts and instance not in touched
                      and masters[parts[instance].master].directions.get(pin) == "OUTPUT"})
    functions = sorted({function_of(parts[name].master) for name in used})
    if len(functions) > len(FUNCTION_COLOURS):
        raise PictureError(f"{len(functions)} functions among the used spares, colours for {len(FUNCTION_COLOURS)}")
    colour_of = dict(zip(functions, FUNCTION_COLOURS))

    # the close view: every new or removed shape, the used spares and the
    # cells that the changed nets reach, with a margin
    xs, ys = [], []
    for net in changed.values():
        for layer, vertical, fixed, low, high in net["new"] + net["removed"]:
            xs += [fixed, fixed] if vertical else [low, high]
            ys += [low, high] if vertical else [fixed, fixed]
        for _, x, y in net["new_vias"] + net["removed_vias"]:
            xs.append(x)
            ys.append(y)
    xs = [x / dbu for x in xs]
    ys = [y / dbu for y in ys]
    for name in touched + drivers:
        part = parts[name]
        xs += [part.x, part.x + part.width]
        ys += [part.y, part.y + part.height]
    view = [min(xs) - options.margin, min(ys) - options.margin, max(xs) + options.margin, max(ys) + options.margin]

    # layout of the picture: the die on the left, the close view on the right
    die_x0, die_y0, die_x1, die_y1 = design.die
    margin = 44
    gap = 36
    die_width = (options.width - 2 * margin - gap) * 0.42
    scale = die_width / (die_x1 - die_x0)
    die_panel_width = round((die_x1 - die_x0) * scale)
    die_panel_height = round((die_y1 - die_y0) * scale)
    close_width = options.width - 2 * margin - gap - die_panel_width
    close_scale = close_width / (view[2] - view[0])
    close_height = round((view[3] - view[1]) * close_scale)
    if close_height > 1.6 * die_panel_height:
        close_scale = 1.6 * die_panel_height / (view[3] - view[1])
        close_height = round((view[3] - view[1]) * close_scale)
    # widen the close view to the panel, keeping the scale
    extra = (close_width / close_scale - (view[2] - view[0])) / 2
    view[0] -= extra
    view[2] += extra
    title_height = 40
    panels_height = max(die_panel_height, close_height)
    spare_height = 420
    legend_rows = 4
    legend_height = legend_rows * 18 + 24
    footer_height = 40
    height = title_height + panels_height + gap + 24 + spare_height + margin + legend_height + footer_height
    top = title_height
    close_left = margin + die_panel_width + gap

    def px(x):
        return margin + (x - die_x0) * scale

    def py(y):
        return top + (die_y1 - y) * scale

    def cx(x):
        return close_left + (x - view[0]) * close_scale

    def cy(y):
        return top + (view[3] - y) * close_scale

    canvas = Canvas(options.width, height)

    # the die: faint cells, SRAMs, keep-out, the spares, the used ones and
    # the frame of the close view
    image = cell_backdrop(design, masters, scale, options.oversample, CELL_COLOUR,
                          skip=lambda part: part.name.startswith("spare_"))
    canvas.raster(margin, top, image)
    die_frame(canvas, design, masters, px, py, SRAM_COLOUR)
    spares = [part for part in design.components if part.name.startswith("spare_")]
    for part in spares:
        x0, y1 = px(part.x), py(part.y)
        canvas.rect(x0, min(py(part.y + part.height), y1 - 1.2), max(px(part.x + part.width), x0 + 1.2), y1,
                    fill=SPARE_COLOUR)
    for name in used:
        part = parts[name]
        canvas.circle(px(part.x + part.width / 2), py(part.y + part.height / 2), 3.0,
                      fill=colour_of[function_of(part.master)])
    canvas.rect(px(view[0]), py(view[3]), px(view[2]), py(view[1]), stroke="#d7191c", width=1.6)
    canvas.line(px(view[2]), py(view[3]), cx(view[0]), cy(view[3]), stroke="#d7191c", width=0.6)
    canvas.line(px(view[2]), py(view[1]), cx(view[0]), cy(view[1]), stroke="#d7191c", width=0.6)

    # the counts of new and removed wiring by layer
    new_length = defaultdict(float)
    new_count = defaultdict(int)
    removed_length = defaultdict(float)
    via_count = defaultdict(int)
    removed_via_count = defaultdict(int)
    for net in changed.values():
        for segment in net["removed"]:
            removed_length[segment[0]] += (segment[4] - segment[3]) / dbu
        for segment in net["new"]:
            new_length[segment[0]] += (segment[4] - segment[3]) / dbu
            new_count[segment[0]] += 1
        for via, _, _ in net["removed_vias"]:
            removed_via_count[via_layer(via)] += 1
        for via, _, _ in net["new_vias"]:
            via_count[via_layer(via)] += 1

    def layer_width(layer):
        return 2.2 + 0.5 * int(layer[1:]) if layer[1:].isdigit() else 2.5

    # a detailed view of the box at the given place and scale: cells as
    # outlines, spares filled, the changed nets' wires, and labels
    def detail(box, left, upper, zoom, caption, label_offset):
        def vx(x):
            return left + (x - box[0]) * zoom

        def vy(y):
            return upper + (box[3] - y) * zoom

        def clipped(x0, y0, x1, y1):
            return (max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3]))

        canvas.rect(vx(box[0]), vy(box[3]), vx(box[2]), vy(box[1]), stroke="#404040", fill="white", width=1.0)
        for part in design.components:
            if (masters[part.master].is_filler or part.x >= box[2] or part.x + part.width <= box[0]
                    or part.y >= box[3] or part.y + part.height <= box[1]):
                continue
            x0, y0, x1, y1 = clipped(part.x, part.y, part.x + part.width, part.y + part.height)
            if part.name in used:
                fill, stroke, width = colour_of[function_of(part.master)], "#000000", 1.4
            elif part.name in touched or part.name in drivers:
                fill, stroke, width = "#e8e8e8", TOUCHED_COLOUR, 1.4
            elif part.name.startswith("spare_"):
                fill, stroke, width = SPARE_COLOUR, "#b070a8", 0.6
            else:
                fill, stroke, width = "#f7f7f7", "#c8c8c8", 0.5
            canvas.rect(vx(x0), vy(y1), vx(x1), vy(y0), stroke=stroke, fill=fill, width=width)

        def draw_segment(segment, colour, width):
            layer, vertical, fixed, low, high = segment
            if vertical:
                x0 = x1 = fixed / dbu
                y0, y1 = low / dbu, high / dbu
            else:
                y0 = y1 = fixed / dbu
                x0, x1 = low / dbu, high / dbu
            x0, y0, x1, y1 = clipped(x0, y0, x1, y1)
            if x0 <= x1 and y0 <= y1:
                canvas.line(vx(x0), vy(y0), vx(x1), vy(y1), stroke=colour, width=width)

        def draw_via(x, y, stroke, fill):
            x, y = x / dbu, y / dbu
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                canvas.rect(vx(x) - 2.5, vy(y) - 2.5, vx(x) + 2.5, vy(y) + 2.5, stroke=stroke, fill=fill, width=0.8)

        for net in changed.values():
            for segment in net["kept"]:
                draw_segment(segment, OLD_WIRE_COLOUR, 1.2)
        for net in changed.values():
            for segment in net["removed"]:
                draw_segment(segment, REMOVED_COLOUR, 1.0)
            for segment in sorted(net["new"], key=lambda segment: segment[0]):
                draw_segment(segment, LAYER_COLOURS.get(segment[0], "#000000"), layer_width(segment[0]))
            for layer, x0, y0, x1, y1 in net["new_patches"]:
                x0, y0, x1, y1 = clipped(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
                if x0 < x1 and y0 < y1:
                    canvas.rect(vx(x0), vy(y1), vx(x1), vy(y0), fill=LAYER_COLOURS.get(layer, "#000000"))
            for via, x, y in net["removed_vias"]:
                draw_via(x, y, REMOVED_COLOUR, "none")
            for via, x, y in net["new_vias"]:
                draw_via(x, y, "#000000", LAYER_COLOURS.get(via_layer(via), "#000000"))

        # labels of the used spares in a column east of them, with leaders,
        # and of the other cells that the nets reach
        label_x = min(vx(max(parts[name].x + parts[name].width for name in used)) + label_offset, vx(box[2]) - 210)
        by_height = sorted(used, key=lambda name: -parts[name].y)
        middle = sum(vy(parts[name].y + parts[name].height / 2) for name in used) / len(used)
        for number, name in enumerate(by_height):
            part = parts[name]
            label_y = middle + (number - (len(used) - 1) / 2) * 18
            canvas.line(vx(part.x + part.width / 2), vy(part.y + part.height / 2), label_x - 3, label_y - 4,
                        stroke="#000000", width=0.7)
            canvas.rect(label_x - 3, label_y - 13, label_x + 7.2 * len(name) + 70, label_y + 4, fill="white")
            canvas.text(label_x, label_y, f"{name} {function_of(part.master)}", size=11, bold=True)
        for name in others:
            part = parts[name]
            if box[0] <= part.x + part.width / 2 <= box[2] and box[1] <= part.y <= box[3]:
                canvas.text(vx(part.x + part.width / 2), vy(part.y) + 13, name, size=10, anchor="middle",
                            colour=TOUCHED_COLOUR)

        # scale bar and caption
        bar = 1.0 if box[2] - box[0] < 20 else 5.0
        bar_y = vy(box[1]) + 16
        canvas.line(vx(box[0]), bar_y, vx(box[0] + bar), bar_y, stroke="#000000", width=2.0)
        canvas.text(vx(box[0] + bar) + 6, bar_y + 4, f"{bar:g} um", size=10)
        canvas.text(vx(box[2]), bar_y + 4, f"{caption} ({box[0]:.1f}, {box[1]:.1f}) to "
                    f"({box[2]:.1f}, {box[3]:.1f}) um", size=10, anchor="end")

    detail(view, close_left, top, close_scale, "close view", 60)

    # the used spares' cells, below both across the picture
    spare_box = [min(parts[name].x for name in used) - 0.6, min(parts[name].y for name in used) - 0.6,
                 max(parts[name].x + parts[name].width for name in used) + 0.6,
                 max(parts[name].y + parts[name].height for name in used) + 0.6]
    spare_width = options.width - 2 * margin
    spare_zoom = min(spare_width / (spare_box[2] - spare_box[0]), spare_height / (spare_box[3] - spare_box[1]))
    widen = (spare_width / spare_zoom - (spare_box[2] - spare_box[0])) / 2
    spare_box[0] -= widen
    spare_box[2] += widen
    spare_top = top + panels_height + gap + 24
    detail(spare_box, margin, spare_top, spare_zoom, "used spares", 1.6 * spare_zoom)
    canvas.rect(cx(max(spare_box[0], view[0])), cy(spare_box[3]), cx(min(spare_box[2], view[2])), cy(spare_box[1]),
                stroke="#d7191c", width=1.2)

    canvas.text(margin, 18, f"Metal-only ECO {eco_name}: the used spare cells and the new wires against "
                f"{base.name}", size=14, bold=True)

    # legend
    layers = sorted(new_length)
    legend = [(lambda x, y, colour=colour_of[function]: canvas.rect(x + 1, y, x + 13, y + 11, stroke="#000000",
                                                                      fill=colour, width=1.0),
               f"used spare {function}") for function in functions]
    legend += [(lambda x, y, layer=layer: canvas.line(x, y + 5.5, x + 14, y + 5.5,
                                                      stroke=LAYER_COLOURS.get(layer, "#000000"),
                                                      width=layer_width(layer)),
                f"new wire on {layer}, {new_length[layer]:.2f} um") for layer in layers]
    legend += [
        (lambda x, y: canvas.rect(x + 4, y + 3, x + 10, y + 9, stroke="#000000", fill=LAYER_COLOURS["M2"],
                                  width=0.6), "new via, coloured by its lower metal"),
        (lambda x, y: canvas.line(x, y + 5.5, x + 14, y + 5.5, stroke=OLD_WIRE_COLOUR, width=1.2),
         "wire of a changed net that stays"),
        (lambda x, y: canvas.line(x, y + 5.5, x + 14, y + 5.5, stroke=REMOVED_COLOUR, width=1.0),
         "removed wire (outlined square: removed via)"),
        (lambda x, y: canvas.rect(x + 1, y, x + 13, y + 11, stroke=TOUCHED_COLOUR, fill="#e8e8e8", width=1.4),
         "cell on a changed net"),
        (lambda x, y: canvas.rect(x + 1, y, x + 13, y + 11, stroke="#b070a8", fill=SPARE_COLOUR, width=0.6),
         "unused spare cell"),
        (lambda x, y: canvas.rect(x, y, x + 14, y + 11, stroke="#707070", fill=SRAM_COLOUR, width=0.8), "SRAM"),
    ]
    legend_columns = -(-len(legend) // legend_rows)
    legend_top = spare_top + spare_height + margin - 8
    column_width = (options.width - 2 * margin) / legend_columns
    for number, (draw, label) in enumerate(legend):
        x = margin + (number // legend_rows) * column_width
        y = legend_top + (number % legend_rows) * 18
        draw(x, y)
        canvas.text(x + 20, y + 10, label, size=11)

    new_nets = sorted(name for name, net in changed.items() if net["is_new"])
    vias = ", ".join(f"V{layer[1:]}{int(layer[1:]) + 1} {via_count[layer]}" for layer in sorted(via_count))
    canvas.text(margin, height - 26, f"{eco_name} against {base.name}: {len(changed)} nets changed "
                f"({len(new_nets)} new), {len(used)} spare cells used, new vias {vias}; removed wire "
                f"{sum(removed_length.values()):.2f} um and {sum(removed_via_count.values())} vias",
                size=11, colour="#333333")
    canvas.text(margin, height - 8, f"cells placed as in {base.name}: {len(places)} of {len(places)}; "
                f"drawn from the final DEFs of both", size=11, colour="#333333")
    canvas.save(options.output, f"made by make TOP={eco_name} {options.output} (flow/eco_picture.py) from the "
                "final DEFs of the ECO and its level")

    print(f"picture: {len(changed)} changed nets: {', '.join(sorted(changed))}")
    for name in used:
        print(f"picture: used spare {name} {parts[name].master} "
              + " ".join(f"{pin}={net}" for pin, net in sorted(pins_of[name].items())))
    for layer in layers:
        print(f"picture: new wire on {layer}: {new_count[layer]} pieces, {new_length[layer]:.3f} um")
    for layer in sorted(via_count):
        print(f"picture: new vias above {layer}: {via_count[layer]}")
    for layer in sorted(removed_length):
        print(f"picture: removed wire on {layer}: {removed_length[layer]:.3f} um")
    for layer in sorted(removed_via_count):
        print(f"picture: removed vias above {layer}: {removed_via_count[layer]}")


if __name__ == "__main__":
    try:
        main()
    except (PictureError, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"eco_picture: {error}")
