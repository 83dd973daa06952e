# gubbio_mbf, scan shift mode
source /opt/signoff/sdc.tcl

# clocks
# The PLL's reference keeps running while the chains shift.
create_clock -name test_clk -period 40.0 [get_ports test_clk]
create_clock -name ref_clk -period 50.0 [get_ports ref_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# Shift mode: test_mode 1 puts every flop on test_clk through u_core_clk_mux,
# u_hclk_mux and u_ref_clk_mux, gates the reset pins and lock off and holds
# the PLL controls at zero. scan_en 1 shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# With pll_en held at 0 the PLL is off and lock stays low.
set_case_analysis 0 [get_pins u_pll/lock]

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

set test_outside [at_mean_arrival test_clk]

# West edge, scan ports on the tester's strobe
set_input_delay {*}$test_outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$test_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$test_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0.0 [get_ports scan_out*]

# Functional ports
# The tester holds the data inputs low while the chains shift.
set_case_analysis 0 [get_ports {adc* line_start ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]

# The data outputs follow the shifting output registers and nothing samples
# them. The specification gives them no budget in this mode, so they are
# only bounded to one test clock period.
set_max_delay 40.0 -to [get_ports {sum* sample_start* ahb_hreadyout ahb_hrdata* ahb_hresp}]

# The forwarded clocks' gates are held off by test_mode, so sample_clk0 to
# sample_clk3 and serial_clk stay low and carry no clock in this mode.
