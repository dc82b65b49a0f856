{
  "top": "pictor8",
  "files": [
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/scan_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/adc_dual10.sv",
    "rtl/acs_array.sv",
    "rtl/adc_capture.sv",
    "rtl/gsm_decoder_multiplier.sv",
    "rtl/branch_metric.sv",
    "rtl/burst_capture.sv",
    "rtl/channel_filter_rail.sv",
    "rtl/channel_filter.sv",
    "rtl/clock_reset.sv",
    "rtl/comma_free_table.sv",
    "rtl/threshold_test.sv",
    "rtl/comma_free_decoder.sv",
    "rtl/metal_revision.sv",
    "rtl/config_regs.sv",
    "rtl/cordic.sv",
    "rtl/cpich_correlator.sv",
    "rtl/cpich_bank.sv",
    "rtl/dc_removal.sv",
    "rtl/fcch_detector.sv",
    "rtl/frame_timer.sv",
    "rtl/gsm_resampler.sv",
    "rtl/front_end.sv",
    "rtl/round_saturate.sv",
    "rtl/golay_correlator.sv",
    "rtl/gsm_acquisition.sv",
    "rtl/sch_correlator.sv",
    "rtl/sch_decoder.sv",
    "rtl/traceback.sv",
    "rtl/gsm_decoder.sv",
    "rtl/hadamard_stage.sv",
    "rtl/host_fifo.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/packet_parser.sv",
    "rtl/peak_search.sv",
    "rtl/report_queue.sv",
    "rtl/search_sequencer.sv",
    "rtl/serial_square.sv",
    "rtl/slot_energy.sv",
    "rtl/ssch_correlator.sv",
    "rtl/umts_searcher.sv",
    "rtl/pictor_core.sv",
    "rtl/pictor8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "hi_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pictor_tb",
    "files": [
      "tb/adc_source_pkg.sv",
      "tb/pictor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 110,
    "plusargs": [
      "+test=workload",
      "+test=gsm_soft_reset",
      "+test=host_link",
      "+test=host_link +seed=2",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=umts_exclusion",
      "+test=gsm_lowest_level",
      "+test=soft_reset_irq",
      "+test=umts_frame_boundary",
      "+test=host_pressure",
      "+test=search_inputs"
    ],
    "defines": [
      "NUM_CORRELATORS=8",
      "CHIP=pictor8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/front_end.py",
    "model/gsm_decoder.py",
    "model/umts_searcher.py",
    "model/cpich_bank.py",
    "model/host_link.py"
  ],
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "adc_dual10"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_umts_search_frames",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
