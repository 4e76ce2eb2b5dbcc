# Layout reading and drawing for the pictures

import re
import subprocess

import numpy

from ir_map import write_png

BACKGROUND = (16, 16, 20)
CORE = (34, 34, 40)
TEXT = (230, 230, 230)


def read_lef(paths):
    """Sizes, classes and obstructions of the macros, directions and pitches of the layers."""
    macros = {}
    layers = {}
    for path in paths:
        macro = None
        layer = None
        in_obs = False
        obs_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "obs": {}}
                macros[words[1]] = macro
                in_obs = False
            elif key == "LAYER" and macro is None and len(words) == 2:
                layer = {"direction": "", "pitch": 0.0, "type": ""}
                layers[words[1]] = layer
            elif macro is None and layer is not None and key in ("DIRECTION", "PITCH", "TYPE"):
                if key == "PITCH":
                    layer["pitch"] = float(words[1])
                else:
                    layer[key.lower()] = words[1]
            elif macro is not None:
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macro["class"] = words[1]
                elif key == "OBS":
                    in_obs = True
                elif in_obs and key == "LAYER":
                    obs_layer = macro["obs"].setdefault(words[1], [])
                elif in_obs and key == "RECT":
                    obs_layer.append(tuple(float(value) for value in words[1:5]))
                elif key == "END" and len(words) > 1 and words[1] in macros:
                    macro = None
                    in_obs = False
                elif key == "END" and len(words) == 1 and in_obs:
                    in_obs = False
    return macros, layers


def def_sections(path):
    """Yield (section, statement) for each statement of the DEF, a statement ending at ';'."""
    section = None
    pending = []
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if section is None or stripped.startswith("END "):
            words = stripped.split()
            if words[0] == "END":
                section = None
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            yield None, stripped
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(pending)
            pending = []


PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path, routed=None):
    """Die, components, pins and nets of a DEF; the wires only of the nets that routed() accepts."""
    design = {"die": None, "units": 1000.0, "components": [], "pins": {}, "nets": {}, "wires": {}}
    for section, statement in def_sections(path):
        if section is None:
            words = statement.split()
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", statement)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
        elif section == "COMPONENTS":
            words = statement.split()
            match = PLACEMENT.search(statement)
            if match:
                design["components"].append((words[1], words[2], int(match.group(1)), int(match.group(2)),
                                             match.group(3)))
        elif section == "PINS":
            words = statement.split()
            match = PLACEMENT.search(statement)
            if match:
                design["pins"][words[1]] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            head, _, route = statement.partition("+")
            words = head.split()
            name = words[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            design["nets"][name] = (connections, "USE CLOCK" in statement)
            if routed is not None and route and routed(name, connections, "USE CLOCK" in statement):
                design["wires"][name] = route_segments(statement)
    return design


def route_segments(statement):
    """Straight wire segments (layer, x0, y0, x1, y1) of a routed net."""
    segments = []
    for part in re.split(r"\bNEW\b|\+ ROUTED|\+ NOSHIELD|\+ FIXED", statement):
        words = part.replace(";", " ").split()
        if len(words) < 2 or words[0] in ("-", "+"):
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        x = y = None
        previous = None
        for x_text, y_text in points:
            x = x if x_text == "*" else int(x_text)
            y = y if y_text == "*" else int(y_text)
            if previous is not None:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return segments


def component_boxes(design, macros):
    """Names, macros and boxes (x0, y0, x1, y1 in DEF units) of the placed components."""
    names = []
    masters = []
    boxes = []
    scale = design["units"]
    for name, master, x, y, orient in design["components"]:
        width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        names.append(name)
        masters.append(master)
        boxes.append((x, y, x + width * scale, y + height * scale))
    return names, masters, numpy.array(boxes, dtype=float).reshape(-1, 4)


def git_commit():
    """Short commit of the checkout, marked when files are modified."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with local changes" if dirty else "")


class Panel:
    """An RGB picture for text and legends."""

    def __init__(self, rows, columns):
        self.pixels = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
        self.pixels[:] = BACKGROUND

    def text(self, row, column, string, colour=TEXT, size=1, centre=False):
        """Write a line of text with its top left (or centre) at a pixel; return the next row."""
        mask = text_mask(string, size)
        height, width = mask.shape
        if centre:
            row -= height // 2
            column -= width // 2
        row = max(0, min(row, self.pixels.shape[0] - height))
        column = max(0, min(column, self.pixels.shape[1] - width))
        region = self.pixels[row:row + height, column:column + width]
        region[mask[:region.shape[0], :region.shape[1]]] = colour
        return row + height + 3

    def swatch(self, row, column, colour, size=11):
        """Draw a legend's colour square with a grey frame."""
        self.pixels[row:row + size, column:column + size] = (140, 140, 140)
        self.pixels[row + 1:row + size - 1, column + 1:column + size - 1] = colour


class Canvas(Panel):
    """An RGB picture of a part of the die, with a margin to the right for the legend."""

    def __init__(self, die, width, legend_size=0):
        self.die = die
        self.scale = (width - legend_size) / (die[2] - die[0])
        self.die_width = int(round((die[2] - die[0]) * self.scale))
        self.die_height = int(round((die[3] - die[1]) * self.scale))
        super().__init__(self.die_height, self.die_width + legend_size)
        self.legend_origin = (8, self.die_width + 12)

    def to_pixel(self, x, y):
        """Column and row (floats) of a DEF point, the row counted from the top."""
        return (x - self.die[0]) * self.scale, self.die_height - (y - self.die[1]) * self.scale

    def coverage(self, boxes, labels, count):
        """Area of each label's boxes in each pixel of the die, as a fraction of the pixel."""
        result = numpy.zeros((count, self.die_height, self.die_width), dtype=numpy.float32)
        if len(boxes) == 0:
            return result
        left, top = self.to_pixel(boxes[:, 0], boxes[:, 3])
        right, bottom = self.to_pixel(boxes[:, 2], boxes[:, 1])
        first_column = numpy.floor(left).astype(int)
        first_row = numpy.floor(top).astype(int)
        spans_x = int(numpy.max(numpy.ceil(right) - first_column)) if len(boxes) else 0
        spans_y = int(numpy.max(numpy.ceil(bottom) - first_row)) if len(boxes) else 0

        # Add each box's overlap with the pixels it touches, one offset at a time
        for dx in range(spans_x):
            column = first_column + dx
            overlap_x = numpy.clip(numpy.minimum(right, column + 1) - numpy.maximum(left, column), 0, 1)
            for dy in range(spans_y):
                row = first_row + dy
                overlap_y = numpy.clip(numpy.minimum(bottom, row + 1) - numpy.maximum(top, row), 0, 1)
                area = overlap_x * overlap_y
                keep = (area > 0) & (column >= 0) & (column < self.die_width) & (row >= 0) & (row < self.die_height)
                numpy.add.at(result, (labels[keep], row[keep], column[keep]), area[keep])
        return result

    def paint_cells(self, coverage, colours, full=0.6):
        """Mix the labels' colours by area, brighter where the cells are dense."""
        total = coverage.sum(axis=0)
        mixed = numpy.tensordot(numpy.asarray(colours, dtype=numpy.float32), coverage, axes=([0], [0]))
        mixed = mixed / numpy.maximum(total, 1e-9)
        strength = numpy.clip(total / full, 0, 1)
        base = numpy.asarray(CORE, dtype=numpy.float32)[:, None, None]
        picture = base * (1 - strength) + mixed * strength
        self.pixels[:self.die_height, :self.die_width] = numpy.moveaxis(picture, 0, -1).astype(numpy.uint8)

    def fill_box(self, box, colour, alpha=1.0):
        """Fill a box given in DEF units."""
        left, top = self.to_pixel(box[0], box[3])
        right, bottom = self.to_pixel(box[2], box[1])
        if right <= 0 or bottom <= 0 or left >= self.die_width or top >= self.die_height:
            return
        rows = slice(max(0, int(round(top))), min(self.die_height, int(round(bottom))))
        columns = slice(max(0, int(round(left))), min(self.die_width, int(round(right))))
        region = self.pixels[rows, columns].astype(numpy.float32)
        self.pixels[rows, columns] = (region * (1 - alpha) + numpy.asarray(colour) * alpha).astype(numpy.uint8)

    def outline_box(self, box, colour, thickness=1):
        """Draw the edges of a box given in DEF units."""
        left, top = self.to_pixel(box[0], box[3])
        right, bottom = self.to_pixel(box[2], box[1])
        left, top, right, bottom = (int(round(value)) for value in (left, top, right, bottom))
        right -= 1
        bottom -= 1
        for offset in range(thickness):
            self.line_pixels(top + offset, top + offset, left, right, colour)
            self.line_pixels(bottom - offset, bottom - offset, left, right, colour)
            self.line_pixels(top, bottom, left + offset, left + offset, colour)
            self.line_pixels(top, bottom, right - offset, right - offset, colour)

    def line_pixels(self, top, bottom, left, right, colour):
        """Fill the pixels of a row or column span that lie on the die."""
        if bottom < 0 or top >= self.die_height or right < 0 or left >= self.die_width:
            return
        self.pixels[max(top, 0):min(bottom, self.die_height - 1) + 1,
                    max(left, 0):min(right, self.die_width - 1) + 1] = colour

    def line(self, x0, y0, x1, y1, colour, thickness=1):
        """Draw an axis-parallel wire given in DEF units."""
        c0, r0 = self.to_pixel(min(x0, x1), max(y0, y1))
        c1, r1 = self.to_pixel(max(x0, x1), min(y0, y1))
        half = (thickness - 1) / 2.0
        left = int(numpy.floor(c0 - half))
        right = int(numpy.floor(c1 + half))
        top = int(numpy.floor(r0 - half))
        bottom = int(numpy.floor(r1 + half))
        left, right = max(left, 0), min(right, self.die_width - 1)
        top, bottom = max(top, 0), min(bottom, self.die_height - 1)
        if left <= right and top <= bottom:
            self.pixels[top:bottom + 1, left:right + 1] = colour

    def marker(self, x, y, colour, size=4):
        """Draw a square mark centred on a DEF point."""
        column, row = self.to_pixel(x, y)
        if column < -size or column > self.die_width + size:
            return
        column = int(numpy.clip(column, size, self.die_width - size - 1))
        row = int(row)
        self.line_pixels(row - size, row + size, column - size, column + size, colour)


TEXT_CACHE = {}


def text_mask(string, size):
    """Pixels of a line of text in KLayout's own screen font, size 0 to 3."""
    key = (string, size)
    if key not in TEXT_CACHE:
        if ("|", size) not in TEXT_CACHE:
            TEXT_CACHE[("|", size)] = render_text("Mg|_(", size)
        mask = render_text(string, size)
        reference = TEXT_CACHE[("|", size)]
        rows = numpy.flatnonzero(reference.any(axis=1))
        columns = numpy.flatnonzero(mask.any(axis=0))
        last = columns[-1] + 1 if len(columns) else 4
        TEXT_CACHE[key] = mask[rows[0]:rows[-1] + 1, :last]
    return TEXT_CACHE[key]


def render_text(string, size):
    """Render a line of text alone at one micron a pixel and read the pixels back."""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TEXT")
    top.shapes(layout.layer(1, 0)).insert(db.Text(string, db.Trans(db.Vector(0, 0))))
    top.shapes(layout.layer(2, 0)).insert(db.Box(-100000, -100000, -99000, -99000))
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("default-font-size", str(size))
    view.set_config("text-lazy-rendering", "false")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    width = 16 * len(string) + 16
    height = 40
    buffer = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(-1, -20, width - 1, 20))
    mask = numpy.array([[buffer.pixel(x, y) & 0xFFFFFF != 0 for x in range(width)] for y in range(height)])

    # Drop the text's origin mark left of the glyphs
    mask[:, :2] = False
    return mask[:, 2:]
