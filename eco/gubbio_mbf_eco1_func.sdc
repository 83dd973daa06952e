# Release 1.2, functional mode: read after constraints/gubbio_mbf_func.sdc

# Output clips, core to fabric: a toggle per output into its synchronizer.
# Clips come at most once a frame (50 ns), so with the path bounded to the
# core period every level of a toggle lasts 37.5 ns at the first stage and is
# taken by an hclk edge with full setup and hold (Gubbio-MBF specification,
# Output saturation flags).
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_rsp_sync/g_clip_sync*/stage?0?*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_rsp_sync/g_clip_sync*/stage?0?*/D]
