{
  "top": "ucidmx",
  "files": [
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_tap.sv",
    "rtl/cdc_handshake.sv",
    "rtl/cand_select.sv",
    "rtl/compactor.sv",
    "rtl/chunk_classifier.sv",
    "rtl/symbol_placement.sv",
    "rtl/descriptor_queue.sv",
    "rtl/lane_compress.sv",
    "rtl/resource_walker.sv",
    "rtl/ingress.sv",
    "rtl/map_builder.sv",
    "rtl/p1_bank.sv",
    "rtl/p1_copy.sv",
    "rtl/p1_lane.sv",
    "rtl/p1_deinterleave.sv",
    "rtl/p1_route.sv",
    "rtl/p1_recover.sv",
    "rtl/p1_report.sv",
    "rtl/polar_crc.sv",
    "rtl/polar_pe.sv",
    "rtl/polar_sorter.sv",
    "rtl/polar_verdict.sv",
    "rtl/polar_dec.sv",
    "rtl/ring_node.sv",
    "rtl/slot_buffer.sv",
    "rtl/ucidmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ucidmx_tb",
    "files": [
      "tb/ucidmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sizes +seed=2",
      "+test=ulsch_lead +seed=3",
      "+test=short +seed=4",
      "+test=backpressure +seed=5",
      "+test=crc_fail +seed=6",
      "+test=full_truncate +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_cfg +seed=9",
      "+test=reset_both +seed=10",
      "+test=ring +seed=11",
      "+test=release +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ucidmx.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_llrs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
