#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import numpy as np

LANES = 16
BANKS = 16
CODE_LENGTHS = (32, 64, 128, 256, 512)
E_MAX = 8192


def triangle(x):
    return x * (x + 1) // 2


def interleaver_order(e_total):
    side = 1
    while triangle(side) < e_total:
        side += 1
    row, column = np.meshgrid(np.arange(side), np.arange(side), indexing="ij")
    inside = row + column < side
    index = row * side - row * (row - 1) // 2 + column
    keep = inside & (index < e_total)
    # column-major read of the triangle
    order = np.lexsort((row[keep], column[keep]))
    return index[keep][order]


def rate_matching_cases(e_total):
    for length in CODE_LENGTHS:
        if e_total >= length:
            yield length, "repetition"
        else:
            yield length, "puncturing"
            yield length, "shortening"


def bank_offset(e_total, length, mode):
    if mode == "puncturing":
        return (length - e_total) % BANKS
    return 0


def bank_counts(banks):
    onehot = np.zeros((BANKS, banks.size + 1), dtype=np.int32)
    onehot[banks, np.arange(1, banks.size + 1)] = 1
    return np.cumsum(onehot, axis=1)


def queue_figures(counts, e_total):
    # per-beat load over every window of 16 positions
    width = min(LANES, e_total)
    load = int((counts[:, width:] - counts[:, :-width]).max())

    # backlog of one allocation for every lane alignment of its beats
    backlog = 0
    for alignment in range(LANES):
        edges = np.arange(-alignment, e_total + LANES, LANES)
        edges = np.unique(np.clip(edges, 0, e_total))
        level = counts[:, edges] - np.arange(edges.size)
        lowest = np.minimum.accumulate(level[:, :-1], axis=1)
        backlog = max(backlog, int((level[:, 1:] - lowest).max()) + 1)

    # excess of the first and of the last m beats over m cycles
    beats = np.arange(1, (e_total + LANES - 1) // LANES + 1)
    head_end = np.minimum(beats * LANES, e_total)
    head = (counts[:, head_end] - beats).max(axis=1)
    tail_start = np.maximum(e_total - beats * LANES, 0)
    tail = (counts[:, [e_total]] - counts[:, tail_start] - beats).max(axis=1)

    # a whole allocation must add no more updates to a bank than it takes beats
    whole = int(counts[:, e_total].max()) - beats.size
    return load, backlog, head, tail, whole


def rtl_constant(path, name):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        sys.exit(f"{name} not found in {path}")
    return int(match.group(1))


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=root / "rtl" / "p1_recover.sv")
    parser.add_argument("--depth", type=int, help="queue depth to check instead of the RTL's QUEUE_DEPTH")
    parser.add_argument("--ports", type=int, help="bank ports to check instead of the RTL's BANK_PORTS")
    parser.add_argument("--e-max", type=int, default=E_MAX)
    arguments = parser.parse_args()

    depth = arguments.depth if arguments.depth is not None else rtl_constant(arguments.rtl, "QUEUE_DEPTH")
    ports = arguments.ports if arguments.ports is not None else rtl_constant(arguments.rtl, "BANK_PORTS")

    worst = {"load": (0, None), "backlog": (0, None), "whole": (-LANES, None)}
    head = np.full(BANKS, -LANES)
    tail = np.full(BANKS, -LANES)
    cases = 0
    for e_total in range(1, arguments.e_max + 1):
        order = interleaver_order(e_total)
        figures_by_offset = {}
        for length, mode in rate_matching_cases(e_total):
            cases += 1
            offset = bank_offset(e_total, length, mode)
            # a rotation of the banks gives the same figures, so each offset is computed once
            if offset not in figures_by_offset:
                counts = bank_counts((order + offset) % BANKS)
                figures_by_offset[offset] = queue_figures(counts, e_total)
            load, backlog, head_excess, tail_excess, whole = figures_by_offset[offset]
            for name, value in (("load", load), ("backlog", backlog), ("whole", whole)):
                if value > worst[name][0]:
                    worst[name] = (value, (e_total, length, mode))
            head = np.maximum(head, head_excess)
            tail = np.maximum(tail, tail_excess)

    # a window across allocations holds the tail of one, whole allocations that add
    # no more updates to a bank than they take cycles, and the head of another
    across = int((tail + head).max()) + 1
    bound = max(worst["backlog"][0], across)

    print(f"cases swept: {cases} (E 1..{arguments.e_max}, every N and mode, 16 lane alignments)")
    for name, text in (("load", "updates to one bank in one beat"), ("backlog", "queue entries in one allocation")):
        value, case = worst[name]
        print(f"worst {text}: {value} at E={case[0]} N={case[1]} {case[2]}")
    print(f"worst queue entries across two allocations: {across}")
    print(f"largest excess of updates over beats in one bank for a whole allocation: {worst['whole'][0]}")
    print(f"BANK_PORTS needed {worst['load'][0]}, RTL uses {ports}")
    print(f"QUEUE_DEPTH needed {bound}, RTL uses {depth}")

    failed = False
    if worst["whole"][0] > 0:
        print("FAIL: a whole allocation can add more updates to a bank than it takes cycles, so the bound across allocations does not hold")
        failed = True
    if worst["load"][0] > ports:
        print("FAIL: a beat can put more updates in one bank than it has ports")
        failed = True
    if bound > depth:
        print("FAIL: the bank queue can overflow")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
