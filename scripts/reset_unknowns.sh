#!/bin/bash
# reset_unknowns.sh WORK
set -euo pipefail

work=$1
mkdir -p "$work"
library=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The RTL is elaborated by the same front end as synthesis and written out
# as plain Verilog, because Icarus does not read every construct of it.
# Registers and memories keep no initial value, so both start unknown.
kit="read_liberty -lib $library/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"
kit="$kit; read_liberty -lib $library/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz"
kit="$kit; read_liberty -lib $library/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
for macro in fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram7_128x64; do
  kit="$kit; read_liberty -lib $library/$macro.lib"
done
if ! yosys -q -l "$work/elaborate.log" -p "$kit; read_slang $files --top ucidmx; hierarchy -top ucidmx; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/ucidmx_rtl.v"; then
  echo "reset unknowns: FAIL the RTL does not elaborate, see $work/elaborate.log"
  exit 1
fi

# kit cells that the wrappers instantiate
if ! yosys -q -p "read_liberty -ignore_miss_func $library/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz; read_liberty -ignore_miss_func $library/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz; read_liberty -ignore_miss_func $library/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; write_verilog -noattr $work/cells.v"; then
  echo "reset unknowns: FAIL no cell models"
  exit 1
fi
cat > "$work/clock_gate.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

if ! iverilog -g2012 -o "$work/bench.vvp" -s reset_unknowns_bench scripts/reset_unknowns_bench.v "$work/ucidmx_rtl.v" \
    "$work/cells.v" "$work/clock_gate.v" scripts/memory_models.v > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  echo "reset unknowns: FAIL the bench does not compile"
  exit 1
fi
timeout 1200 vvp -n "$work/bench.vvp" | tee "$work/run.log" | tail -n 15
if ! grep -q "^RESET UNKNOWNS PASS" "$work/run.log"; then
  echo "reset unknowns: FAIL"
  exit 1
fi
echo "reset unknowns: passed"
