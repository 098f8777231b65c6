{
  "top": "bismite_tdr",
  "files": [
    "rtl/tdr_pkg.sv",
    "rtl/tdr_reset_sync.sv",
    "rtl/tdr_clock_gate.sv",
    "rtl/tdr_sram_2p_128x64.sv",
    "rtl/tdr_desc_intake.sv",
    "rtl/tdr_ingress.sv",
    "rtl/tdr_slot_tracker.sv",
    "rtl/tdr_staging.sv",
    "rtl/tdr_decode_lane.sv",
    "rtl/tdr_output.sv",
    "rtl/tdr_axi_regs.sv",
    "rtl/bismite_tdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "axi_clk", "period_ns": 1.874, "target_ns": 1.874}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bismite_tdr_tb",
    "files": ["tb/tdr_reference_pkg.sv", "tb/bismite_tdr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/etc2_vectors.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_pattern",
      "+test=stalls",
      "+test=errors,late_block",
      "+test=bad_blocks",
      "+test=core_reset,scan_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdr_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "quad_interval_margin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
