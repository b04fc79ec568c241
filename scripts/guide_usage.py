#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from congestion_map import ReportError
from violation_map import read_report

PITCH_LINE = re.compile(r"\[INFO GRT-0088\] Layer (\S+)\s+Track-Pitch = ([\d.]+)\s.*")
RESOURCE_LINE = re.compile(r"(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%")
GUIDE_LINE = re.compile(r"(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)")
QUANTILES = (0.10, 0.50, 0.90, 0.99, 1.0)


def read_layers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    pitch, direction, reduction, original = {}, {}, {}, {}
    for line in lines:
        match = PITCH_LINE.fullmatch(line.strip())
        if match:
            pitch[match.group(1)] = float(match.group(2))
            continue
        match = RESOURCE_LINE.fullmatch(line.strip())
        if match:
            direction[match.group(1)] = match.group(2)
            reduction[match.group(1)] = float(match.group(5)) / 100
            original[match.group(1)] = int(match.group(3))
    layers = [layer for layer in direction if original[layer] > 0]
    if not pitch or not direction:
        raise ReportError(f"{path}: no track pitches (GRT-0088) or no resource table (GRT-0053)")
    missing = [layer for layer in direction if layer not in pitch]
    if missing:
        raise ReportError(f"{path}: no track pitch for {', '.join(missing)}")
    return {layer: (pitch[layer], direction[layer] == "Horizontal", reduction[layer]) for layer in layers}


def read_guides(path, dbu, layers, size):
    """Length of guide along each layer's direction, per bin and layer, in um."""
    length = collections.Counter()
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    expect = "net"
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if expect == "net":
                if not text or text in "()":
                    raise ReportError(f"{path}:{number}: expected a net name, found {text!r}")
                expect = "open"
                continue
            if expect == "open":
                if text != "(":
                    raise ReportError(f"{path}:{number}: expected '(', found {text!r}")
                expect = "box"
                continue
            if text == ")":
                expect = "net"
                continue
            match = GUIDE_LINE.fullmatch(text)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line: {text[:120]!r}")
            layer = match.group(5)
            if layer not in layers:
                continue
            x1, y1, x2, y2 = (int(value) / dbu for value in match.groups()[:4])
            horizontal = layers[layer][1]
            along, across = (x2 - x1, y2 - y1) if horizontal else (y2 - y1, x2 - x1)
            if along < across:
                continue
            start, end = (x1, x2) if horizontal else (y1, y2)
            centre = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            position = start
            while position < end - 1e-9:
                step = int(position // size)
                stop = min(end, (step + 1) * size)
                key = (step, int(centre // size)) if horizontal else (int(centre // size), step)
                length[key + (layer,)] += stop - position
                position = stop
    if expect != "net":
        raise ReportError(f"{path}: the last net is not closed")
    if not length:
        raise ReportError(f"{path}: no guide on a routing layer")
    return length


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description="guide usage of clean and failing bins")
    parser.add_argument("guides")
    parser.add_argument("report", help="the detailed router's violation report")
    parser.add_argument("log", help="the global-route log that wrote the guides")
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--failing", type=int, default=100, help="markers that make a bin failing")
    args = parser.parse_args()
    try:
        if args.dbu <= 0:
            raise ReportError(f"database units {args.dbu}")
        layers = read_layers(args.log)
        length = read_guides(args.guides, args.dbu, layers, args.bin)
        markers = collections.Counter()
        for marker in read_report(args.report):
            x1, y1, x2, y2 = marker.box
            markers[(int((x1 + x2) / 2 // args.bin), int((y1 + y2) / 2 // args.bin))] += 1
    except ReportError as error:
        print(f"guide usage: FAIL {error}")
        return 1
    bins = {key[:2] for key in length}
    clean = [key for key in bins if markers[key] == 0]
    failing = [key for key in bins if markers[key] >= args.failing]
    if not clean or not failing:
        print(f"guide usage: FAIL {len(clean)} clean and {len(failing)} failing bins")
        return 1
    tracks = {layer: args.bin / pitch * args.bin for layer, (pitch, _, _) in layers.items()}
    print(f"guide usage: {len(bins)} bins of {args.bin:g} um, {len(clean)} clean, {len(failing)} with {args.failing} or more markers")
    print("layer  capacity  clean " + " ".join(f"{q:>5.0%}" for q in QUANTILES) + "   failing " + " ".join(f"{q:>5.0%}" for q in QUANTILES))
    for layer, (_, horizontal, reduction) in layers.items():
        row = []
        for group in (clean, failing):
            usage = sorted(length[key + (layer,)] / tracks[layer] for key in group)
            row.append(" ".join(f"{quantile(usage, q):5.2f}" for q in QUANTILES))
        print(f"{layer:5}  {1 - reduction:8.2f}        {row[0]}           {row[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
