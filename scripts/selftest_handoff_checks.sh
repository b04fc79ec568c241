#!/bin/bash
# selftest_handoff_checks.sh DATABASE FOLDER WORK
set -uo pipefail

database=$1
folder=$2
work=$3
openroad="openroad -threads ${NUM_CORES:-2} -no_init -exit"
mkdir -p "$work"
missed=()

# A check passes the self-test only when it fails on its bad input with the
# message of the injected fault.
expect_failure() {
  local check=$1 message=$2
  shift 2
  if "$@" > "$work/$check.log" 2>&1; then
    echo "$check: MISSED, passed its bad input (see $work/$check.log)"
    missed+=("$check")
  elif ! grep -q -- "$message" "$work/$check.log"; then
    tail -n 5 "$work/$check.log"
    echo "$check: MISSED, failed without '$message' (see $work/$check.log)"
    missed+=("$check")
  else
    echo "$check: failed on its bad input: $(grep -m 1 -- "$message" "$work/$check.log")"
  fi
}

not_built() {
  echo "$1: MISSED, the bad input could not be made: $2"
  missed+=("$1")
}

# bad copies of the views
# Large views are linked, not copied, and only the edited view is a new file.
bad=$work/views
rm -rf "$bad"
mkdir -p "$bad/work"
for file in "$folder"/ucidmx*; do
  ln -s "$file" "$bad/$(basename "$file")"
done
ln -s "$folder/work/model.sdc" "$bad/work/model.sdc"

# files
# The shift-mode SDC is left out.
rm -f "$bad/ucidmx_shift.sdc"
expect_failure check-handoff-files "ucidmx_shift.sdc is missing" scripts/check_handoff_files.sh "$bad"
ln -s "$folder/ucidmx_shift.sdc" "$bad/ucidmx_shift.sdc"

# abstract
# One copy has the first pin moved up by one track pitch of M4 (0.072 um),
# the other the obstruction of M5 widened over the whole bounding box.
pin=$(awk '/^  PIN / && $2 != "VDD" && $2 != "VSS" { print $2; exit }' "$folder/ucidmx.lef")
if [ -n "$pin" ] && awk -v pin="$pin" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" { $3 += 0.072; $5 += 0.072; $0 = "        " $0; inside = 0; done = 1 }
    { print }
    END { exit !done }' "$folder/ucidmx.lef" > "$work/pin_moved.lef"; then
  expect_failure check-handoff-lef-pin "pin $pin differs" \
    env CHECKED_DB="$database" CHECKED_LEF="$work/pin_moved.lef" $openroad scripts/check_handoff_lef.tcl
else
  not_built check-handoff-lef-pin "no signal pin in $folder/ucidmx.lef"
fi

size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$folder/ucidmx.lef")
if [ -n "$size" ] && awk -v size="$size" '
    $1 == "OBS" { obstruction = 1 }
    obstruction && $1 == "LAYER" { layer = $2 }
    obstruction && layer == "M5" && $1 == "RECT" && !done { split(size, box, " "); print "     RECT  0 0 " box[1] " " box[2] " ;"; done = 1; next }
    { print }
    END { exit !done }' "$folder/ucidmx.lef" > "$work/notch_covered.lef"; then
  expect_failure check-handoff-lef-notch "obstruction on M5 .* reaches into the notch" \
    env CHECKED_DB="$database" CHECKED_LEF="$work/notch_covered.lef" $openroad scripts/check_handoff_lef.tcl
else
  not_built check-handoff-lef-notch "no M5 obstruction in $folder/ucidmx.lef"
fi

# timing model
# The hold arc of in_llr_valid is taken out of the slow model.
rm -f "$bad/ucidmx_SS.lib"
if python3 - "$folder/ucidmx_SS.lib" "$bad/ucidmx_SS.lib" <<'EDIT'; then
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("in_llr_valid")')
end = text.index("pin(", start + 1)
block = re.sub(r'timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;.*?\n      \}\n', "", text[start:end], count=1, flags=re.S)
if block == text[start:end]:
    sys.exit(1)
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
EDIT
  expect_failure check-handoff-arcs "FAIL in_llr_valid min: no arc in the model" scripts/check_handoff_arcs.sh SS "$database" "$bad"
else
  not_built check-handoff-arcs "no hold arc of in_llr_valid in $folder/ucidmx_SS.lib"
fi

# The setup values of in_llr_valid are raised by 200 ps. The good models read
# optimistic on that figure, so only a check that measures the value itself
# names it pessimistic.
rm -f "$bad/ucidmx_SS.lib"
if python3 - "$folder/ucidmx_SS.lib" "$bad/ucidmx_SS.lib" <<'EDIT'; then
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("in_llr_valid")')
end = text.index("pin(", start + 1)
setup = r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")(\S+?)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")(\S+?)"'
raise_by = lambda match: '%s%.5f%s%.5f"' % (match.group(1), float(match.group(2)) + 200, match.group(3), float(match.group(4)) + 200)
block, count = re.subn(setup, raise_by, text[start:end], count=1)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text[:start] + block + text[end:])
EDIT
  expect_failure check-handoff-arcs-value "^in_llr_valid  *max .*FAIL pessimistic" scripts/check_handoff_arcs.sh SS "$database" "$bad"
else
  not_built check-handoff-arcs-value "no setup arc of in_llr_valid in $folder/ucidmx_SS.lib"
fi

if [ ${#missed[@]} -gt 0 ]; then
  echo "hand-off check self-test: ${#missed[@]} missed: ${missed[*]}"
  exit 1
fi
echo "hand-off check self-test: every check failed on its bad input"
