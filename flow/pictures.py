import hashlib
import re
import shutil
import struct
import subprocess
import tempfile
import zlib
from pathlib import Path

import numpy as np


class PictureError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = ""
        self.directions = {}
        self.clock_pins = set()

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return self.kind in ("CORE SPACER", "CORE WELLTAP")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif keyword == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif keyword == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif keyword == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.directions[pin] = "INPUT"
                elif keyword == "DIRECTION" and pin is not None:
                    master.directions[pin] = words[1]
                elif keyword == "USE" and pin is not None and words[1] == "CLOCK":
                    master.clock_pins.add(pin)
                elif keyword == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
        if not masters:
            raise PictureError(f"{path}: no MACRO found")
    for master in masters.values():
        if master.size is None:
            raise PictureError(f"LEF macro {master.name} has no SIZE")
    return masters


# layout

class Component:
    __slots__ = ("name", "master", "x", "y", "width", "height")


class Pin:
    __slots__ = ("name", "direction", "use", "x", "y")


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.components = []
        self.pins = {}
        self.placement_blockages = []
        self.nets = []

    def cell_count(self, masters):
        return sum(1 for part in self.components
                   if not masters[part.master].is_filler and not masters[part.master].is_block)

    def blocks(self, masters):
        return [part for part in self.components if masters[part.master].is_block]


SECTION = re.compile(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+(\d+)\s*;")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINTS = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# each '- ...' statement of a section up to its END line, or with head_only
# only the text before its first '+', which skips the routing of a net
def statements(lines, head_only=False):
    text = None
    keep = True
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text is not None:
                raise PictureError(f"statement without ';' before {stripped}")
            return
        if text is None:
            if not stripped.startswith("- "):
                raise PictureError(f"unexpected DEF line: {stripped[:80]}")
            text = ""
            keep = True
        if keep:
            if head_only and " +" in " " + stripped:
                text += " " + (" " + stripped).split(" +", 1)[0]
                keep = False
            else:
                text += " " + stripped
        if stripped.endswith(";"):
            yield text.strip().rstrip(";").strip()
            text = None
    raise PictureError("DEF ends inside a section")


def read_def(path, masters, nets=False):
    design = Design()
    counts = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design.name = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design.dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in POINTS.findall(line)]
                if len(points) != 2:
                    raise PictureError(f"{path}: DIEAREA is not a rectangle")
                design.die = points
            else:
                match = SECTION.match(line)
                if not match:
                    continue
                section, declared = match.group(1), int(match.group(2))
                if section == "COMPONENTS":
                    found = read_components(stream, design, masters)
                elif section == "PINS":
                    found = read_pins(stream, design)
                elif section == "BLOCKAGES":
                    found = read_blockages(stream, design)
                elif section == "NETS" and nets:
                    found = read_nets(stream, design)
                else:
                    found = sum(1 for _ in statements(stream, head_only=True))
                if found != declared:
                    raise PictureError(f"{path}: {section} declares {declared} and holds {found}")
                counts[section] = found
    if design.dbu is None or design.die is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA")
    for section in ("COMPONENTS", "PINS") + (("NETS",) if nets else ()):
        if not counts.get(section):
            raise PictureError(f"{path}: no {section}")
    scale = 1.0 / design.dbu
    (x0, y0), (x1, y1) = design.die
    design.die = (x0 * scale, y0 * scale, x1 * scale, y1 * scale)
    for part in design.components:
        part.x *= scale
        part.y *= scale
    for pin in design.pins.values():
        pin.x *= scale
        pin.y *= scale
    design.placement_blockages = [tuple(value * scale for value in box) for box in design.placement_blockages]
    return design


def read_components(stream, design, masters):
    found = 0
    for text in statements(stream):
        found += 1
        words = text.split()
        placed = PLACEMENT.search(text)
        if len(words) < 3 or not placed:
            raise PictureError(f"component not placed: {text[:80]}")
        master = masters.get(words[2])
        if master is None:
            raise PictureError(f"no LEF for master {words[2]}")
        width, height = master.size
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        part = Component()
        part.name = unescape(words[1])
        part.master = words[2]
        part.x = int(placed.group(1))
        part.y = int(placed.group(2))
        part.width = width
        part.height = height
        design.components.append(part)
    return found


def read_pins(stream, design):
    found = 0
    for text in statements(stream):
        found += 1
        words = text.split()
        pin = Pin()
        pin.name = unescape(words[1])
        fields = dict(re.findall(r"\+\s*(DIRECTION|USE)\s+(\S+)", text))
        pin.direction = fields.get("DIRECTION", "INPUT")
        pin.use = fields.get("USE", "SIGNAL")
        placed = PLACEMENT.search(text)
        if placed is None:
            if pin.use in ("POWER", "GROUND"):
                continue
            raise PictureError(f"pin {pin.name} is not placed")
        pin.x = int(placed.group(1))
        pin.y = int(placed.group(2))
        design.pins[pin.name] = pin
    return found


def read_blockages(stream, design):
    found = 0
    for text in statements(stream):
        found += 1
        if text.split()[1] != "PLACEMENT":
            continue
        points = [int(value) for pair in POINTS.findall(text) for value in pair]
        if len(points) != 4:
            raise PictureError(f"placement blockage is not a rectangle: {text[:80]}")
        design.placement_blockages.append(tuple(points))
    return found


def read_nets(stream, design):
    found = 0
    for text in statements(stream, head_only=True):
        found += 1
        words = text.split(None, 2)
        if len(words) < 2:
            raise PictureError(f"net without a name: {text[:80]}")
        connections = [(unescape(instance), unescape(pin))
                       for instance, pin in CONNECTION.findall(words[2] if len(words) > 2 else "")]
        design.nets.append((unescape(words[1]), connections))
    return found


