#!/usr/bin/env python3
import argparse
import sys

from congestion_map import ReportError, bin_entries, draw, read_layout, read_report, top_table


def main():
    parser = argparse.ArgumentParser(description="bins whose unripped overflow the detailed router did not finish")
    parser.add_argument("report", help="congestion report of the route without rip-up")
    parser.add_argument("layout", help="outline and macro boxes written by congestion_layout.tcl")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--limit", type=int, default=400, help="overflow of a bin, both directions, that fails")
    arguments = parser.parse_args()
    try:
        entries = read_report(arguments.report)
        outline, macros = read_layout(arguments.layout)
    except ReportError as error:
        print(f"route risk: FAIL {error}")
        return 1
    bins = bin_entries(entries, arguments.bin)
    totals = {"entries": len(entries)}
    for direction in "HV":
        totals[direction] = sum(entry.overflow for entry in entries if entry.direction == direction)
        totals[direction + "gcells"] = sum(1 for entry in entries if entry.direction == direction)
    worst = max((max(cell["H"], cell["V"]) for cell in bins.values()), default=0)
    draw(arguments.png, arguments.title or arguments.report, outline, macros, bins, arguments.bin, max(worst, 2),
         totals, 2.0)
    risky = {key: cell for key, cell in bins.items() if cell["H"] + cell["V"] >= arguments.limit}
    print(f"route risk: {len(entries)} gcells over capacity, {totals['H']} horizontal and {totals['V']} vertical, "
          f"{len(risky)} bins of {arguments.bin:g} um at {arguments.limit} or more, {arguments.png}")
    for row in top_table(risky, arguments.bin, len(risky))[1:] if risky else []:
        print(f"route risk: MISS {row}")
    if risky:
        print(f"route risk: FAIL {len(risky)} bins")
        return 1
    print("route risk: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
