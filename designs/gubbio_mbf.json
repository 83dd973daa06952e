{
  "top": "gubbio_mbf",
  "files": [
    "rtl/mbf_clock_gate.sv",
    "rtl/mbf_sram512x32.sv",
    "rtl/mbf_slice_tables.sv",
    "rtl/mbf_bin_adder.sv",
    "rtl/mbf_delay_line.sv",
    "rtl/mbf_slice.sv",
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
    "rtl/gubbio_mbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "hclk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "test_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gubbio_mbf_tb",
    "files": [
      "model/mbf_model_pkg.sv",
      "tb/mbf_adc_model.sv",
      "tb/gubbio_mbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=reset_pll_wait +seed=11",
      "+test=lock_pulse +seed=13",
      "+test=saturation +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_model_pkg.sv",
  "macros": [
    "mbf_slice",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "gubbio_pll"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/gubbio_mbf/config.mk",
    "sdc": [
      "constraints/gubbio_mbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_element_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