# drawing

def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = np.zeros((height, width * 3 + 1), np.uint8)
    rows[:, 1:] = rgb.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# the standard cells as a grey backdrop, drawn oversampled and averaged down;
# cells for which skip is true are left out
def cell_backdrop(design, masters, scale, oversample, colour, skip=lambda part: False):
    die_x0, die_y0, die_x1, die_y1 = design.die
    panel_width = round((die_x1 - die_x0) * scale)
    panel_height = round((die_y1 - die_y0) * scale)
    fine = scale * oversample
    covered = np.zeros((panel_height * oversample, panel_width * oversample), np.float32)
    for part in design.components:
        master = masters[part.master]
        if master.is_block or master.is_filler or skip(part):
            continue
        column0 = int(round((part.x - die_x0) * fine))
        column1 = max(column0 + 1, int(round((part.x + part.width - die_x0) * fine)))
        row0 = int(round((die_y1 - part.y - part.height) * fine))
        row1 = max(row0 + 1, int(round((die_y1 - part.y) * fine)))
        covered[row0:row1, column0:column1] = 1.0
    share = covered.reshape(panel_height, oversample, panel_width, oversample).mean(axis=(1, 3))
    white = np.array([255, 255, 255], np.float32)
    grey = np.array(parse_colour(colour), np.float32)
    return np.round(white + share[:, :, None] * (grey - white)).astype(np.uint8)


# the die's frame, the SRAMs and the keep-out over a panel whose
# coordinates px and py map from microns
def die_frame(canvas, design, masters, px, py, sram_colour):
    die_x0, die_y0, die_x1, die_y1 = design.die
    canvas.rect(px(die_x0), py(die_y1), px(die_x1), py(die_y0), stroke="#404040", width=1.0)
    for part in design.blocks(masters):
        canvas.rect(px(part.x), py(part.y + part.height), px(part.x + part.width), py(part.y),
                    stroke="#707070", fill=sram_colour, width=0.8)
    for x0, y0, x1, y1 in design.placement_blockages:
        canvas.rect(px(x0), py(y1), px(x1), py(y0), stroke="#505050", width=1.2, dash=(5, 3))
        canvas.text(px((x0 + x1) / 2), py((y0 + y1) / 2) + 4, "keep-out", size=11, anchor="middle",
                    colour="#505050")


def parse_colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


class Canvas:
    def __init__(self, width, height, font="DejaVu-Sans"):
        self.width = width
        self.height = height
        self.font = font
        self.commands = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0,0 {width},{height}",
                         f"font '{font}'"]
        self.rasters = []

    def raster(self, left, top, rgb):
        self.rasters.append((left, top, rgb))

    def rect(self, x0, y0, x1, y1, stroke="none", fill="none", width=1.0, dash=None):
        self.commands += ["push graphic-context", f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}"]
        if dash:
            self.commands.append("stroke-dasharray " + " ".join(str(value) for value in dash))
        self.commands += [f"rectangle {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}", "pop graphic-context"]

    def circle(self, x, y, radius, stroke="none", fill="none", width=1.0, dash=None):
        self.commands += ["push graphic-context", f"fill {fill}", f"stroke {stroke}", f"stroke-width {width}"]
        if dash:
            self.commands.append("stroke-dasharray " + " ".join(str(value) for value in dash))
        self.commands += [f"circle {x:.2f},{y:.2f} {x + radius:.2f},{y:.2f}", "pop graphic-context"]

    def line(self, x0, y0, x1, y1, stroke="black", width=1.0):
        self.commands += ["push graphic-context", "fill none", f"stroke {stroke}", f"stroke-width {width}",
                          f"line {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}", "pop graphic-context"]

    def text(self, x, y, string, size=12, anchor="start", colour="black", bold=False, rotate=0):
        quote = '"' if "'" in string else "'"
        if quote in string:
            raise PictureError(f"both quotes in label {string}")
        self.commands += ["push graphic-context", f"fill {colour}", "stroke none", f"font-size {size}",
                          f"text-anchor {anchor}", f"font '{self.font}{'-Bold' if bold else ''}'",
                          f"translate {x:.2f},{y:.2f}"]
        if rotate:
            self.commands.append(f"rotate {rotate}")
        self.commands += [f"text 0,0 {quote}{string}{quote}", "pop graphic-context"]

    def save(self, path, note, colours=256):
        if shutil.which("magick") is None:
            raise PictureError("ImageMagick (magick) is not installed")
        with tempfile.TemporaryDirectory() as folder:
            commands = list(self.commands[:4])
            for index, (left, top, rgb) in enumerate(self.rasters):
                raster_path = Path(folder) / f"raster{index}.png"
                write_png(raster_path, rgb)
                height, width, _ = rgb.shape
                commands.append(f"image copy {left},{top} {width},{height} '{raster_path}'")
            commands += self.commands[4:]
            drawing = Path(folder) / "picture.mvg"
            drawing.write_text("\n".join(commands) + "\n")
            # a palette keeps the file small, and without the date chunks the
            # same inputs give the same file
            result = subprocess.run(
                ["magick", f"mvg:{drawing}", "-set", "comment", note, "-dither", "None",
                 "-colors", str(colours), "-define", "png:exclude-chunks=date,time",
                 "-define", "png:compression-level=9", f"PNG8:{path}"],
                capture_output=True, text=True)
            if result.returncode != 0 or result.stderr.strip():
                raise PictureError(f"magick failed: {result.stderr.strip()[:400]}")
