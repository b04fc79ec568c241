#!/bin/bash
# check_handoff_files.sh FOLDER
set -uo pipefail

folder=$1
failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# Each view must exist and name the design where its format puts the name.
expect() {
  local file=$folder/$1 pattern=$2
  if [ ! -s "$file" ]; then
    fail "$1 is missing or empty"
  elif ! grep -a -q -E -- "$pattern" "$file"; then
    fail "$1 does not hold '$pattern'"
  else
    echo "$1: $(du -h "$file" | cut -f1)"
  fi
}

expect ucidmx.lef "^MACRO ucidmx$"
expect ucidmx.v "^module ucidmx ?\("
for corner in SS TT FF; do
  expect "ucidmx_$corner.lib" "^library \(ucidmx_$corner\)"
  expect "ucidmx_$corner.spef" '^\*DESIGN "ucidmx"'
done
expect ucidmx_func.sdc "create_clock -name clk "
expect ucidmx_func.sdc "create_clock -name cfg_clk "
expect ucidmx_shift.sdc "create_clock -name scan_clk "

# GDS
# The top cell must be the design.
if [ -s "$folder/ucidmx.gds" ]; then
  if top=$("$PYTHON_EXE" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))' "$folder/ucidmx.gds" 2>&1); then
    if [ "$top" = ucidmx ]; then
      echo "ucidmx.gds: $(du -h "$folder/ucidmx.gds" | cut -f1), top cell ucidmx"
    else
      fail "ucidmx.gds has the top cells '$top', not ucidmx"
    fi
  else
    fail "ucidmx.gds cannot be read: $top"
  fi
else
  fail "ucidmx.gds is missing or empty"
fi

if [ "$failures" -gt 0 ]; then
  echo "hand-off files: FAIL, $failures missing or wrong"
  exit 1
fi
echo "hand-off files: pass"
