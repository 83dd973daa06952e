{
  "top": "mbf_slice",
  "files": [
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_sram512x32.sv",
    "rtl/mbf_slice_tables.sv",
    "rtl/mbf_bin_adder.sv",
    "rtl/mbf_delay_line.sv",
    "rtl/mbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gubbio_mbf_tb",
    "files": [
      "rtl/mbf_sync.sv",
      "rtl/mbf_reset_sync.sv",
      "rtl/mbf_clock_mux.sv",
      "rtl/mbf_clock_forward.sv",
      "rtl/mbf_sram256x32.sv",
      "rtl/clk_rst.sv",
      "rtl/pll_ctrl.sv",
      "rtl/cmd_fifo.sv",
      "rtl/rsp_sync.sv",
      "rtl/ahb_slave.sv",
      "rtl/table_loader.sv",
      "rtl/zone_seq.sv",
      "rtl/table_fetch.sv",
      "rtl/tgc.sv",
      "rtl/out_stage.sv",
      "rtl/gubbio_mbf.sv",
      "model/mbf_model_pkg.sv",
      "tb/mbf_adc_model.sv",
      "tb/gubbio_mbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tables +seed=2",
      "+test=zones +seed=3",
      "+test=ahb +seed=4",
      "+test=line_start +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_ref +seed=8",
      "+test=reset_all +seed=9",
      "+test=reset_waits +seed=10",
      "+test=reset_pll_wait +seed=11",
      "+test=long_zone +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/mbf_slice/config.mk",
    "sdc": [
      "constraints/mbf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
