# Picture of a routed layout from the table that scripts/layout_picture.tcl writes
import argparse
import itertools
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

DBU = 0.001
WIDTH = 1800
MARGIN = 2.0
LABEL = 3.0
TITLE = 3.2

COLOURS = {
    "core_clk": "#3b6fb6",
    "ft_clk": "#e08a1e",
    "st_clk": "#2a9d6e",
    "clock": "#202020",
    "none": "#b0b0b0",
    "spare": "#c0306a",
    "core_area": "#f0f0f0",
    "macro": "#ebe5d6",
    "outline": "#303030",
    "ink": "#141414",
}

LEGEND = [
    ("core_clk", "core_clk (core), {:,} cells"),
    ("ft_clk", "ft_clk (fast tier), {:,} cells"),
    ("st_clk", "st_clk (slow tier), {:,} cells"),
    ("macro", "SRAM macro"),
    None,
    ("clock", "clock network: port and tree buffers, scan clock muxes, clock gates, {:,} cells"),
    ("none", "no domain: tie cells, scan enable and scan mode logic, {:,} cells"),
    None,
    ("spare", "spare cells for a metal-only change, in groups with their tie cells, {:,} cells"),
]
NOTES = [
    "Logic is shaded by the nearest register that it drives, else by the nearest one that drives it.",
    "Pin ticks take the colour of their port's clock, clock pins are black and scan pins grey."
    " Fillers, taps and decaps are not drawn.",
]

# Pin groups: name pattern, edge, label row (1 next to the die), label, label alignment to the
# group, tick colour. The host and remap labels keep clear of the clock pins between them.
PIN_GROUPS = [
    (r"host_req_", "N", 1, "host requests, host_req_*", "right", "core_clk"),
    (r"remap_", "N", 1, "remap updates, remap_*", "left", "core_clk"),
    (r"(core_clk|scan_clk|core_rst_n)$", "N", 2, "core_rst_n, core_clk, scan_clk", "centre", "clock"),
    (r"scan_(mode|en|in|out)", "N", 1, "scan_mode, scan_en, scan_in, scan_out", "centre", "none"),
    (r"ft_wr_", "S", 1, "ft_wr_*", "centre", "ft_clk"),
    (r"ft_(cmd_|clk$|rst_n$)", "S", 1, "ft_cmd_*, ft_clk, ft_rst_n", "centre", "ft_clk"),
    (r"ft_rd_", "S", 1, "ft_rd_*", "centre", "ft_clk"),
    (r"st_rd_", "S", 1, "st_rd_*", "centre", "st_clk"),
    (r"st_(cmd_|clk$|rst_n$)", "S", 1, "st_cmd_*, st_clk, st_rst_n", "centre", "st_clk"),
    (r"st_wr_", "S", 1, "st_wr_*", "centre", "st_clk"),
]
TIER_GROUPS = [(r"ft_", "fast tier port"), (r"st_", "slow tier port")]
CLOCK_PINS = ["core_clk", "scan_clk", "ft_clk", "st_clk"]


