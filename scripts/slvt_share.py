#!/usr/bin/env python3
import re
import sys

LIMIT = 35.0

if len(sys.argv) != 2:
    sys.exit("usage: slvt_share.py NETLIST")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    print(f"SLVT share: FAIL {error}")
    sys.exit(1)

# instances of kit cells, fillers and taps aside
cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S", text, re.M)
counted = [cell for cell in cells if not re.match(r"(FILLER|TAPCELL|DECAP)", cell)]
if not counted:
    print(f"SLVT share: FAIL no standard cell found in {sys.argv[1]}")
    sys.exit(1)
slvt = sum(1 for cell in counted if cell.endswith("_SL"))
share = 100.0 * slvt / len(counted)
verdict = "passed" if share <= LIMIT else "FAIL"
print(f"SLVT share: {verdict} {slvt} of {len(counted)} cells, {share:.1f}% against at most {LIMIT:.0f}%")
sys.exit(0 if share <= LIMIT else 1)
