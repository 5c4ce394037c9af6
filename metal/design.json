{
  "top": "pembina_csb",
  "files": [
    "build/release_2_3/src/rtl/csb_pkg.sv",
    "build/release_2_3/src/rtl/csb_clock_gate.sv",
    "build/release_2_3/src/rtl/csb_sram_data.sv",
    "build/release_2_3/src/rtl/csb_sram_index.sv",
    "build/release_2_3/src/rtl/csb_clock_reset.sv",
    "build/release_2_3/src/rtl/csb_regs.sv",
    "build/release_2_3/src/rtl/csb_status.sv",
    "build/release_2_3/src/rtl/csb_ingest.sv",
    "build/release_2_3/src/rtl/csb_compress.sv",
    "build/release_2_3/src/rtl/csb_pack.sv",
    "build/release_2_3/src/rtl/csb_write_stage.sv",
    "build/release_2_3/src/rtl/csb_bank_group.sv",
    "build/release_2_3/src/rtl/csb_index.sv",
    "build/release_2_3/src/rtl/csb_gather_seq.sv",
    "build/release_2_3/src/rtl/csb_align.sv",
    "build/release_2_3/src/rtl/csb_unpack.sv",
    "build/release_2_3/src/rtl/csb_out.sv",
    "build/release_2_3/src/rtl/pembina_csb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csb_tb",
    "files": [
      "build/release_2_3/src/tb/csb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=errors +period_ns=0.833",
      "+test=config +period_ns=0.833",
      "+test=core_reset +period_ns=0.833",
      "+test=reg_reset +period_ns=0.833",
      "+test=frontier +period_ns=0.833",
      "+test=overwrite +period_ns=0.833",
      "+test=powerup +period_ns=0.833",
      "+test=resync +period_ns=0.833",
      "+test=ordering +period_ns=0.833"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csb_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_1200mhz.sdc",
      "constraints/pembina_csb_func.sdc"
    ]
  },
  "goal": {
    "figure": "replay_cycles_at_12_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
