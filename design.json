{
  "top": "pembina_csb",
  "files": [
    "rtl/csb_pkg.sv",
    "rtl/csb_clock_gate.sv",
    "rtl/csb_sram_data.sv",
    "rtl/csb_sram_index.sv",
    "rtl/csb_clock_reset.sv",
    "rtl/csb_regs.sv",
    "rtl/csb_status.sv",
    "rtl/csb_ingest.sv",
    "rtl/csb_compress.sv",
    "rtl/csb_pack.sv",
    "rtl/csb_write_stage.sv",
    "rtl/csb_bank_group.sv",
    "rtl/csb_index.sv",
    "rtl/csb_gather_seq.sv",
    "rtl/csb_align.sv",
    "rtl/csb_unpack.sv",
    "rtl/csb_out.sv",
    "rtl/pembina_csb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "csb_tb",
    "files": ["tb/csb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=config",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=frontier",
      "+test=overwrite",
      "+test=powerup",
      "+test=resync",
      "+test=ordering"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csb_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/grade_1125mhz.sdc", "constraints/pembina_csb_func.sdc"]},
  "goal": {"figure": "replay_cycles_at_12_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