def fail(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.exit(1)


class Font:
    """Outlines of a TrueType font, for text that scales with the picture."""

    def __init__(self, path):
        with open(path, "rb") as handle:
            self.data = data = handle.read()
        self.tables = {}
        for index in range(struct.unpack_from(">H", data, 4)[0]):
            tag, _, offset, _ = struct.unpack_from(">4sIII", data, 12 + 16 * index)
            self.tables[tag.decode("latin-1")] = offset
        head = self.tables["head"]
        self.units = struct.unpack_from(">H", data, head + 18)[0]
        long_offsets = struct.unpack_from(">h", data, head + 50)[0]
        glyphs = struct.unpack_from(">H", data, self.tables["maxp"] + 4)[0]
        metrics = struct.unpack_from(">H", data, self.tables["hhea"] + 34)[0]
        hmtx = self.tables["hmtx"]
        self.advances = [struct.unpack_from(">H", data, hmtx + 4 * index)[0] for index in range(metrics)]
        loca = self.tables["loca"]
        if long_offsets:
            self.offsets = struct.unpack_from(f">{glyphs + 1}I", data, loca)
        else:
            self.offsets = [2 * value for value in struct.unpack_from(f">{glyphs + 1}H", data, loca)]
        self.cmap = self.read_cmap()
        self.cache = {}
        self.cap = self.glyph("H")[0].bbox().top / self.units

    def read_cmap(self):
        data = self.data
        cmap = self.tables["cmap"]
        for index in range(struct.unpack_from(">H", data, cmap + 2)[0]):
            platform, encoding, offset = struct.unpack_from(">HHI", data, cmap + 4 + 8 * index)
            table = cmap + offset
            if (platform, encoding) == (3, 1) and struct.unpack_from(">H", data, table)[0] == 4:
                break
        else:
            raise ValueError("no Unicode character map")
        segments = struct.unpack_from(">H", data, table + 6)[0] // 2
        ends = struct.unpack_from(f">{segments}H", data, table + 14)
        starts = struct.unpack_from(f">{segments}H", data, table + 16 + 2 * segments)
        deltas = struct.unpack_from(f">{segments}h", data, table + 16 + 4 * segments)
        ranges_at = table + 16 + 6 * segments
        ranges = struct.unpack_from(f">{segments}H", data, ranges_at)
        mapping = {}
        for code in range(32, 127):
            for segment in range(segments):
                if not starts[segment] <= code <= ends[segment]:
                    continue
                if ranges[segment] == 0:
                    mapping[chr(code)] = (code + deltas[segment]) & 0xFFFF
                else:
                    at = ranges_at + 2 * segment + ranges[segment] + 2 * (code - starts[segment])
                    glyph = struct.unpack_from(">H", data, at)[0]
                    mapping[chr(code)] = (glyph + deltas[segment]) & 0xFFFF if glyph else 0
                break
        return mapping

    def contours(self, glyph):
        data = self.data
        if self.offsets[glyph + 1] == self.offsets[glyph]:
            return []
        start = self.tables["glyf"] + self.offsets[glyph]
        count = struct.unpack_from(">h", data, start)[0]
        if count < 0:
            return self.composite(start + 10)
        ends = struct.unpack_from(f">{count}H", data, start + 10)
        at = start + 10 + 2 * count
        at += 2 + struct.unpack_from(">H", data, at)[0]
        flags = []
        while len(flags) <= ends[-1]:
            flag = data[at]
            at += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[at])
                at += 1
        coordinates = []
        for short, same in ((2, 16), (4, 32)):
            value = 0
            values = []
            for flag in flags:
                if flag & short:
                    value += data[at] if flag & same else -data[at]
                    at += 1
                elif not flag & same:
                    value += struct.unpack_from(">h", data, at)[0]
                    at += 2
                values.append(value)
            coordinates.append(values)
        points = [(x, y, flag & 1) for x, y, flag in zip(*coordinates, flags)]
        return [points[first:end + 1] for first, end in zip((0, *(end + 1 for end in ends)), ends)]

    def composite(self, at):
        result = []
        while True:
            flags, glyph = struct.unpack_from(">HH", self.data, at)
            if flags & 1:
                dx, dy = struct.unpack_from(">hh", self.data, at + 4)
                at += 8
            else:
                dx, dy = struct.unpack_from(">bb", self.data, at + 4)
                at += 6
            if not flags & 2 or flags & (8 | 64 | 128):
                raise ValueError("composite glyph with scaling or matched points")
            result += [[(x + dx, y + dy, on) for x, y, on in contour] for contour in self.contours(glyph)]
            if not flags & 32:
                return result

    # Quadratic outlines flattened into polygons. Holes follow from even-odd, which matches
    # non-zero filling for fonts whose contours do not overlap, such as DejaVu.
    def glyph(self, char):
        glyph = self.cmap.get(char, 0)
        if glyph in self.cache:
            return self.cache[glyph]
        region = db.Region()
        for contour in self.contours(glyph):
            on_curve = [index for index, point in enumerate(contour) if point[2]]
            if on_curve:
                contour = contour[on_curve[0]:] + contour[:on_curve[0]]
            else:
                (x0, y0, _), (x1, y1, _) = contour[:2]
                contour = [((x0 + x1) / 2, (y0 + y1) / 2, 1)] + contour[1:] + contour[:1]
            outline = [contour[0][:2]]
            control = None
            for x, y, on in contour[1:] + contour[:1]:
                if on:
                    if control is None:
                        outline.append((x, y))
                    else:
                        self.curve(outline, control, (x, y))
                        control = None
                elif control is None:
                    control = (x, y)
                else:
                    middle = ((control[0] + x) / 2, (control[1] + y) / 2)
                    self.curve(outline, control, middle)
                    control = (x, y)
            region ^= db.Region(db.Polygon([db.Point(round(x), round(y)) for x, y in outline]))
        advance = self.advances[min(glyph, len(self.advances) - 1)]
        self.cache[glyph] = (region, advance)
        return self.cache[glyph]

    @staticmethod
    def curve(outline, control, end, steps=6):
        x0, y0 = outline[-1]
        for step in range(1, steps + 1):
            t = step / steps
            a, b, c = (1 - t) ** 2, 2 * t * (1 - t), t * t
            outline.append((a * x0 + b * control[0] + c * end[0], a * y0 + b * control[1] + c * end[1]))

    def width(self, string, size):
        return sum(self.glyph(char)[1] for char in string) * size / self.units

    def outline(self, string):
        region = db.Region()
        x = 0
        for char in string:
            glyph, advance = self.glyph(char)
            region += glyph.moved(x, 0)
            x += advance
        return region


