# Gubbio-MBF top level: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 24000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Forwarded core clocks to the ADC groups and the serializer; stopped in test mode.
[[timing.clock]]
name = "sample_clk0"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "sample_clk1"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "sample_clk2"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "sample_clk3"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "serial_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
optional = true

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]
optional = true

[[timing.clock]]
name = "ref_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]
optional = true

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 4.4]
against = "pin"

[[timing.port]]
name = "sum*"
modes = ["func"]
output_ns = [0.0, 5.6]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "line_start"
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
gubbio_pll = 5.4

[[goal]]
figure = "bench_element_ksps"
min = 20000

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline fixed at RTL freeze from 54% slice utilization: 3,232.00 x 1,406.87 um.
[[goal]]
figure = "die_area_um2"
max = 4547100
