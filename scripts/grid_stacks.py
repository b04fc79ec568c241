#!/usr/bin/env python3
import csv
import sys

# stack resistance in ohm from the platform's per-cut values
CUT_OHMS = {"V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}


def stack_ohms(columns):
    return sum(ohms / (1 if via == "V5" else columns) for via, ohms in CUT_OHMS.items())


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: grid_stacks.py NET.em.csv NET.voltage.csv SUPPLY_V COLUMNS")
    em_path, voltage_path, supply, columns = sys.argv[1], sys.argv[2], float(sys.argv[3]), int(sys.argv[4])

    # current of each rail's stack, summed over its V2 cuts, where nothing else
    # joins; the tool can split one stack's cuts over several rail nodes
    cuts = []
    with open(em_path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[0] != "Node0 Layer" or len(header) != 7:
            sys.exit("unexpected header in " + em_path)
        for row in rows:
            if row[0] == "M2" and row[3] == "M3":
                cuts.append((float(row[5]), float(row[4]), abs(float(row[6]))))
    if not cuts:
        sys.exit("no V2 cuts in " + em_path)
    cuts.sort()
    stacks = []
    for y, x, current in cuts:
        if stacks and stacks[-1][2] == y and x - stacks[-1][3] < 0.6:
            stacks[-1][0] += current
        else:
            stacks.append([current, x, y, x])
    stacks.sort(reverse=True)
    total = sum(stack[0] for stack in stacks)
    print("stacks %d, current %.2f mA, mean %.2f uA" % (len(stacks), total * 1e3, total / len(stacks) * 1e6))
    for rank in (0, 1, 10, 100, len(stacks) // 100, len(stacks) // 2):
        current, x, y, first = stacks[rank]
        print("stack rank %6d  %7.2f uA  %6.3f mV in the stack  at (%.2f, %.2f)" % (
            rank, current * 1e6, current * stack_ohms(columns) * 1e3, x, y))

    # pin drops
    drops = []
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            drops.append((abs(supply - float(row["Voltage"])), row["Instance"], row["X location"], row["Y location"]))
    if not drops:
        sys.exit("no pins in " + voltage_path)
    drops.sort(reverse=True)
    for rank in (0, 1, 10, 100, len(drops) // 1000, len(drops) // 100):
        drop, name, x, y = drops[rank]
        print("pin rank %6d  %6.3f mV  %s at (%s, %s)" % (rank, drop * 1e3, name, x, y))


if __name__ == "__main__":
    main()
