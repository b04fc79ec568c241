#!/usr/bin/env python3
import json
import sys

LIMIT = 8
# The plain figure is the workload run's alone, so the maximum over every bench
# run that prints it is judged instead.
FIGURE = "bench_max_p2_latency_max"

if len(sys.argv) != 2:
    sys.exit("usage: p2_latency.py REPORT")
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    print(f"part-2 latency: FAIL {error}")
    sys.exit(1)

value = report.get("figures", {}).get(FIGURE)
if isinstance(value, bool) or not isinstance(value, (int, float)):
    print(f"part-2 latency: FAIL {FIGURE} is not in {sys.argv[1]}")
    sys.exit(1)
verdict = "passed" if value <= LIMIT else "FAIL"
print(f"part-2 latency: {verdict} verdict to first p2_ beat at most {value:g} cycles over every bench run, against {LIMIT}")
sys.exit(0 if value <= LIMIT else 1)
