# Moray-REM slice: the specification's limits for the top level
kind = "block"
kit = "asap7"

# About 15,000 cells of the top's own planned; the ceiling allows twice that for synthesis settings
cells = 30000

[limits]
# Static IR drop at the top: its share of the 3% per rail
ir_drop_pct = 2.0

[routing]
# The top routes signals on M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM macros are taken at 4 mW each for IR analysis (an estimate)
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# Core clock, functional mode: 1.0 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Core clock in scan shift: 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core: 100 MHz in both modes
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Payload inputs
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Report outputs
[[timing.port]]
name = ["report_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# APB3 inputs and outputs
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained payload throughput: one byte a cycle is 8,000 Mb/s at 1.0 GHz
[[goal]]
figure = "bench_throughput_mbps"
min = 7920

# Rule-end hit to report port without contention
[[goal]]
figure = "bench_report_latency_cycles"
max = 12

# Die at RTL freeze: 209.682 um x 385.830 um, four partitions, two 12 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 80902
