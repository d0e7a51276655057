# acq_corr functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is 0 in functional operation. The shift mode times the scan paths at 5 ns.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10 % in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port electrical
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# The timing views are written without a driver on the clock port, because the view
# writer would count its delay into every arc.
if {![info exists ::env(ACQ_WRITING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at our registers. Every port is
# launched or captured by a core_clk register at the top, near our bus edge.
set outside [at_mean_arrival core_clk]

# The broadcast, command and scan inputs are registered at the bus edge, so the top takes
# 60 % of the period there. Reset and test mode reach the clock gates through logic and keep 40 %.
set_input_delay {*}$outside -max 565 $data_inputs
set_input_delay {*}$outside -max 376 [get_ports {rst_n test_mode}]
set_input_delay {*}$outside -min 0 $data_inputs

# Outputs hold for 70 ps, since the top's capture registers may be clocked up to the
# skew limit after our mean arrival.
set_output_delay {*}$outside -max 376 [all_outputs]
set_output_delay {*}$outside -min -70 [all_outputs]

# Scan outputs are not registered at the top. They cross the die to its scan_out pins, which
# carry the top's own budget, so the top takes 60 % of the period there.
set_output_delay {*}$outside -max 565 [get_ports scan_out*]
