#!/usr/bin/env python3
"""Print how the kit's cells slow from TT to SS and speed up to FF.

The SRAM derates in constraints/ come from these ratios, because the macros
have one typical view that every corner reads.
"""
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELLS = [("BUFx4", "INVBUF", "A", "220122.lib.gz"), ("DFFHQNx1", "SEQ", "CLK", "220123.lib")]


def delay_tables(path, cell, related):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    start = text.find("cell (%s)" % cell)
    if start < 0:
        sys.exit("no cell %s in %s" % (cell, path))
    end = text.find("\n  cell (", start + 10)
    body = text[start:end if end > 0 else None]

    tables = {}
    for timing in re.finditer(r"timing \(\) \{", body):
        section = body[timing.end():timing.end() + 20000]
        if re.search(r'related_pin : "?(\w+)"?', section).group(1) != related:
            continue
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r" \([^)]*\) \{(.*?)\}", section, re.S)
            if table and kind not in tables:
                values = re.search(r"values \((.*?)\);", table.group(1), re.S).group(1)
                tables[kind] = [float(number) for number in re.findall(r"[-\d.eE+]+", values.replace("\\", ""))]
    if not tables:
        sys.exit("no delay table of %s from %s in %s" % (cell, related, path))
    return tables


for suffix, flavor in FLAVORS.items():
    for base, family, related, tail in CELLS:
        cell = "%s_ASAP7_75t_%s" % (base, suffix)
        corners = {}
        for corner in ("TT", "SS", "FF"):
            path = os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_%s_nldm_%s" % (family, flavor, corner, tail))
            corners[corner] = delay_tables(path, cell, related)
        for kind, typical in corners["TT"].items():
            slow = [s / t for s, t in zip(corners["SS"][kind], typical)]
            fast = [f / t for f, t in zip(corners["FF"][kind], typical)]
            print("%-24s %-9s SS/TT first %.3f range %.3f-%.3f   FF/TT first %.3f range %.3f-%.3f"
                  % (cell, kind, slow[0], min(slow), max(slow), fast[0], min(fast), max(fast)))
