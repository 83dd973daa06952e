# RTL of the top, from the project root. The slice comes in as a macro, so
# its own files are left out (its table SRAM has no view at this level).
gubbio_mbf_rtl := $(addprefix rtl/, \
  mbf_sync.sv \
  mbf_reset_sync.sv \
  mbf_clock_mux.sv \
  mbf_clock_forward.sv \
  mbf_sram256x32.sv \
  clk_rst.sv \
  pll_ctrl.sv \
  cmd_fifo.sv \
  rsp_sync.sv \
  ahb_slave.sv \
  table_loader.sv \
  zone_seq.sv \
  table_fetch.sv \
  tgc.sv \
  out_stage.sv \
  gubbio_mbf.sv)

gubbio_mbf_macros := mbf_slice sky130_sram_1kbyte_1rw1r_32x256_8 gubbio_pll

# fast-corner views of the macros that have one
gubbio_mbf_corner_views := mbf_slice_ff gubbio_pll_ff

# layouts merged into the GDS; the PLL is a black box with no layout here
gubbio_mbf_gds = $(SRAM_VIEWS)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds build/mbf_slice/final.gds
gubbio_mbf_black_boxes := gubbio_pll
