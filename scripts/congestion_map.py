#!/usr/bin/env python3
import argparse
import collections
import math
import re
import struct
import sys
import zlib

ENTRY_LINES = [
    re.compile(r"violation type: (Horizontal|Vertical) congestion"),
    re.compile(r"\tsrcs:((?: net:\S+)*)"),
    re.compile(r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)"),
    re.compile(r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+"),
]
NUMBER = r"-?\d+(?:\.\d+)?"
OUTLINE_LINE = re.compile(rf"outline((?: {NUMBER} {NUMBER})+)")
MACRO_LINE = re.compile(rf"macro (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")

Entry = collections.namedtuple("Entry", "direction nets capacity usage overflow box")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} holds no entry")
    entries = []
    for start in range(0, len(lines), 4):
        fields = []
        for offset, pattern in enumerate(ENTRY_LINES):
            number = start + offset + 1
            if start + offset >= len(lines):
                raise ReportError(f"{path}:{number}: the entry of line {start + 1} ends early")
            match = pattern.fullmatch(lines[start + offset])
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line: {lines[start + offset][:120]!r}")
            fields.append(match.groups())
        capacity, usage, overflow = map(int, fields[2])
        if overflow != usage - capacity:
            raise ReportError(f"{path}:{start + 3}: overflow {overflow} is not usage {usage} less capacity {capacity}")
        if overflow <= 0:
            raise ReportError(f"{path}:{start + 3}: an entry without overflow")
        nets = [name[len("net:"):].replace("\\", "") for name in fields[1][0].split()]
        box = tuple(float(value) for value in fields[3])
        entries.append(Entry(fields[0][0][0], nets, capacity, usage, overflow, box))
    return entries


def read_layout(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    outline = None
    macros = []
    for number, line in enumerate(lines, 1):
        match = OUTLINE_LINE.fullmatch(line)
        if match and outline is None:
            values = [float(value) for value in match.group(1).split()]
            outline = list(zip(values[0::2], values[1::2]))
            continue
        match = MACRO_LINE.fullmatch(line)
        if match:
            macros.append((match.group(1), match.group(2), tuple(float(value) for value in match.groups()[2:])))
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {line[:120]!r}")
    if outline is None or len(outline) < 4:
        raise ReportError(f"{path}: no outline with at least four corners")
    if outline[0] == outline[-1]:
        outline.pop()
    return outline, macros


# net groups
# Bus bits and generate indices collapse to [*]. Synthesis nets (_123_),
# repair buffer nets (net123) and the clock nets of the tree and the gates
# are counted as one group each.
def net_group(name):
    if re.fullmatch(r"_\d+_", name):
        return "synthesis _N_"
    if re.fullmatch(r"net\d+", name):
        return "buffer netN"
    if name.startswith("clknet_") or re.search(r"(gated_clk|_gclk|_clock_\d+)$", name):
        return "clock"
    if name.startswith("scan_en_chain_"):
        return "scan_en_chain"
    return re.sub(r"\[\d+\]", "[*]", name)


def bin_entries(entries, size):
    bins = collections.defaultdict(lambda: {"H": 0, "V": 0, "gcells": 0, "nets": set()})
    for entry in entries:
        x0, y0, x1, y1 = entry.box
        key = (math.floor((x0 + x1) / 2 / size), math.floor((y0 + y1) / 2 / size))
        cell = bins[key]
        cell[entry.direction] += entry.overflow
        cell["gcells"] += 1
        cell["nets"].update(entry.nets)
    return bins


def top_table(bins, size, count):
    ranked = sorted(bins.items(), key=lambda item: (-(item[1]["H"] + item[1]["V"]), item[0]))[:count]
    rows = [f"{'bin (um)':<22} {'H':>4} {'V':>4} {'gcells':>6} {'nets':>5}  net groups (nets)"]
    for (column, row), cell in ranked:
        groups = collections.Counter(net_group(name) for name in cell["nets"])
        ranked_groups = sorted(groups.items(), key=lambda item: (-item[1], item[0]))[:4]
        listed = ", ".join(f"{group} {number}" for group, number in ranked_groups)
        place = f"{column * size:g}-{(column + 1) * size:g} x {row * size:g}-{(row + 1) * size:g}"
        rows.append(f"{place:<22} {cell['H']:>4} {cell['V']:>4} {cell['gcells']:>6} {len(cell['nets']):>5}  {listed}")
    return rows


# 5 x 7 font
# Each glyph is its rows as 5-bit values, the leftmost pixel in bit 4. Nine
# rows give a descender.
GLYPHS = {
    " ": "00000000000000", ".": "00000000000c0c", ",": "00000000000c0c0408", ":": "000c0c000c0c00",
    "-": "0000001f000000", "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    "%": "18190204081303", "_": "0000000000001f", "=": "00001f001f0000", "[": "0e08080808080e",
    "]": "0e02020202020e", "+": "0004041f040400", "*": "0004150e150400", "<": "02040810080402",
    ">": "08040201020408", "#": "0a0a1f0a1f0a0a", "'": "0c040800000000",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f1111110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "02000602020202120c", "k": "10101214181412",
    "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e1111111e1010", "q": "00000f1111110f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "0000111111110f010e",
    "z": "00001f0204081f",
}


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(colour) * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            self.rows[y][3 * x0:3 * x1] = run

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string:
            glyph = GLYPHS.get(character)
            if glyph is None:
                raise ReportError(f"no glyph for {character!r} in {string!r}")
            for row in range(len(glyph) // 2):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + column * scale
                        top = y + row * scale
                        self.fill(left, top, left + scale, top + scale, colour)
            x += 6 * scale
        return x

    def png(self, path, notes):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + b"".join(chunk(b"tEXt", key.encode() + b"\0" + value.encode("latin-1", "replace"))
                                    for key, value in notes.items())
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# colour scale
# Light yellow for one unit of overflow to dark red at the scale's top.
RAMP = [(255, 237, 160), (254, 178, 76), (240, 59, 32), (128, 0, 38)]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CORE = (232, 236, 240)
MACRO = (90, 110, 150)


def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    part = fraction - index
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[index], RAMP[index + 1]))


def column_spans(polygon, x):
    crossings = sorted(y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1])
                       if y0 == y1 and min(x0, x1) <= x < max(x0, x1))
    return list(zip(crossings[0::2], crossings[1::2]))


