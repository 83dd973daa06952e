# gubbio_mbf, read by the flow's stages after the functional SDC, never by
# sign-off.
#
# The flow leaves test_mode free (flow_free_ports), so test_clk reaches every
# register through the three clock muxes as it does in shift mode. Timed here,
# it lets the flow's hold repair see the shift-mode paths between the hclk,
# reference and core trees, which the functional SDC makes asynchronous and
# sign-off times in shift mode only: those paths missed hold by 1.64 ns at ss
# on the routed top of run 015b. The figures are the shift SDC's.
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks test_clk]
}
# A register sees either test_clk or the functional clocks, never both.
set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {core_clk hclk ref_clk sample_clk* serial_clk}]

# The flow's sessions load the slow and fast corners together, which gives a
# generated clock the slow corner's latency at the fast one too: the
# forwarded clocks' ports read -8 ns of setup and -3.7 ns of hold there on a
# layout whose ports meet both, one corner at a time, by 0.3 ns and more
# (run 017, placed). The tree script sets those clocks' arrival by hand and
# sign-off times their ports one corner at a time, so the flow leaves them
# out of its repair.
set_false_path -from [get_clocks {sample_clk* serial_clk}]
set_false_path -to [get_clocks {sample_clk* serial_clk}]
