{
  "top": "pipestone",
  "files": [
    "rtl/pipestone_pkg.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/corr_column.sv",
    "rtl/corr_score.sv",
    "rtl/correlator.sv",
    "rtl/fit_accumulator.sv",
    "rtl/frame_channel.sv",
    "rtl/frame_store.sv",
    "rtl/front_end.sv",
    "rtl/gray_fifo.sv",
    "rtl/match_store.sv",
    "rtl/peak_fit.sv",
    "rtl/pipestone_core.sv",
    "rtl/pix_capture.sv",
    "rtl/register_file.sv",
    "rtl/report_port.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sequencer.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/template_buffer.sv",
    "rtl/warp_accumulator.sv",
    "rtl/warp_divider.sv",
    "rtl/warp_engine.sv",
    "rtl/pipestone.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "pix_clk",
      "period_ns": 23.148,
      "target_ns": 23.148
    },
    {
      "port": "rpt_clk",
      "period_ns": 23.148,
      "target_ns": 23.148
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pipestone_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/pipestone_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bistfault",
      "+test=bistreset +seed=9",
      "+test=edges",
      "+test=binning",
      "+test=spi +seed=5",
      "+test=resets +seed=6",
      "+test=softreset +seed=7",
      "+test=stall +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pipestone_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "template_cycles_x_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