def draw(path, title, outline, macros, bins, size, scale_top, totals, pixels_per_um):
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    span_x = max(x for x, _ in outline) - left
    span_y = max(y for _, y in outline) - bottom
    panel_width = round(span_x * pixels_per_um)
    panel_height = round(span_y * pixels_per_um)
    margin = 20
    line = 20
    top = margin + 3 * line
    canvas = Canvas(2 * panel_width + 3 * margin, top + panel_height + margin + 3 * line, WHITE)

    for panel, (direction, name) in enumerate([("H", "horizontal"), ("V", "vertical")]):
        origin_x = margin + panel * (panel_width + margin)

        def pixel(x, y):
            return (origin_x + round((x - left) * pixels_per_um), top + panel_height - round((y - bottom) * pixels_per_um))

        # the outline is rectilinear, so each pixel column is filled between
        # the horizontal edges that it crosses
        for column in range(panel_width):
            x = left + (column + 0.5) / pixels_per_um
            for y0, y1 in column_spans(outline, x):
                canvas.fill(origin_x + column, pixel(x, y1)[1], origin_x + column + 1, pixel(x, y0)[1], CORE)

        for (column, row), cell in bins.items():
            if cell[direction]:
                x0, y1 = pixel(column * size, row * size)
                x1, y0 = pixel((column + 1) * size, (row + 1) * size)
                canvas.fill(x0, y0, x1, y1, ramp((cell[direction] - 1) / max(scale_top - 1, 1)))

        for _, _, (x0, y0, x1, y1) in macros:
            a = pixel(x0, y1)
            b = pixel(x1, y0)
            canvas.frame(a[0], a[1], b[0], b[1], MACRO, 2)

        for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
            a = pixel(x0, y0)
            b = pixel(x1, y1)
            canvas.fill(min(a[0], b[0]) - 1, min(a[1], b[1]) - 1, max(a[0], b[0]) + 1, max(a[1], b[1]) + 1, BLACK)

        canvas.text(origin_x, top - line, f"{name} overflow {totals[direction]} in {totals[direction + 'gcells']} gcells",
                    BLACK)

    canvas.text(margin, margin, title, BLACK)
    legend_y = top + panel_height + margin
    x = canvas.text(margin, legend_y, f"overflow per {size:g} um bin: 1 ", BLACK)
    for step in range(200):
        canvas.fill(x + step, legend_y, x + step + 1, legend_y + 14, ramp(step / 199))
    x = canvas.text(x + 208, legend_y, f"{scale_top}", BLACK)
    canvas.text(x + 24, legend_y, "macros", MACRO)
    canvas.text(margin, legend_y + line + 4, f"{totals['entries']} gcells with overflow, total {totals['H'] + totals['V']}. "
                "The report takes the layers of one direction together, so its total can lie below the router's.", BLACK)
    canvas.png(path, {"Title": title, "Software": "scripts/congestion_map.py"})


def main():
    parser = argparse.ArgumentParser(description="draw a global router congestion report as a PNG map")
    parser.add_argument("report", help="congestion report of global_route -congestion_report_file")
    parser.add_argument("layout", help="outline and macro boxes written by congestion_layout.tcl")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--scale-top", type=int, default=0, help="overflow at the top of the colour scale")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--top", type=int, default=12, help="rows in the table of the worst bins")
    arguments = parser.parse_args()

    try:
        entries = read_report(arguments.report)
        outline, macros = read_layout(arguments.layout)
        bins = bin_entries(entries, arguments.bin)
        totals = {"entries": len(entries)}
        for direction in "HV":
            totals[direction] = sum(entry.overflow for entry in entries if entry.direction == direction)
            totals[direction + "gcells"] = sum(1 for entry in entries if entry.direction == direction)
        worst = max((max(cell["H"], cell["V"]) for cell in bins.values()), default=0)
        scale_top = arguments.scale_top or max(worst, 2)
        draw(arguments.png, arguments.title or arguments.report, outline, macros, bins, arguments.bin, scale_top,
             totals, arguments.pixels_per_um)
    except ReportError as error:
        print(f"congestion map: FAIL {error}")
        return 1

    print(f"congestion map: {len(entries)} gcells, overflow {totals['H']} horizontal and {totals['V']} vertical, "
          f"{len(bins)} bins of {arguments.bin:g} um, worst bin {worst}, {len(macros)} macros, {arguments.png}")
    if worst > scale_top:
        print(f"congestion map: note, bins above {scale_top} are drawn at the top of the scale")
    for row in top_table(bins, arguments.bin, arguments.top):
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
