#!/bin/bash
# selftest_own_checks.sh NETLIST STITCHED_DB TREE_DB REPORT WORK
set -uo pipefail

netlist=$1
stitched_db=$2
tree_db=$3
report=$4
work=$5
root=$PWD
openroad="openroad -threads ${NUM_CORES:-2} -no_init -exit"
mkdir -p "$work"
missed=()

# A check passes the self-test only when it fails on its bad input with the
# message of the injected fault, so a crash or a missing tool is not taken for
# a detection.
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

# scan shift
# The first scan flop of the netlist gets its SI tied low in one copy and its
# SE in another. With SE low every chain still traces, so only the simulation
# can find that fault.
edit_first_flop() {
  local pin=$1 output=$2
  awk -v pin="$pin" '
    !done && /^ *SDFH/ { inside = 1 }
    inside && index($0, "." pin "(") { sub("\\." pin "\\([^)]*\\)", "." pin "(1'\''b0)"); inside = 0; done = 1 }
    { print }
    END { exit !done }' "$netlist" > "$output"
}

if edit_first_flop SI "$work/scan_cut.v"; then
  expect_failure scan-shift-cut "scan shift: FAIL chain" \
    python3 scripts/scan_shift.py "$work/scan_cut.v" --work "$work/scan_cut" --jobs "${NUM_CORES:-2}"
else
  not_built scan-shift-cut "no SI pin in $netlist"
fi

if edit_first_flop SE "$work/scan_enable.v"; then
  expect_failure scan-shift-enable "SCAN SHIFT FAIL" \
    python3 scripts/scan_shift.py "$work/scan_enable.v" --work "$work/scan_enable" --jobs "${NUM_CORES:-2}"
else
  not_built scan-shift-enable "no SE pin in $netlist"
fi

