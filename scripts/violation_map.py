#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

from congestion_map import BLACK, CORE, MACRO, WHITE, Canvas, ReportError, column_spans, ramp, read_layout

NUMBER = r"-?\d+(?:\.\d+)?"
TYPE_LINE = re.compile(r"\s*violation type: (.+?)\s*")
SOURCE_LINE = re.compile(r"\s+srcs:(.*)")
COMMENT_LINE = re.compile(r"\s+(?:comment|congestion information):.*")
BOX_LINE = re.compile(rf"\s+bbox = \(\s*({NUMBER}),\s*({NUMBER})\s*\) - \(\s*({NUMBER}),\s*({NUMBER})\s*\) on Layer (\S+)\s*")

# The lower panel holds the layers of the cells' pins and their first
# escape, where pin access crowds; the upper one the rest.
LOWER_LAYERS = {"M1", "V1", "M2", "V2", "M3"}

Marker = collections.namedtuple("Marker", "kind layer nets box")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    markers = []
    kind = nets = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE_LINE.fullmatch(line)
        if match:
            if kind is not None:
                raise ReportError(f"{path}:{number}: the marker before this line has no bbox")
            kind, nets = match.group(1), []
            continue
        if kind is None:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:120]!r}")
        match = SOURCE_LINE.fullmatch(line)
        if match:
            nets = [word[len("net:"):] for word in match.group(1).split() if word.startswith("net:")]
            continue
        if COMMENT_LINE.fullmatch(line):
            continue
        match = BOX_LINE.fullmatch(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:120]!r}")
        box = tuple(float(value) for value in match.groups()[:4])
        markers.append(Marker(kind, match.group(5), nets, box))
        kind = nets = None
    if kind is not None:
        raise ReportError(f"{path}: the last marker has no bbox")
    return markers


def panel_of(layer):
    return "lower" if layer in LOWER_LAYERS else "upper"


def bin_markers(markers, size):
    bins = collections.defaultdict(collections.Counter)
    for marker in markers:
        x0, y0, x1, y1 = marker.box
        key = (math.floor((x0 + x1) / 2 / size), math.floor((y0 + y1) / 2 / size))
        bins[key][panel_of(marker.layer)] += 1
        bins[key][(marker.layer, marker.kind)] += 1
    return bins


def top_table(bins, size, count):
    ranked = sorted(bins.items(), key=lambda item: (-(item[1]["lower"] + item[1]["upper"]), item[0]))[:count]
    rows = [f"{'bin (um)':<22} {'M1-M3':>6} {'V3-M9':>6}  largest kinds"]
    for (column, row), counter in ranked:
        kinds = sorted(((key, value) for key, value in counter.items() if isinstance(key, tuple)),
                       key=lambda item: (-item[1], item[0]))[:3]
        listed = ", ".join(f"{layer} {kind} {value}" for (layer, kind), value in kinds)
        place = f"{column * size:g}-{(column + 1) * size:g} x {row * size:g}-{(row + 1) * size:g}"
        rows.append(f"{place:<22} {counter['lower']:>6} {counter['upper']:>6}  {listed}")
    return rows


def draw(path, title, outline, macros, bins, size, scale_top, totals, pixels_per_um):
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    panel_width = round((max(x for x, _ in outline) - left) * pixels_per_um)
    panel_height = round((max(y for _, y in outline) - bottom) * pixels_per_um)
    margin = 20
    line = 20
    top = margin + 3 * line
    canvas = Canvas(2 * panel_width + 3 * margin, top + panel_height + margin + 2 * line, WHITE)

    for panel, (name, label) in enumerate([("lower", "M1 to M3"), ("upper", "V3 to M9")]):
        origin_x = margin + panel * (panel_width + margin)

        def pixel(x, y):
            return (origin_x + round((x - left) * pixels_per_um), top + panel_height - round((y - bottom) * pixels_per_um))

        for column in range(panel_width):
            x = left + (column + 0.5) / pixels_per_um
            for y0, y1 in column_spans(outline, x):
                canvas.fill(origin_x + column, pixel(x, y1)[1], origin_x + column + 1, pixel(x, y0)[1], CORE)

        for (column, row), counter in bins.items():
            if counter[name]:
                x0, y1 = pixel(column * size, row * size)
                x1, y0 = pixel((column + 1) * size, (row + 1) * size)
                canvas.fill(x0, y0, x1, y1, ramp((counter[name] - 1) / max(scale_top - 1, 1)))

        for _, _, (x0, y0, x1, y1) in macros:
            a = pixel(x0, y1)
            b = pixel(x1, y0)
            canvas.frame(a[0], a[1], b[0], b[1], MACRO, 2)

        for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
            a = pixel(x0, y0)
            b = pixel(x1, y1)
            canvas.fill(min(a[0], b[0]) - 1, min(a[1], b[1]) - 1, max(a[0], b[0]) + 1, max(a[1], b[1]) + 1, BLACK)

        canvas.text(origin_x, top - line, f"{label}: {totals[name]} markers", BLACK)

    canvas.text(margin, margin, title, BLACK)
    legend_y = top + panel_height + margin
    x = canvas.text(margin, legend_y, f"markers per {size:g} um bin: 1 ", BLACK)
    for step in range(200):
        canvas.fill(x + step, legend_y, x + step + 1, legend_y + 14, ramp(step / 199))
    x = canvas.text(x + 208, legend_y, f"{scale_top}", BLACK)
    canvas.text(x + 24, legend_y, "macros", MACRO)
    canvas.png(path, {"Title": title, "Software": "scripts/violation_map.py"})


def main():
    parser = argparse.ArgumentParser(description="draw a detailed router violation report as a PNG map")
    parser.add_argument("report", help="violation report of detailed_route -output_drc")
    parser.add_argument("layout", help="outline and macro boxes written by congestion_layout.tcl")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--scale-top", type=int, default=0, help="markers at the top of the colour scale")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--top", type=int, default=12, help="rows in the table of the worst bins")
    arguments = parser.parse_args()

    try:
        markers = read_report(arguments.report)
        if not markers:
            raise ReportError(f"{arguments.report} holds no marker")
        outline, macros = read_layout(arguments.layout)
        bins = bin_markers(markers, arguments.bin)
        totals = collections.Counter(panel_of(marker.layer) for marker in markers)
        worst = max(max(counter["lower"], counter["upper"]) for counter in bins.values())
        scale_top = arguments.scale_top or max(worst, 2)
        draw(arguments.png, arguments.title or arguments.report, outline, macros, bins, arguments.bin, scale_top,
             totals, arguments.pixels_per_um)
    except ReportError as error:
        print(f"violation map: FAIL {error}")
        return 1

    print(f"violation map: {len(markers)} markers, {totals['lower']} on M1 to M3 and {totals['upper']} above, "
          f"{len(bins)} bins of {arguments.bin:g} um, worst bin {worst}, {arguments.png}")
    kinds = collections.Counter((marker.layer, marker.kind) for marker in markers)
    for (layer, kind), value in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))[:10]:
        print(f"  {layer:<4} {kind:<40} {value}")
    for row in top_table(bins, arguments.bin, arguments.top):
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
