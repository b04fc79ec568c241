"""Summarize the clock arrivals that clock_sinks.tcl writes, by branch.

A report, not a check. Registers are grouped by the clock mux at their
tree's root and by whether a clock gate lies on their path; the output
gives count, minimum, median and maximum arrival of each group, and a
histogram of the core registers in 25 ps bins.

    python3 scripts/clock_sinks.py SINKS.tsv
"""
import collections
import statistics
import sys


def main(path):
    groups = collections.defaultdict(list)
    core = []
    with open(path) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 fields, read {len(fields)}")
            master, _pin, arrival, _net, _depth, chain = fields
            try:
                arrival = float(arrival)
            except ValueError:
                sys.exit(f"{path}:{number}: no arrival")
            cells = chain.split("|")
            root = cells[-1].split(":", 1)[-1] if cells[-1] else "none"
            if master.startswith("fakeram"):
                kind = "SRAM"
            elif master.startswith("ICG"):
                kind = "clock gate"
            elif any(cell.startswith("ICG") for cell in cells):
                kind = "gated register"
            else:
                kind = "free register"
            groups[(root, kind)].append(arrival)
            if kind.endswith("register") and "core_clock" in root:
                core.append(arrival)
    if not groups:
        sys.exit(f"{path}: no sink")
    print(f"{'root':28} {'sinks':18} {'count':>6} {'min':>7} {'median':>7} {'max':>7}")
    for (root, kind), arrivals in sorted(groups.items()):
        print(f"{root:28} {kind:18} {len(arrivals):6d} {min(arrivals):7.1f} "
              f"{statistics.median(arrivals):7.1f} {max(arrivals):7.1f}")
    bins = collections.Counter(int(a // 25) * 25 for a in core)
    print("core registers by arrival (ps, 25 ps bins)")
    for low in sorted(bins):
        print(f"  {low:5d} {bins[low]:6d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
