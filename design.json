{
  "top": "sfa",
  "files": [
    "rtl/sfa_pkg.sv",
    "rtl/sfa.sv",
    "rtl/sfa_alloc_detect.sv",
    "rtl/sfa_apb.sv",
    "rtl/sfa_capture.sv",
    "rtl/sfa_cdc_handshake.sv",
    "rtl/sfa_chest.sv",
    "rtl/sfa_chest_cordic.sv",
    "rtl/sfa_chest_correlate.sv",
    "rtl/sfa_chest_divider.sv",
    "rtl/sfa_chest_pack.sv",
    "rtl/sfa_chest_scale.sv",
    "rtl/sfa_chest_smooth.sv",
    "rtl/sfa_classify.sv",
    "rtl/sfa_classify_accumulator.sv",
    "rtl/sfa_clock_gate.sv",
    "rtl/sfa_control.sv",
    "rtl/sfa_idft.sv",
    "rtl/sfa_idft_address.sv",
    "rtl/sfa_idft_dispatch.sv",
    "rtl/sfa_idft_drain.sv",
    "rtl/sfa_idft_lane.sv",
    "rtl/sfa_idft_load.sv",
    "rtl/sfa_idft_perm.sv",
    "rtl/sfa_idft_size.sv",
    "rtl/sfa_idft_twiddle.sv",
    "rtl/sfa_metric.sv",
    "rtl/sfa_report.sv",
    "rtl/sfa_reset_sync.sv",
    "rtl/sfa_rf_128x64.sv",
    "rtl/sfa_seqgen.sv",
    "rtl/sfa_sram_256x128.sv",
    "rtl/sfa_sram_256x256.sv",
    "rtl/sfa_sram_256x32.sv",
    "rtl/sfa_subframe_buffer.sv",
    "rtl/sfa_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfa_tb",
    "files": [
      "tb/sfa_tb_log.sv",
      "tb/sfa_tb_scoreboard.sv",
      "tb/sfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes +subframes=9,12",
      "+test=adjacent +subframes=0,3:9",
      "+test=freq_offset",
      "+test=hopping",
      "+test=classify",
      "+test=backpressure",
      "+test=markers",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfa_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
