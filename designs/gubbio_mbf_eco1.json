{
  "top": "gubbio_mbf",
  "files": [
    "build/gubbio_mbf_eco1/rtl/mbf_clock_gate.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_sram512x32.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_slice_tables.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_bin_adder.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_delay_line.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_slice.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_sync.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_reset_sync.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_clock_mux.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_clock_forward.sv",
    "build/gubbio_mbf_eco1/rtl/mbf_sram256x32.sv",
    "build/gubbio_mbf_eco1/rtl/clk_rst.sv",
    "build/gubbio_mbf_eco1/rtl/pll_ctrl.sv",
    "build/gubbio_mbf_eco1/rtl/cmd_fifo.sv",
    "build/gubbio_mbf_eco1/rtl/rsp_sync.sv",
    "build/gubbio_mbf_eco1/rtl/ahb_slave.sv",
    "build/gubbio_mbf_eco1/rtl/table_loader.sv",
    "build/gubbio_mbf_eco1/rtl/zone_seq.sv",
    "build/gubbio_mbf_eco1/rtl/table_fetch.sv",
    "build/gubbio_mbf_eco1/rtl/tgc.sv",
    "build/gubbio_mbf_eco1/rtl/out_stage.sv",
    "build/gubbio_mbf_eco1/rtl/gubbio_mbf.sv"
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
      "build/gubbio_mbf_eco1/tb/mbf_adc_model.sv",
      "build/gubbio_mbf_eco1/tb/gubbio_mbf_tb.sv"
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
      "+test=reset_waits +seed=10",
      "+test=reset_pll_wait +seed=11",
      "+test=saturation +seed=12"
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
    "config": "eco/config.mk",
    "sdc": [
      "constraints/gubbio_mbf_func.sdc",
      "eco/gubbio_mbf_eco1_func.sdc"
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
