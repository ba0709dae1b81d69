{
  "top": "twine_lis",
  "files": [
    "rtl/twine_reset_sync.v",
    "rtl/twine_sync.v",
    "rtl/twine_clock_gate.v",
    "rtl/twine_metal_revision.v",
    "rtl/twine_sram_map.v",
    "rtl/twine_sram_word.v",
    "rtl/twine_fs_stage.v",
    "rtl/twine_regport.v",
    "rtl/twine_regfile.v",
    "rtl/twine_frontend.v",
    "rtl/twine_frame_ctrl.v",
    "rtl/twine_extractor.v",
    "rtl/twine_tile_store.v",
    "rtl/twine_template_store.v",
    "rtl/twine_corr_lane.v",
    "rtl/twine_correlator.v",
    "rtl/twine_divider.v",
    "rtl/twine_histogram.v",
    "rtl/twine_selector.v",
    "rtl/twine_photon_stage.v",
    "rtl/twine_acc_bank.v",
    "rtl/twine_stack_fifo.v",
    "rtl/twine_readout.v",
    "rtl/twine_lis.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fs_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twine_lis_tb",
    "files": [
      "tb/twine_model.sv",
      "tb/twine_frames.sv",
      "tb/twine_lis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=resets",
      "+test=origin",
      "+test=reject",
      "+test=framing",
      "+test=dense",
      "+test=readout",
      "+test=reject +reg_period_ns=25",
      "+test=hold_and_reset +period_ns=11.765"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/twine_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twine_lis_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
