{
  "top": "dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_strength_pkg.sv",
    "rtl/dbf_chroma_lane.sv",
    "rtl/dbf_chroma_map.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_horizontal_delay.sv",
    "rtl/dbf_horizontal_input.sv",
    "rtl/dbf_horizontal_output.sv",
    "rtl/dbf_horizontal_pass.sv",
    "rtl/dbf_line_buffer.sv",
    "rtl/dbf_line_buffer_address.sv",
    "rtl/dbf_line_buffer_select.sv",
    "rtl/dbf_luma_lane.sv",
    "rtl/dbf_pix_in.sv",
    "rtl/dbf_pix_out.sv",
    "rtl/dbf_pix_out_copy.sv",
    "rtl/dbf_reset_stage.sv",
    "rtl/dbf_sequencer.sv",
    "rtl/dbf_sram_256x128.sv",
    "rtl/dbf_sram_256x256.sv",
    "rtl/dbf_strength.sv",
    "rtl/dbf_strength_input.sv",
    "rtl/dbf_strength_motion.sv",
    "rtl/dbf_strength_store.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_vertical_chain.sv",
    "rtl/dbf_vertical_delay.sv",
    "rtl/dbf_vertical_pass.sv",
    "rtl/dbf_vertical_store.sv",
    "rtl/dbf_vertical_window.sv",
    "rtl/dbf_xbar.sv",
    "rtl/dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=workload_444",
      "+test=throughput_422 +cases=workload_422",
      "+test=dense +cases=dense_444",
      "+test=backpressure +cases=narrow_422 +seed=3",
      "+test=reset_mid_traffic +cases=long_filters +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_minimum +cases=narrow_422 +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +cases=qp_offsets,narrow_422 +seed=6",
      "+test=sequence +cases=odd_size,dual_column,misorder,narrow_422,small_blocks,slices,two_wide_444,two_wide_422",
      "+test=parameters_first +cases=two_ctu_444,two_ctu_422,long_filters,workload_422,narrow_422",
      "+test=backpressure +cases=odd_size +seed=10",
      "+test=backpressure +cases=misorder +seed=12",
      "+test=latency +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dbf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.266 Versatile video coding, section 8.8.3"
    ]
  }
}
