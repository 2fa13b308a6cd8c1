{
  "top": "dsc_encoder",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_balance_fifo.sv",
    "rtl/dsc_clock_forward.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_clock_mux.sv",
    "rtl/dsc_colour.sv",
    "rtl/dsc_encoder.sv",
    "rtl/dsc_entropy_coder.sv",
    "rtl/dsc_front.sv",
    "rtl/dsc_history.sv",
    "rtl/dsc_ich.sv",
    "rtl/dsc_ich_level.sv",
    "rtl/dsc_input.sv",
    "rtl/dsc_lane_tx.sv",
    "rtl/dsc_line_store.sv",
    "rtl/dsc_loop_core.sv",
    "rtl/dsc_mode_decide.sv",
    "rtl/dsc_mpp.sv",
    "rtl/dsc_mux_order.sv",
    "rtl/dsc_neighbours.sv",
    "rtl/dsc_param_regs.sv",
    "rtl/dsc_predict.sv",
    "rtl/dsc_quantize.sv",
    "rtl/dsc_rate_buffer.sv",
    "rtl/dsc_rate_control.sv",
    "rtl/dsc_recon_step.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_ring_node.sv",
    "rtl/dsc_size.sv",
    "rtl/dsc_sram_1r1w.sv",
    "rtl/dsc_sram_sp.sv",
    "rtl/dsc_substream_mux.sv",
    "rtl/dsc_substream_packer.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_word_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_encoder_tb",
    "files": [
      "tb/tb_pixel_driver.sv",
      "tb/tb_lane_receiver.sv",
      "tb/tb_ring_master.sv",
      "tb/dsc_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=coding",
      "+test=mpp +lane_period_ns=12",
      "+test=core_reset",
      "+test=lane_reset_resume,lane_reset",
      "+test=ring",
      "+test=commit",
      "+test=resets",
      "+test=reset_lengths +verilator+rand+reset+2",
      "+test=reset_lanes",
      "+test=reset_commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dsc_encoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mpix",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
