# acq_corr scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# The tester drives the core clock at 200 MHz through the top's bypass.
create_clock -name core_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10 % in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift holds scan enable and test mode high, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# The timing views are written without a driver on the clock port, because the view
# writer would count its delay into every arc.
if {![info exists ::env(ACQ_WRITING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Scan ports run to and from the top's pins across the die, and the scan outputs meet the
# pins' own 20 % budget there, so the partition keeps 40 % of the shift period at both ends.
# Outputs hold for 70 ps as in functional mode.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min -70 [all_outputs]
