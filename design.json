{
  "top": "pamba_fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc_sync2.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_clock_root.sv",
    "rtl/fbc_mode_control.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_sram_256x32.sv",
    "rtl/fbc_sram_512x32.sv",
    "rtl/fbc_fifo.sv",
    "rtl/fbc_ingress.sv",
    "rtl/fbc_distributor.sv",
    "rtl/fbc_hash.sv",
    "rtl/fbc_verify_slice.sv",
    "rtl/fbc_verify.sv",
    "rtl/fbc_lane_coder.sv",
    "rtl/fbc_lane_packer.sv",
    "rtl/fbc_lane.sv",
    "rtl/fbc_commit.sv",
    "rtl/fbc_staging.sv",
    "rtl/fbc_axi_writer.sv",
    "rtl/pamba_fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "vid_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pamba_fbc_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_source.sv",
      "tb/fbc_tb_memory.sv",
      "tb/pamba_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=noise",
      "+test=back_to_back",
      "+test=dict_off",
      "+test=malformed",
      "+test=reset",
      "+test=switch",
      "+test=latency100",
      "+test=odd_frames",
      "+test=wide",
      "+test=config_twice",
      "+test=verify_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}