#!/usr/bin/env python3
"""Print each stage's wall time and peak memory from a build folder's logs."""
import pathlib
import re
import sys

ORDER = ["synth", "scan", "floorplan", "pdn", "global_place", "stitch", "place", "cts",
         "global_route", "detail_route", "eco", "finish", "stream", "images"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_usage.py BUILD_DIR")
    logs = pathlib.Path(sys.argv[1]) / "logs"
    usage = {}
    for path in logs.glob("*.usage"):
        text = path.read_text().strip().splitlines()
        if not text:
            print(f"{path.stem}: still running, no usage yet")
            continue
        match = re.fullmatch(r"([\d.]+) s, (\d+) kB", text[-1] if text else "")
        if not match:
            sys.exit(f"stage usage: FAIL cannot read {path}")
        usage[path.stem] = (float(match.group(1)) / 60, int(match.group(2)) / 1048576)
    if not usage:
        sys.exit(f"stage usage: FAIL no usage records in {logs}")
    names = [name for name in ORDER if name in usage] + sorted(set(usage) - set(ORDER))
    total = sum(minutes for minutes, _ in usage.values())
    print(f"{'stage':<16} {'minutes':>8} {'peak GB':>8}")
    for name in names:
        minutes, gigabytes = usage[name]
        print(f"{name:<16} {minutes:8.1f} {gigabytes:8.1f}")
    print(f"{'total':<16} {total:8.1f}")


if __name__ == "__main__":
    main()
