# gubbio_mbf, functional mode
source /opt/signoff/sdc.tcl

# clocks
# The PLL multiplies ref_clk by four and locks its output to its reference at
# its own pins; its views give that phase as an arc. So core_clk is generated
# from ref_clk at the PLL output, and the line start's transfer from ref_clk
# is timed like any synchronous path. The PLL's 150 ps of jitter is in the
# core clock's setup uncertainty.
create_clock -name ref_clk -period 50.0 [get_ports ref_clk]
create_generated_clock -name core_clk -source [get_ports ref_clk] -multiply_by 4 [get_pins u_pll/clk_out]
create_clock -name hclk -period 25.0 [get_ports hclk]

# The line start's transfer from ref_clk into core_clk rests on the PLL's
# phase between its two pins, 0.0 to 0.1 ns in its views. Both its checks
# carry 0.5 ns more for a phase error or drift beyond them and the PLL's
# jitter, so that the one core edge that takes a line start keeps room.
set_clock_uncertainty -from [get_clocks ref_clk] -to [get_clocks core_clk] -setup 0.5
set_clock_uncertainty -from [get_clocks ref_clk] -to [get_clocks core_clk] -hold 0.5

# Forwarded clocks: the core clock through a clock gate at each output port.
# The ADCs launch their samples and take sample_start on sample_clkK, the
# serializer takes the sums on serial_clk.
foreach port {sample_clk0 sample_clk1 sample_clk2 sample_clk3 serial_clk} {
  create_generated_clock -name $port -source [get_pins u_pll/clk_out] -master_clock core_clk \
    -divide_by 1 [get_ports $port]
  set_clock_uncertainty -setup 0.375 [get_clocks $port]
  set_clock_uncertainty -hold 0.05 [get_clocks $port]
}
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# Functional mode: test_mode 0 puts u_core_clk_mux, u_hclk_mux and
# u_ref_clk_mux on the PLL, hclk and ref_clk, and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_in low outside test mode. The pins reach only scan
# inputs that scan_en deselects, and the slices' abstracts would otherwise
# time them as data.
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The zone SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# The SRAM's Liberty limits its address and mask pins to 0.04 ns, the edge of
# its own tables, which no cell meets. We hold every pin to 0.75 ns instead.
set_max_transition 0.75 [current_design]

set host_outside [at_mean_arrival hclk]

# South edge: each ADC group's samples and its line start, against its
# forwarded clock's pin
for {set k 0} {$k < 4} {incr k} {
  set_input_delay -clock sample_clk$k -max 4.4 [get_ports adc${k}_data*]
  set_input_delay -clock sample_clk$k -min 0.0 [get_ports adc${k}_data*]
  set_output_delay -clock sample_clk$k -max 5.6 [get_ports sample_start$k]
  set_output_delay -clock sample_clk$k -min 0.0 [get_ports sample_start$k]
}

# East edge, sums and valid to the cable serializer, against serial_clk's pin
set_output_delay -clock serial_clk -max 5.6 [get_ports sum*]
set_output_delay -clock serial_clk -min 0.0 [get_ports sum*]

# North edge, line start from the host, launched on ref_clk
set_input_delay -clock ref_clk -max 5.0 [get_ports line_start]
set_input_delay -clock ref_clk -min 0.0 [get_ports line_start]

# North edge, AHB-Lite. The bus master releases hresetn on an hclk edge, so
# it is timed like the bus inputs and recovery and removal are checked.
set_input_delay {*}$host_outside -max 12.5 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_output_delay {*}$host_outside -max 12.5 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# West edge, scan outputs
# Nothing samples scan_out in functional mode and the specification gives it
# no budget there, so it is only bounded to one core period.
set_max_delay 12.5 -to [get_ports scan_out*]

#
# Crossings between core_clk, hclk and ref_clk
#
# hclk is asynchronous to the other two. core_clk is generated from ref_clk,
# and the line start is the one path between them timed as synchronous.
# Every other path between the three clocks ends in a synchronizer's first
# stage or in a word that a synchronized pointer, toggle or handshake
# qualifies. Each is bounded to the faster clock's period from launch to
# capture without clock latency, which keeps the bits of a Gray code and a
# word with its qualifier within one capture cycle of each other, and its
# hold check is dropped because the capture edge has no fixed relation to
# the launch edge (between ref_clk and core_clk, none that the design relies
# on).

# Command FIFO, fabric to core: the Gray write pointer into its synchronizers
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_cmd_fifo/g_write_sync*/stage?0?*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_cmd_fifo/g_write_sync*/stage?0?*/D]

# Command FIFO, fabric to core: the entry words, read by the core only after
# the write pointer has passed its three synchronizer stages
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_cmd_fifo/words*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_cmd_fifo/words*] -to [get_clocks core_clk]

# Command FIFO, core to fabric: the Gray read pointer into its synchronizers
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_cmd_fifo/g_read_sync*/stage?0?*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_cmd_fifo/g_read_sync*/stage?0?*/D]

# Responses, core to fabric: event toggles into their synchronizers
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_rsp_sync/g_toggle_sync*/stage?0?*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_rsp_sync/g_toggle_sync*/stage?0?*/D]

# Output clips, core to fabric: a toggle per output into its synchronizer.
# Clips come at most once a frame (50 ns), so with the path bounded to the
# core period every level of a toggle lasts 37.5 ns at the first stage and is
# taken by an hclk edge with full setup and hold (Gubbio-MBF specification,
# Output saturation flags).
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_rsp_sync/g_clip_sync*/stage?0?*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_rsp_sync/g_clip_sync*/stage?0?*/D]

