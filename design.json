{
  "top": "sdl_top",
  "files": [
    "rtl/sdl_sram_512x64.sv",
    "rtl/sdl_sram_512x32.sv",
    "rtl/sdl_sync.sv",
    "rtl/sdl_detector_config.sv",
    "rtl/sdl_pixel_input.sv",
    "rtl/sdl_raw_line_buffer.sv",
    "rtl/sdl_vertical_filter.sv",
    "rtl/sdl_horizontal_filter.sv",
    "rtl/sdl_filter_sum.sv",
    "rtl/sdl_filtered_line_buffer.sv",
    "rtl/sdl_nms.sv",
    "rtl/sdl_candidate_fifo.sv",
    "rtl/sdl_detector.sv",
    "rtl/sdl_reset_sync.sv",
    "rtl/sdl_clock_gate.sv",
    "rtl/sdl_stream_pipe.sv",
    "rtl/sdl_link_slice.sv",
    "rtl/sdl_link_arbiter.sv",
    "rtl/sdl_link_hash.sv",
    "rtl/sdl_link_hazard.sv",
    "rtl/sdl_link_banks.sv",
    "rtl/sdl_link_compare.sv",
    "rtl/sdl_link_select.sv",
    "rtl/sdl_link_dma.sv",
    "rtl/sdl_linker.sv",
    "rtl/sdl_apb_regs.sv",
    "rtl/sdl_tile_sequencer.sv",
    "rtl/sdl_reset_control.sv",
    "rtl/sdl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "sdl_top_tb",
    "files": [
      "tb/sdl_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=resets",
      "+test=apb",
      "+test=streams",
      "+test=clustered",
      "+test=detail"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sdl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "sdl_detector"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/sdl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
