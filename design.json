{
  "top": "tfm",
  "files": [
    "rtl/tfm_lane.sv",
    "rtl/tfm_lane_booth.sv",
    "rtl/tfm_lane_booth_digits.sv",
    "rtl/tfm_lane_compressor.sv",
    "rtl/tfm_lane_contexts.sv",
    "rtl/tfm_lane_fifo.sv",
    "rtl/tfm_lane_finish.sv",
    "rtl/tfm_lane_isqrt.sv",
    "rtl/tfm_lane_probe.sv",
    "rtl/tfm_lane_queue.sv",
    "rtl/tfm_clock_gate.sv",
    "rtl/tfm_column_stage.sv",
    "rtl/tfm_distributor.sv",
    "rtl/tfm_frame_control.sv",
    "rtl/tfm_profile_loader.sv",
    "rtl/tfm_profile_ram.sv",
    "rtl/tfm_register_file.sv",
    "rtl/tfm_reset_sync.sv",
    "rtl/tfm_result_buffer.sv",
    "rtl/tfm_tile_ram.sv",
    "rtl/tfm_tile_streamer.sv",
    "rtl/tfm_tile_writer.sv",
    "rtl/tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfm_tb",
    "files": [
      "tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=profile +seed=3",
      "+test=registers +seed=4",
      "+test=grids",
      "+test=ends",
      "+test=phase",
      "+test=settings",
      "+test=stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "tfm_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/tfm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
