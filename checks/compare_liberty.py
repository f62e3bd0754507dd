#!/usr/bin/env python3
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
# the clock pin's own figures: insertion delay to its earliest and latest sink,
# minimum period and pulse width. they are printed beside the port arcs and not
# judged, since an ECO on the clock tree moves them by design
CLOCK_FIGURES = ("min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width")
# breakpoints that differ by less than this are the same; the last one follows
# the slew limit of the first cell, which is written to 1 fs
BREAKPOINT_TOLERANCE = 0.01


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment is not None or (string is None and symbol is None and word is None):
            continue
        yield string if string is not None else symbol if symbol is not None else word


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        following = stream[index + 1] if index + 1 < len(stream) else ""
        if following == ":":
            end = stream.index(";", index)
            stack[-1].attributes[name] = " ".join(stream[index + 2:end])
            index = end + 1
        elif following == "(":
            close = stream.index(")", index)
            args = [item.strip('"') for item in stream[index + 2:close] if item != ","]
            after = stream[close + 1] if close + 1 < len(stream) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                index = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: unexpected '{name}' before '{following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", "").split(",") if value.strip()]


def arcs(library_file):
    root = parse(library_file)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{library_file}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {key: numbers(value[0]) for key, value in group.attributes.items()
                                        if key.startswith("index_")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{library_file}: {len(cells)} cells")
    found = {}

    def pins(group, prefix=""):
        for child in group.groups:
            if child.kind in ("pin", "bus"):
                yield child
                yield from pins(child)

    for pin in pins(cells[0]):
        name = pin.args[0]
        found.setdefault((name, "direction"), pin.attributes.get("direction", ""))
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (name, timing.attributes.get("related_pin", "").strip('"'),
                   timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""))
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                indices = dict(templates.get(table.args[0] if table.args else "", {}))
                for index_key, value in table.attributes.items():
                    if index_key.startswith("index_"):
                        indices[index_key] = numbers(value[0])
                if "values" not in table.attributes:
                    raise ValueError(f"{library_file}: {name} {table.kind} has no values")
                found[key + (table.kind,)] = (indices, numbers(table.attributes["values"][0]))
    return found


def same_breakpoints(first, second):
    if first.keys() != second.keys():
        return False
    for key in first:
        if len(first[key]) != len(second[key]):
            return False
        if any(abs(a - b) > BREAKPOINT_TOLERANCE for a, b in zip(first[key], second[key])):
            return False
    return True


# the model's table interpolated at the reference's breakpoints, where the
# reference's axes are the model's and each of its breakpoints lies within the
# model's range on that axis; None otherwise. values run over the last index
# fastest, as Liberty writes them
def interpolated(indices, model_indices, model_values):
    axes = sorted(model_indices)
    if sorted(indices) != axes or not 1 <= len(axes) <= 2:
        return None
    sizes = [len(model_indices[axis]) for axis in axes]
    expected = sizes[0] * (sizes[1] if len(sizes) == 2 else 1)
    if len(model_values) != expected or any(size < 2 for size in sizes):
        return None

    def bracket(points, value):
        if value < points[0] - BREAKPOINT_TOLERANCE or value > points[-1] + BREAKPOINT_TOLERANCE:
            return None
        for low in range(len(points) - 1):
            if value <= points[low + 1] or low == len(points) - 2:
                share = (value - points[low]) / (points[low + 1] - points[low])
                return low, min(max(share, 0.0), 1.0)

    def at(position):
        return model_values[position[0] * sizes[1] + position[1]] if len(sizes) == 2 else model_values[position[0]]

    result = []
    grids = [indices[axis] for axis in axes]
    points = [(first,) for first in grids[0]] if len(axes) == 1 else \
        [(first, second) for first in grids[0] for second in grids[1]]
    for point in points:
        brackets = [bracket(model_indices[axis], value) for axis, value in zip(axes, point)]
        if None in brackets:
            return None
        if len(axes) == 1:
            (low, share), = brackets
            result.append(at((low,)) * (1 - share) + at((low + 1,)) * share)
        else:
            (low1, share1), (low2, share2) = brackets
            result.append(at((low1, low2)) * (1 - share1) * (1 - share2) + at((low1 + 1, low2)) * share1 * (1 - share2)
                          + at((low1, low2 + 1)) * (1 - share1) * share2
                          + at((low1 + 1, low2 + 1)) * share1 * share2)
    return result


