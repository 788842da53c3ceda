{
  "top": "wobble_detector",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/strip_ram.sv",
    "rtl/state_ram.sv",
    "rtl/band_select.sv",
    "rtl/bus_stage.sv",
    "rtl/pixel_tap.sv",
    "rtl/strip_fifo.sv",
    "rtl/strip_writer.sv",
    "rtl/strip_memory.sv",
    "rtl/lane_crossbar.sv",
    "rtl/burst_sequencer.sv",
    "rtl/peak_search.sv",
    "rtl/correlator_lane.sv",
    "rtl/divider.sv",
    "rtl/subpixel_fit.sv",
    "rtl/demodulator.sv",
    "rtl/config_regs.sv",
    "rtl/result_link.sv",
    "rtl/lens_port.sv",
    "rtl/wobble_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lens_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lens_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wobble_detector_tb",
    "files": [
      "model/wobble_model.sv",
      "tb/wobble_bench_pkg.sv",
      "tb/wobble_detector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +then=pixel_reset_phases +then_seed=19",
      "+test=resets +seed=3 +then=calibration_reset +then_seed=16",
      "+test=phase +seed=4 +then=lens_reset_window +then_seed=21",
      "+test=phase +seed=5 +then=lens_reset_marker +then_seed=20",
      "+test=overlap +seed=6 +then=core_reset_replay +then_seed=23",
      "+test=window +seed=7 +then=calibration_rate +then_seed=14",
      "+test=drops +seed=8 +then=calibration_full +then_seed=18",
      "+test=backpressure +seed=9 +then=drops_reset +then_seed=22",
      "+test=invalid +seed=10 +then=window_convention +then_seed=17",
      "+test=edges +seed=11 +then=lags +then_seed=13",
      "+test=held +seed=12 +then=window_restart +then_seed=15"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wobble_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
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
    "figure": "bench_pass_cycles",
    "claimed": 1408
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
