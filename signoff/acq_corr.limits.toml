# Correlator partition: limits from the specification

kind = "block"
kit = "asap7"

# planned 26,000 cells; twice that, since synthesis settings alone move the count by half
cells = 52000

# 1% of the 3% per core rail; the top keeps 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR drop
[power]
macro_mw.fakeram_256x64 = 3.0

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift, PLL bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# one hypothesis per partition
[[goal]]
figure = "bench_hypothesis_cycles"
max = 6500

# outline at RTL freeze: 192.24 x 127.44 um, the partition utilization of 54 % on the measured area
[[goal]]
figure = "die_area_um2"
max = 24500
