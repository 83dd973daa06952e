# gubbio_mbf: clock buffers resized on the routed top (flow/common/eco_clock.tcl)
#
# Each entry: a clock pin, how many buffers up the tree from it, and the
# clock buffer that the buffer there becomes.
#
# Release 1.3's routed top (run 028) missed two budgets of the clock tree
# report at ss, with no derates, from the PLL pin:
# - the slices' clock entries spread 0.164 ns (at most 0.15): the west leg's
#   last buffer, which drives u_slice0/clk and u_slice1/clk (and the
#   forwarded clocks' gates of ADC groups 0 and 1), reached them at
#   2.428 ns, the east leg slices 2 and 3 at 2.591 ns;
# - the twelve stages of the core reset synchronizer, on a leaf of their
#   own, were clocked at 4.379 ns, 0.277 ns before the slices' register mean
#   of 4.656 ns (at most 0.25). The next top registers come at 4.440 ns.
# Trials on run 028's final database and its extracted wires (a session per
# set of sizes, arrivals as the report takes them): the west leg's last
# buffer as clkbuf_8 brings slices 0 and 1 to 2.455 ns (spread 0.136 ns;
# clkbuf_4 overshoots to a mean of 4.709 ns, which leaves the early top
# registers short), and the clkbuf_16 ahead of the synchronizer's leaf
# buffer, which drives that buffer alone, as clkbuf_1 moves the stages past
# 4.440 ns while the leaf buffer keeps their clock pins' slew (0.108 ns at
# ss). The slices' mean then lies at 4.669 ns, the earliest top register
# 0.230 ns before it and the latest 0.184 ns after it; at ff the spread is
# 0.045 ns. Setup and hold on those wires: ss setup +1.133 ns and ff hold
# +0.003 ns, as before.
#
# The zone SRAM's clk0 (run 032): its branch from clkbuf_0_clock_tap, in the
# strip above the SRAM, to the delay cells at the SRAM's south-west corner
# was routed round the SRAM's east side and under it, 1,263 um mostly on
# met1 and met2. With the split below (trial 032D, final extraction) clk0
# came at 5.641 ns at ss, 0.476 ns after the slices' register mean of
# 5.165 ns, and clk1 at 5.322 ns; at ff 2.308 and 2.188 ns against about
# 2.14 ns. The first delay cell of clk0's chain, clock_delay9014, as
# clkdlybuf4s15_1 in place of clkdlybuf4s50_1 takes some 0.38 ns off at ss
# (the cells' figures in flow/gubbio_mbf/settings.tcl).
set clock_resize {
  {u_slice0/clk 0 sky130_fd_sc_hd__clkbuf_8}
  {u_clk_rst/u_core_reset/stage[0]$_DFF_PN0_/CLK 1 sky130_fd_sc_hd__clkbuf_1}
  {u_zone_ram/u_macro/clk0 2 sky130_fd_sc_hd__clkdlybuf4s15_1}
}

# The zone SRAM's branch: clock_long8899 (x 2,130 um, y 1,270 um) drives
# clkbuf_0_clock_tap in the strip above the SRAM (2,690 um, 1,390 um), whose
# net serves the delay cells at the SRAM's clock pins. In run 032 the
# router took that net south of the SRAM, through the band above slice 3
# and up its east side: 1,929 um of wire, 540 um of it on met1 and 578 um on
# met2, 0.375 pF; its 12 pins read 0.905 ns of slew at ss in sign-off
# (limit 0.75), and the clock tree report had the SRAM's clock pins 0.960 ns
# after the slices' mean at ss (limit 0.25). A clock buffer at the SRAM's
# north-west corner, outside its halo, splits the net there, so that each
# half is routed on its own: 435 um to the corner, 250 um along the strip.
set clock_split {
  {clock_long_net8891 sky130_fd_sc_hd__clkbuf_16 2440.0 1395.0}
}

# Clock pins whose arrivals the stage's log gives before and after
set clock_report_pins {
  u_zone_ram/u_macro/clk0 u_zone_ram/u_macro/clk1
  u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk
  u_clk_rst/u_core_reset/stage[0]$_DFF_PN0_/CLK
  u_clk_rst/u_core_reset/stage[11]$_DFF_PN0_/CLK
}