# SLVT share
# LVT cells become SLVT in netlist order until 36% of the cells are SLVT.
if awk '
    FNR == NR { if ($1 ~ /_ASAP7_75t_(L|SL|R)$/ && $1 !~ /^(FILLER|TAPCELL|DECAP)/) { total++; slvt += $1 ~ /_SL$/ } next }
    $1 ~ /_ASAP7_75t_L$/ && $1 !~ /^(FILLER|TAPCELL|DECAP)/ && slvt < 0.36 * total { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL "); slvt++ }
    { print }
    END { exit !(total > 0) }' "$netlist" "$netlist" > "$work/slvt.v"; then
  expect_failure slvt-share "SLVT share: FAIL" python3 scripts/slvt_share.py "$work/slvt.v"
else
  not_built slvt-share "no kit cell in $netlist"
fi

# reset unknowns
# The report queue's fill register loses its reset in a copy of the RTL, so
# rpt_valid stays unknown after reset.
rtl_copy=$work/reset_rtl
rm -rf "$rtl_copy"
mkdir -p "$rtl_copy/scripts"
cp -r design.json rtl "$rtl_copy/"
cp scripts/reset_unknowns_bench.v scripts/memory_models.v "$rtl_copy/scripts/"
if [ "$(grep -c "filled <= '0;" "$rtl_copy/rtl/p1_report.sv")" = 1 ]; then
  sed -i "s/filled <= '0;/filled <= filled;/" "$rtl_copy/rtl/p1_report.sv"
  expect_failure reset-unknowns "RESET UNKNOWNS FAIL" \
    sh -c "cd '$rtl_copy' && '$root/scripts/reset_unknowns.sh' '$work/reset_unknowns'"
else
  not_built reset-unknowns "the reset of filled in rtl/p1_report.sv is not found once"
fi

# part-2 latency
if python3 - "$report" "$work" <<'EDIT'; then
import json
import sys
report = json.load(open(sys.argv[1]))
report["figures"]["bench_max_p2_latency_max"] = 9
json.dump(report, open(f"{sys.argv[2]}/p2_over.json", "w"))
del report["figures"]["bench_max_p2_latency_max"]
json.dump(report, open(f"{sys.argv[2]}/p2_missing.json", "w"))
EDIT
  expect_failure p2-latency-over "part-2 latency: FAIL verdict" python3 scripts/p2_latency.py "$work/p2_over.json"
  expect_failure p2-latency-missing "part-2 latency: FAIL bench_max_p2_latency_max is not in" \
    python3 scripts/p2_latency.py "$work/p2_missing.json"
else
  not_built p2-latency "$report has no figures"
fi

# floorplan
# One scan flop is moved to the middle of the notch.
cat > "$work/notch.tcl" <<'EDIT'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[odb::dbStringProperty_find $block outline] getValue]
dict with outline {}
set flop ""
foreach inst [$block getInsts] {
  if {$flop eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
$flop setLocation [expr {round((($notch_x + $width) / 2 + 2 * $margin) * $dbu)}] \
  [expr {round((($notch_y + $height) / 2 + 2 * $margin) * $dbu)}]
puts "moved [$flop getName]"
write_db $::env(BAD_DB)
EDIT
if GOOD_DB=$stitched_db BAD_DB=$work/notch.odb $openroad "$work/notch.tcl" > "$work/notch_edit.log" 2>&1; then
  expect_failure check-floorplan "lie in the notch" env CHECKED_DB="$work/notch.odb" $openroad scripts/check_floorplan.tcl
else
  not_built check-floorplan "see $work/notch_edit.log"
fi

# One scan flop is moved into the middle of the west bank channel.
cat > "$work/channel.tcl" <<'EDIT'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lindex [[odb::dbStringProperty_find $block channel_keepouts] getValue] 0] x1 y1 x2 y2
set flop ""
foreach inst [$block getInsts] {
  if {$flop eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
$flop setLocation [expr {round(($x1 + $x2) / 2 * $dbu)}] [expr {round(($y1 + $y2) / 2 * $dbu)}]
puts "moved [$flop getName]"
write_db $::env(BAD_DB)
EDIT
if GOOD_DB=$stitched_db BAD_DB=$work/channel.odb $openroad "$work/channel.tcl" > "$work/channel_edit.log" 2>&1; then
  expect_failure check-floorplan-channel "lie in a bank channel" env CHECKED_DB="$work/channel.odb" $openroad scripts/check_floorplan.tcl
else
  not_built check-floorplan-channel "see $work/channel_edit.log"
fi

# Bank 3 is flipped, so that its pins face the notch.
cat > "$work/flip.tcl" <<'EDIT'
read_db $::env(GOOD_DB)
set inst [[ord::get_db_block] findInst {u_slot_buffer.g_bank\[3\].u_bank.u_macro}]
set before [[$inst getBBox] xMin]
$inst setPlacementStatus PLACED
$inst setOrient MY
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $before - [[$inst getBBox] xMin]}] $y
$inst setPlacementStatus FIRM
puts "flipped [$inst getName]"
write_db $::env(BAD_DB)
EDIT
if GOOD_DB=$stitched_db BAD_DB=$work/flip.odb $openroad "$work/flip.tcl" > "$work/flip_edit.log" 2>&1; then
  expect_failure check-floorplan-pins-facing "pins do not face" env CHECKED_DB="$work/flip.odb" $openroad scripts/check_floorplan.tcl
else
  not_built check-floorplan-pins-facing "see $work/flip_edit.log"
fi

# The rows of the north arm are cut 5 um short of the notch, as a misdrawn
# outline would leave them, while the outline record still agrees.
cat > "$work/short_arm.tcl" <<'EDIT'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [[odb::dbStringProperty_find $block outline] getValue]
dict with outline {}
set cut [expr {round(($notch_x + $margin - 5.0) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round(($notch_y + $margin) * $dbu) && [$box xMax] > $cut} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows"
write_db $::env(BAD_DB)
EDIT
if GOOD_DB=$stitched_db BAD_DB=$work/short_arm.odb $openroad "$work/short_arm.tcl" > "$work/short_arm_edit.log" 2>&1; then
  expect_failure check-floorplan-outline "the drawn outline is not the chip's" \
    env CHECKED_DB="$work/short_arm.odb" $openroad scripts/check_floorplan.tcl
else
  not_built check-floorplan-outline "see $work/short_arm_edit.log"
fi

# pin compare
# A copy of the stitched database, taken as revision B, gets one north pin
# moved by 1 um, one south pin on its edge's other layer, the two southmost
# east pins swapped and one west pin removed. A truncated copy must fail as
# unreadable.
cat > "$work/pins.tcl" <<'EDIT'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc shape_of {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc reshape {name shape} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign $shape layer x1 y1 x2 y2
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}

lassign [shape_of ring_in_valid] layer x1 y1 x2 y2
set step [$block getDbUnitsPerMicron]
reshape ring_in_valid [list $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2]

lassign [shape_of p2_valid] layer x1 y1 x2 y2
reshape p2_valid [list [expr {$layer eq "M5" ? "M7" : "M5"}] $x1 $y1 $x2 $y2]

set east {}
foreach bterm [$block getBTerms] {
  if {[string match rpt_* [$bterm getName]]} {
    lappend east [list [$bterm getName] [lindex [shape_of [$bterm getName]] 2]]
  }
}
lassign [lmap entry [lsort -integer -index 1 $east] {lindex $entry 0}] first second
set first_shape [shape_of $first]
reshape $first [shape_of $second]
reshape $second $first_shape

odb::dbBTerm_destroy [$block findBTerm in_desc_valid]
puts "moved ring_in_valid, p2_valid to another layer, swapped $first and $second, removed in_desc_valid"
write_db $::env(BAD_DB)
EDIT
if GOOD_DB=$stitched_db BAD_DB=$work/pins.odb $openroad "$work/pins.tcl" > "$work/pins_edit.log" 2>&1; then
  pin_compare="python3 scripts/pin_compare.py $stitched_db $work/pins.odb $work/pin_compare.csv"
  expect_failure pin-compare-moved "pin compare: FAIL ring_in_valid moved" $pin_compare
  expect_failure pin-compare-layer "pin compare: FAIL p2_valid changed layer" $pin_compare
  expect_failure pin-compare-order "pin compare: FAIL rpt_.* is east pin 1 in revision A and 2 in revision B" $pin_compare
  expect_failure pin-compare-missing "pin compare: FAIL in_desc_valid is missing in revision B" $pin_compare
else
  not_built pin-compare "see $work/pins_edit.log"
fi
if head -c 1000000 "$stitched_db" > "$work/truncated.odb"; then
  expect_failure pin-compare-unreadable "pin compare: FAIL cannot read .*truncated.odb" \
    python3 scripts/pin_compare.py "$stitched_db" "$work/truncated.odb" "$work/pin_compare.csv"
else
  not_built pin-compare-unreadable "$stitched_db cannot be copied"
fi

# clock tree checks
# The leaf loop gets a multicycle path into the stage registers. The channel
# memory's clock pin is moved from its leaf to the clk port, which puts it
# well ahead of the registers. Only an early failure counts, because the
# channel memory can already fail late by a few ps on a good tree, and the
# size of the lead follows the tree's insertion delay (137 ps on cts-p5).
if [ -f "$tree_db" ]; then
  cp constraints/func.sdc "$work/multicycle.sdc"
  echo "set_multicycle_path -setup 2 -to [get_cells {u_polar_dec.stage_registers*}]" >> "$work/multicycle.sdc"
  expect_failure leaf-loop "captured .* after its launch" \
    env CHECKED_DB="$tree_db" CHECKED_SDC="$work/multicycle.sdc" $openroad scripts/leaf_loop.tcl

  cat > "$work/early_sram.tcl" <<'EDIT'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set memory $inst
  }
}
set pin [$memory findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
puts "moved [$memory getName]/clk"
write_db $::env(BAD_DB)
EDIT
  if GOOD_DB=$tree_db BAD_DB=$work/early_sram.odb $openroad "$work/early_sram.tcl" > "$work/early_sram_edit.log" 2>&1; then
    expect_failure clock-arrival "^FAIL .*channel_memory.*/clk at [0-9.]* ps, -[0-9.]* ps from" \
      env CHECKED_CORNER=SS CHECKED_DB="$work/early_sram.odb" $openroad scripts/clock_arrival.tcl
  else
    not_built clock-arrival "see $work/early_sram_edit.log"
  fi
else
  not_built leaf-loop "no database with a clock tree ($tree_db)"
  not_built clock-arrival "no database with a clock tree ($tree_db)"
fi

# congestion map
# A two-entry report in the router's format is drawn over the stitched
# database's outline, then drawn again with a field added to one line, cut
# inside its second entry and missing.
printf '%s\n' 'violation type: Horizontal congestion' \
  $'\tsrcs: net:_057978_ net:u_slot_buffer.g_bank\\[1\\].u_bank.read_data\\[118\\]' \
  $'\tcomment: capacity:7 usage:8 overflow:1' \
  $'\tbbox = (198.9300, 233.1300) - (199.5000, 233.7000) on Layer -' \
  'violation type: Vertical congestion' \
  $'\tsrcs:' \
  $'\tcomment: capacity:0 usage:2 overflow:2' \
  $'\tbbox = (258.7800, 112.2900) - (259.3500, 112.8600) on Layer -' > "$work/congestion.rpt"
congestion_map="python3 scripts/congestion_map.py"
if LAYOUT_DB=$stitched_db LAYOUT_FILE=$work/congestion_layout.txt $openroad scripts/congestion_layout.tcl \
    > "$work/congestion_layout.log" 2>&1 &&
  $congestion_map "$work/congestion.rpt" "$work/congestion_layout.txt" "$work/congestion.png" > "$work/congestion_good.log" 2>&1; then
  sed '3s/$/ layer:M4/' "$work/congestion.rpt" > "$work/congestion_field.rpt"
  head -n 6 "$work/congestion.rpt" > "$work/congestion_cut.rpt"
  expect_failure congestion-map-field "congestion map: FAIL .*congestion_field.rpt:3: unparsed line" \
    $congestion_map "$work/congestion_field.rpt" "$work/congestion_layout.txt" "$work/congestion_field.png"
  expect_failure congestion-map-cut "congestion map: FAIL .*congestion_cut.rpt:7: the entry of line 5 ends early" \
    $congestion_map "$work/congestion_cut.rpt" "$work/congestion_layout.txt" "$work/congestion_cut.png"
  expect_failure congestion-map-missing "congestion map: FAIL cannot read .*congestion_missing.rpt" \
    $congestion_map "$work/congestion_missing.rpt" "$work/congestion_layout.txt" "$work/congestion_missing.png"
else
  not_built congestion-map "the good report or the layout failed, see $work/congestion_layout.log and $work/congestion_good.log"
fi

if [ ${#missed[@]} -gt 0 ]; then
  echo "own-check self-test: ${#missed[@]} missed: ${missed[*]}"
  exit 1
fi
echo "own-check self-test: every check failed on its bad input"
