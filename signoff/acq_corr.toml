include = "signoff/acq_corr.limits.toml"
design = "designs/acq_corr.json"
patience = 4

[files]
synth = "build/acq_corr/results/asap7/acq_corr/base/1_2_yosys.v"
odb = "build/acq_corr/results/asap7/acq_corr/base/6_final.odb"
gds = "build/acq_corr/results/asap7/acq_corr/base/6_final.gds"

# partition bench on the ports, for sequences that the top never makes
[[extra_bench]]
top = "acq_corr_tb"
files = ["tb/acq_corr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=queue", "+test=mixed", "+test=mixed +reset=20000"]

[[mode]]
name = "func"
sdc = ["constraints/acq_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_corr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Port budgets, counted from the mean clock arrival at the partition's registers
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [-0.070, 0.376]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# inputs registered at the bus edge
[[timing.port]]
name = ["bc_*", "cmd_*", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.565]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"

# scan outputs, which cross the die to the top's own scan_out pins
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.070, 0.565]
against = "mean"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.070, 3.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"
