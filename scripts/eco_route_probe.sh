#!/bin/bash
# Probe eco-gcd: runs the hold ECO (flow/eco_hold.tcl) on the routed database
# of the flow's example design gcd, to try the tool's side of the ECO on a
# design that routes in minutes. It is not a flow stage and not part of CI.
#   scripts/eco_route_probe.sh WORK
# WORK is a folder outside the repository. The example is routed there by
# the flow scripts with LVT and SLVT cells, which the project's corners
# read, then the ECO's repair step runs with a hold margin of 40 ps, so that
# it inserts buffers, and its route step follows. Each step's log and exit
# status are left in WORK.
set -u
work=$(realpath -m "$1")
repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work/constraints" "$work/build"
make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" WORK_HOME="$work/orfs" \
  NUM_CORES=2 ASAP7_USE_VT="LVT SLVT" route > "$work/orfs.log" 2>&1 || { echo "probe: the example did not route, see $work/orfs.log"; exit 1; }
cp "$work/orfs/results/asap7/gcd/base/5_2_route.odb" "$work/build/5_3_eco.odb"
cp "$work/orfs/results/asap7/gcd/base/5_route.sdc" "$work/constraints/flow.sdc"
cd "$work"
export FLOW_DIR=$repo/flow BUILD_DIR=$work/build PLATFORM_DIR=$FLOW_HOME/platforms/asap7 REVISION=a
export MACRO_NAMES="fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64"
ECO_STEP=repair ECO_HOLD_MARGIN=40 openroad -threads 2 -no_init -exit "$repo/flow/eco_hold.tcl" > repair.log 2>&1
echo "probe: repair step exit status $?, $(grep -h 'hold ECO:' repair.log | tr '\n' ' ')"
ECO_STEP=route openroad -threads 2 -no_init -exit "$repo/flow/eco_hold.tcl" > route.log 2>&1
echo "probe: route step exit status $?, $(grep -h 'router violations after\|signal wires removed' route.log | tr '\n' ' ')"