class Picture:
    def __init__(self, font):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.font = font

    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((len(self.layers) + 1, fill, frame or fill, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def text_width(self, string, size):
        return self.font.width(string, size)

    # y is the middle of the capitals; rotated text reads upward and x is then its middle.
    # Strokes are thickened a little, so that the text still reads where the README scales it down.
    def text(self, layer, string, x, y, size, anchor="left", rotate=False):
        scale = size / self.font.units / DBU
        width = self.text_width(string, size)
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
        cap = self.font.cap * size
        if rotate:
            trans = db.ICplxTrans(scale, 90, False, round((x + cap / 2) / DBU), round((y + shift) / DBU))
        else:
            trans = db.ICplxTrans(scale, 0, False, round((x + shift) / DBU), round((y - cap / 2) / DBU))
        self.top.shapes(layer).insert(self.font.outline(string).transformed(trans).sized(round(0.03 / DBU)))
        return width

    def render(self, path, world):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "2")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(WIDTH * world.height() / world.width())
        view.save_image_with_options(path, WIDTH, height, 0, 3, 0, world, False)

    # a text chunk after the header, so that the file itself says how it was made
    @staticmethod
    def add_comment(path, text):
        with open(path, "rb") as handle:
            data = handle.read()
        if data[12:16] != b"IHDR":
            fail(f"{path} is not a PNG file")
        body = b"Comment\0" + text.encode("latin-1")
        chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
        with open(path, "wb") as handle:
            handle.write(data[:33] + chunk + data[33:])


def read_table(path):
    table = {"cells": [], "macros": [], "pins": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("die", "core"):
                    table[fields[0]] = tuple(float(value) for value in fields[1:5])
                elif fields[0] == "cell":
                    table["cells"].append((fields[3], *(float(value) for value in fields[4:8])))
                elif fields[0] == "macro":
                    box = tuple(float(value) for value in fields[3:7])
                    table["macros"].append((fields[1].replace("\\", ""), box))
                elif fields[0] == "pin":
                    table["pins"].append((fields[1].replace("\\", ""), float(fields[3]), float(fields[4])))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    for key in ("die", "core"):
        if key not in table:
            fail(f"{path}: no {key} line")
    for key in ("cells", "macros", "pins"):
        if not table[key]:
            fail(f"{path}: no {key}")
    return table


# Splits a hierarchical name at its dots into the lines that allow the largest text in a box.
def name_lines(picture, name, length, across):
    parts = re.findall(r"[^.]+\.?", name)
    best = (0.0, [name])
    for count in range(1, min(4, len(parts)) + 1):
        for cuts in itertools.combinations(range(1, len(parts)), count - 1):
            edges = (0, *cuts, len(parts))
            lines = ["".join(parts[a:b]) for a, b in zip(edges, edges[1:])]
            longest = max(picture.text_width(line, 1.0) for line in lines)
            size = min(length / longest, across / (1.3 * count))
            if size > best[0]:
                best = (size, lines)
    return best


# Moves the labels of one row apart, in their order, and inside the span from left to right.
def spread(labels, left, right, gap):
    labels = sorted(labels, key=lambda label: label[0])
    starts = []
    edge = left
    for centre, width, _ in labels:
        starts.append(max(centre - width / 2, edge))
        edge = starts[-1] + width + gap
    edge = right
    for index in reversed(range(len(labels))):
        width = labels[index][1]
        starts[index] = min(starts[index], edge - width)
        edge = starts[index] - gap
    return [(start + width / 2, item) for start, (_, width, item) in zip(starts, labels)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("image")
    parser.add_argument("--font", required=True)
    parser.add_argument("--title", default="pme_top")
    arguments = parser.parse_args()
    table = read_table(arguments.table)
    try:
        font = Font(arguments.font)
    except (OSError, ValueError, KeyError, struct.error) as error:
        fail(f"cannot read the font {arguments.font}: {error}")
    picture = Picture(font)

    die = table["die"]
    core = table["core"]
    left, bottom, right, top = die

    # layers in drawing order
    core_layer = picture.layer(COLOURS["core_area"])
    classes = ["none", "core_clk", "ft_clk", "st_clk", "clock", "spare"]
    class_layers = {name: picture.layer(COLOURS[name]) for name in classes}
    macro_layer = picture.layer(COLOURS["macro"], COLOURS["outline"], 2)
    outline_layer = picture.layer(COLOURS["outline"])
    tick_layers = {name: picture.layer(COLOURS[name]) for name in classes}
    ink = picture.layer(COLOURS["ink"])

    # die and core
    picture.box(core_layer, *core)
    for box, line in ((die, 0.3), (core, 0.1)):
        frame = db.Region(db.DBox(*box).to_itype(DBU))
        picture.top.shapes(outline_layer).insert(frame - frame.sized(-round(line / DBU)))

    # standard cells by class
    counts = dict.fromkeys(classes, 0)
    regions = {name: db.Region() for name in classes}
    for name, x0, y0, x1, y1 in table["cells"]:
        if name not in regions:
            fail(f"unknown cell class {name}")
        regions[name].insert(db.DBox(x0, y0, x1, y1).to_itype(DBU))
        counts[name] += 1
    for name, region in regions.items():
        picture.top.shapes(class_layers[name]).insert(region.merged())

    # macros, named in one text size that fits the smallest
    layouts = []
    for name, box in table["macros"]:
        x0, y0, x1, y1 = box
        picture.box(macro_layer, *box)
        layouts.append((box, *name_lines(picture, name, (y1 - y0) - 2.0, (x1 - x0) - 1.0)))
    size = min(min(size for _, size, _ in layouts), LABEL + 0.3)
    if size < 1.6:
        fail(f"macro names would be {size:.2f} um high, too small to read")
    for (x0, y0, x1, y1), _, lines in layouts:
        pitch = size * 1.3
        first = (x0 + x1) / 2 - pitch * (len(lines) - 1) / 2
        for index, line in enumerate(lines):
            picture.text(ink, line, first + index * pitch, (y0 + y1) / 2, size, "centre", rotate=True)

    # pin ticks
    tick = 1.1
    groups = {}
    for name, x, y in table["pins"]:
        distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
        edge = min(distances, key=distances.get)
        matches = [group for group in PIN_GROUPS if re.match(group[0], name)]
        if len(matches) != 1:
            fail(f"pin {name} is in {len(matches)} pin groups")
        group = matches[0]
        if group[1] != edge:
            fail(f"pin {name} is on the {edge} edge, its group on the {group[1]} edge")
        groups.setdefault(group, []).append(x)
        clock = name in CLOCK_PINS
        length = tick + 0.4 if clock else tick
        half = 0.12 if clock else 0.05
        outside = top + length if edge == "N" else bottom - length
        picture.box(tick_layers["clock" if clock else group[5]], x - half, y, x + half, outside)
    missing = set(CLOCK_PINS) - {name for name, _, _ in table["pins"]}
    if missing:
        fail(f"no pins {sorted(missing)}")

    # pin group labels by edge and row
    cap = font.cap * LABEL
    rows = {}
    for group, xs in groups.items():
        _, edge, row, text, align, _ = group
        rows.setdefault((edge, row), []).append((min(xs), max(xs), text, align))
    for pattern, text in TIER_GROUPS:
        xs = [x for name, x, _ in table["pins"] if re.match(pattern, name)]
        if not xs:
            fail(f"no pins for the {text}")
        rows.setdefault(("S", 2), []).append((min(xs), max(xs), text, "centre"))

    def bracket(x0, x1, y, direction):
        line = 0.18
        picture.box(ink, x0, y, x1, y + line * direction)
        picture.box(ink, x0, y, x0 + line, y - 0.8 * direction)
        picture.box(ink, x1 - line, y, x1, y - 0.8 * direction)

    # north labels sit higher by the depth of an underscore, which would touch the bracket
    descent = 0.25 * LABEL
    row_pitch = cap + descent + 2.2
    for (edge, row), items in rows.items():
        direction = 1 if edge == "N" else -1
        base = (top if edge == "N" else bottom) + direction * (tick + 1.0 + (row - 1) * row_pitch)
        labels = []
        for x0, x1, text, align in items:
            width = picture.text_width(text, LABEL)
            centre = {"left": x0 + width / 2, "centre": (x0 + x1) / 2, "right": x1 - width / 2}[align]
            labels.append((centre, width, (x0, x1, text)))
        for centre, (x0, x1, text) in spread(labels, left, right, 2.0):
            if x1 - x0 > 1.0:
                bracket(x0 + 0.2, x1 - 0.2, base, direction)
            else:
                reach = (top if edge == "N" else bottom) + direction * (tick + 0.4)
                picture.box(ink, (x0 + x1) / 2 - 0.09, reach, (x0 + x1) / 2 + 0.09, base)
                bracket(x0 - 0.4, x1 + 0.4, base, direction)
            offset = 0.6 + (descent if edge == "N" else 0.0) + cap / 2
            picture.text(ink, text, centre, base + direction * offset, LABEL, "centre")
    north_row = top + tick + 1.0 + row_pitch + 0.6 + descent
    south_edge = bottom - tick - 1.0 - row_pitch - 0.6 - cap

    width, height = right - left, top - bottom
    title = f"{arguments.title}, die {width:.1f} x {height:.1f} um"
    picture.text(ink, title, left, north_row + font.cap * TITLE / 2, TITLE)
    north_top = north_row + font.cap * TITLE

    # legend
    swatch = 2.6
    y = south_edge - 2.4 - swatch / 2
    x = left
    first_row = y
    for entry in LEGEND:
        if entry is None:
            x = left
            y -= swatch + 1.6
            continue
        name, text = entry
        layer = macro_layer if name == "macro" else class_layers[name]
        picture.box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        x += swatch + 0.8
        x += picture.text(ink, text.format(counts.get(name, 0)), x, y, LABEL) + 4.0
    for note in NOTES:
        y -= swatch + 1.6
        picture.text(ink, note, left, y, LABEL)
    lowest = y - cap

    # scale bar
    length = 50.0
    x0 = right - length
    y = first_row
    picture.box(ink, x0, y, right, y + 0.3)
    for step in range(0, int(length) + 1, 10):
        picture.box(ink, x0 + step - 0.09, y, x0 + step + 0.09, y + (1.4 if step % 50 == 0 else 0.9))
    picture.text(ink, "0", x0, y - 0.8 - cap / 2, LABEL, "centre")
    picture.text(ink, f"{length:.0f} um", right, y - 0.8 - cap / 2, LABEL, "right")

    world = db.DBox(left - MARGIN, lowest - 1.0, right + MARGIN, north_top + 1.0)
    picture.render(arguments.image, world)
    picture.add_comment(arguments.image, "Generated by make layout-picture (scripts/layout_picture.tcl and"
                        f" scripts/layout_picture.py) from the layout in the title: {arguments.title}")
    print(f"layout picture: wrote {arguments.image}, cells " + ", ".join(f"{name} {counts[name]}" for name in classes))


if __name__ == "__main__":
    main()