# the reference's breakpoints that lie within the model's range on every axis,
# with both tables' values there; None for the model where none remain
def common_range(indices, values, model_indices, model_values):
    axes = sorted(indices)
    if sorted(model_indices) != axes or not 1 <= len(axes) <= 2:
        return indices, values, None
    kept = {axis: [point for point in indices[axis]
                   if model_indices[axis][0] - BREAKPOINT_TOLERANCE <= point
                   <= model_indices[axis][-1] + BREAKPOINT_TOLERANCE] for axis in axes}
    if any(len(kept[axis]) < 1 for axis in axes):
        return indices, values, None
    sizes = [len(indices[axis]) for axis in axes]
    kept_values = []
    for first in kept[axes[0]]:
        row = indices[axes[0]].index(first)
        if len(axes) == 1:
            kept_values.append(values[row])
            continue
        for second in kept[axes[1]]:
            kept_values.append(values[row * sizes[1] + indices[axes[1]].index(second)])
    return kept, kept_values, interpolated(kept, model_indices, model_values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, in the files' time unit")
    parser.add_argument("--report", help="state every arc's largest difference in this file, and judge only "
                        "that both files have the same pins and arcs")
    options = parser.parse_args()
    try:
        reference = arcs(options.reference)
        model = arcs(options.model)
    except (OSError, ValueError) as error:
        print(f"liberty compare: {error}")
        return 2

    faults = []
    worst = (0.0, "")
    compared = 0
    interpolations = []
    stated = []
    for key, value in reference.items():
        label = " ".join(part for part in key if part)
        if key not in model:
            faults.append(f"missing in the model: {label}")
            continue
        if key[1] == "direction":
            if model[key] != value:
                faults.append(f"{key[0]} is {model[key]} in the model, {value} in the reference")
            continue
        indices, values = value
        model_indices, model_values = model[key]
        if not same_breakpoints(indices, model_indices) or len(values) != len(model_values):
            # tables whose breakpoints differ are compared at the reference's
            # breakpoints, the model interpolated between its own
            model_values = interpolated(indices, model_indices, model_values)
            if options.report and model_values is None:
                # a statement compares the breakpoints that both tables reach
                indices, values, model_values = common_range(indices, values, *model[key])
            if model_values is None or len(model_values) != len(values):
                faults.append(f"other breakpoints in the model, outside its range: {label}")
                continue
            interpolations.append(label)
        differences = [model_value - reference_value for reference_value, model_value in zip(values, model_values)]
        largest = max(differences, key=abs)
        position = differences.index(largest)
        stated.append(f"{label}\t{len(values)}\t{values[position]:.2f}\t{model_values[position]:.2f}\t{largest:+.2f}")
        if options.report:
            compared += 1
            if abs(largest) > abs(worst[0]):
                worst = (largest, label)
            continue
        if key[2] in CLOCK_FIGURES:
            if abs(largest) > options.tolerance:
                print(f"liberty compare: note {label}: {largest:+.2f}, not judged")
            continue
        compared += 1
        if abs(largest) > abs(worst[0]):
            worst = (largest, label)
        if abs(largest) > options.tolerance:
            position = differences.index(largest)
            faults.append(f"{label}: {model_values[position]} against {values[position]}")
    for key in model:
        if key not in reference:
            faults.append(f"not in the reference: {' '.join(part for part in key if part)}")

    if options.report:
        with open(options.report, "w") as file:
            file.write("arc\tpoints\treference\tmodel\tdifference\n")
            file.write("\n".join(stated) + "\n")
        print(f"liberty compare: {options.model} against {options.reference}: {compared} tables stated in "
              f"{options.report}, largest difference {worst[0]:+.2f} ({worst[1] or 'none'})")
    else:
        print(f"liberty compare: {options.model} against {options.reference}: {compared} port arc tables compared, "
              f"worst difference {worst[0]:+.2f} ({worst[1] or 'none'}), tolerance {options.tolerance}")
    if options.report:
        print(f"liberty compare: {len(interpolations)} tables with other breakpoints, compared at the reference's "
              f"by interpolation where both reach")
    else:
        for label in interpolations:
            print(f"liberty compare: other breakpoints in the model, compared at the reference's by interpolation: "
                  f"{label}")
    for fault in faults[:20]:
        print(f"liberty compare: {fault}")
    if len(faults) > 20:
        print(f"liberty compare: and {len(faults) - 20} more")
    print(f"liberty compare: {'fail' if faults else 'pass'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
