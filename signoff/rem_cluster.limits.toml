# Moray-REM match cluster: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# About 26,000 cells planned; the ceiling allows twice that for synthesis settings
cells = 52000

[limits]
# Static IR drop inside the partition: its share of the 3% per rail
ir_drop_pct = 1.0

[routing]
# Partitions route signals on M1 to M6
top_layer = "M6"

[power]
# SRAM macros are taken at 4 mW each for IR analysis (an estimate)
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_256x34 = 4.0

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

# Partition outline at RTL freeze: 73.008 um x 182.520 um, 2.5:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13326
