# Acquisition engine top: limits from the specification

kind = "block"
kit = "asap7"

# planned 15,000 cells of its own; twice that, since synthesis settings alone move the count by half
cells = 30000

# 2% of the 3% per core rail (the partitions keep 1%), and the PLL supply's own 2%
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR drop
[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.acq_pll = 3.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 48.876
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

# scan shift, PLL bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# samples
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 24.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port and interrupt
[[timing.port]]
name = ["reg_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# other ports, mainly scan, in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained search throughput
[[goal]]
figure = "bench_hypothesis_cycles"
max = 6500

# outline at RTL freeze: 453.30 x 362.64 um, 1.25:1 around four partitions of 192.24 x 127.44 um
[[goal]]
figure = "die_area_um2"
max = 164400