# Responses, core to fabric: the table read data, held by the loader until
# the next read and taken when the read toggle has been synchronized
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_table_loader/read_data*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_table_loader/read_data*] -to [get_clocks hclk]

# Status, core to fabric: LINE_COUNT as a Gray code and TABLES_VALID
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_rsp_sync/g_line_sync*/stage?0?*/D u_rsp_sync/u_tables_valid_sync/stage?0?*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_rsp_sync/g_line_sync*/stage?0?*/D u_rsp_sync/u_tables_valid_sync/stage?0?*/D}]

# Resets, core to fabric: the core reset into the fabric's synchronizer
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_clk_rst/u_core_down_host/stage?0?*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_clk_rst/u_core_down_host/stage?0?*/D]

# Resets, fabric to core and reference: hresetn into the core's and the
# reference side's synchronizers. The bound counts hresetn's 12.5 ns input delay.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_clk_rst/u_host_down_core/stage?0?*/D u_clk_rst/u_host_down_ref/stage?0?*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_clk_rst/u_host_down_core/stage?0?*/D u_clk_rst/u_host_down_ref/stage?0?*/D}]

# PLL control, fabric to reference: the request toggle into its synchronizer
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins u_pll_ctrl/u_request_sync/stage?0?*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins u_pll_ctrl/u_request_sync/stage?0?*/D]

# PLL control, fabric to reference: the requested value, held until the
# acknowledge returns and taken after the request's three stages
set_max_delay 25.0 -ignore_clock_latency -from [get_cells u_pll_ctrl/request_value*] -to [get_clocks ref_clk]
set_false_path -hold -from [get_cells u_pll_ctrl/request_value*] -to [get_clocks ref_clk]

# PLL control, reference to fabric: the acknowledge toggle and the control
# readback into their synchronizers (the readback is used only once the
# acknowledge has arrived)
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_pins {u_pll_ctrl/u_ack_sync/stage?0?*/D u_pll_ctrl/g_value_sync*/stage?0?*/D}]
set_false_path -hold -from [get_clocks ref_clk] -to [get_pins {u_pll_ctrl/u_ack_sync/stage?0?*/D u_pll_ctrl/g_value_sync*/stage?0?*/D}]

# Resets, reference to fabric: the reference reset into the fabric's synchronizer
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_pins u_clk_rst/u_ref_down_host/stage?0?*/D]
set_false_path -hold -from [get_clocks ref_clk] -to [get_pins u_clk_rst/u_ref_down_host/stage?0?*/D]

# Scan links between clock trees. scan_en is 0 in this mode, so a chain's
# link from a lockup latch into the first flop of the next tree carries no
# data. Each such link joins hclk to the core or reference clock, or the
# reference to the core clock: with the hclk tree on the latch's side it
# missed hold by 0.23 ns at ff into u_out_stage (run 017, placed). Such a
# link is timed from the latch's opening edge, bounded like the crossings
# above and its hold check dropped. Shift mode times every link on test_clk.
# The latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
set functional_clocks [get_clocks {core_clk hclk ref_clk}]
if {[llength $lockups]} {
  # no time borrowing through a latch whose data nothing reads in this mode
  set_disable_timing -from D -to Q $lockups
  # bound of the links, as for the crossings
  set_max_delay 12.5 -ignore_clock_latency -from $lockups -to $functional_clocks
  # no hold check on a link that carries no data in this mode
  set_false_path -hold -from $lockups -to $functional_clocks
}

#
# Asynchronous inputs
#

# core_rst_n and the PLL's lock assert the core reset synchronizer at any
# time and release it through its twelve stages. They are bounded to one core
# period so that the release reaches every stage in the same cycle. The
# PLL's Liberty launches lock on ref_clk only to give it a start, so its
# bounds name that clock.
set_max_delay 12.5 -from [get_ports core_rst_n] -to [get_pins u_clk_rst/u_core_reset/stage*/RESET_B]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_clk_rst/u_core_reset/stage*/RESET_B]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_pins u_clk_rst/u_core_reset/stage*/RESET_B]
set_false_path -hold -from [get_clocks ref_clk] -to [get_pins u_clk_rst/u_core_reset/stage*/RESET_B]

# The lock clears the forwarded clocks' enable synchronizer at any time in
# the same way, and its two stages release it.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_pins u_clk_rst/u_forward_lock/stage*/RESET_B]
set_false_path -hold -from [get_clocks ref_clk] -to [get_pins u_clk_rst/u_forward_lock/stage*/RESET_B]

# The PLL's lock into the fabric's status synchronizer, launched on ref_clk as above
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_pins u_pll_ctrl/u_lock_sync/stage?0?*/D]
set_false_path -hold -from [get_clocks ref_clk] -to [get_pins u_pll_ctrl/u_lock_sync/stage?0?*/D]

# ref_rst_n asserts the reference reset synchronizer at any time, bounded
# like the core reset to one period of the faster fabric clock.
set_max_delay 25.0 -from [get_ports ref_rst_n] -to [get_pins u_clk_rst/u_ref_reset/stage*/RESET_B]
set_false_path -hold -from [get_ports ref_rst_n] -to [get_pins u_clk_rst/u_ref_reset/stage*/RESET_B]
