#!/bin/bash
# check_handoff_arcs.sh CORNER DATABASE FOLDER
set -uo pipefail

corner=$1
database=$2
folder=$3
work=$folder/work/arcs_$corner
mkdir -p "$work"

for file in "$database" "$folder/ucidmx_$corner.lib" "$folder/ucidmx_$corner.spef" "$folder/ucidmx.v" "$folder/work/model.sdc"; do
  if [ ! -s "$file" ]; then
    echo "hand-off timing model $corner: FAIL, $file is missing or empty"
    exit 1
  fi
done

# wrapper
# The model is linked under a top whose ports are the block's own, taken from
# the module header of the netlist.
if ! awk '
    /^module ucidmx / { inside = 1; sub(/^module ucidmx /, "module handoff_top ") }
    !inside { next }
    NF == 0 && names != "" { exit }
    { print }
    $1 == "input" || $1 == "output" || $1 == "inout" {
      name = $NF
      sub(/;$/, "", name)
      names = names (names == "" ? "" : ",\n    ") "." name "(" name ")"
    }
    END {
      if (names == "") exit 1
      print " ucidmx block (" names ");"
      print "endmodule"
    }' "$folder/ucidmx.v" > "$work/wrapper.v"; then
  echo "hand-off timing model $corner: FAIL, no module header of ucidmx in $folder/ucidmx.v"
  exit 1
fi

export CHECKED_CORNER=$corner
export CHECKED_SDC=$folder/work/model.sdc
export CHECKED_FIGURES=$work/block.tsv
export CHECKED_TOLERANCE=2.0

rm -f "$CHECKED_FIGURES"
if ! CHECKED_SIDE=block CHECKED_DB=$database CHECKED_SPEF=$folder/ucidmx_$corner.spef \
    openroad -threads "${NUM_CORES:-4}" -no_init -exit scripts/check_handoff_arcs.tcl > "$work/block.log" 2>&1 \
    || [ ! -s "$CHECKED_FIGURES" ]; then
  grep -v STA-1212 "$work/block.log" | tail -n 5
  echo "hand-off timing model $corner: FAIL, the block's timing could not be read (see $work/block.log)"
  exit 1
fi

CHECKED_SIDE=model CHECKED_LIB=$folder/ucidmx_$corner.lib CHECKED_WRAPPER=$work/wrapper.v \
  sta -no_init -exit scripts/check_handoff_arcs.tcl 2>&1 | tee "$work/model.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && ! grep -q "^hand-off timing model $corner: FAIL" "$work/model.log"; then
  echo "hand-off timing model $corner: FAIL, the model could not be timed (see $work/model.log)"
fi
exit "$status"
