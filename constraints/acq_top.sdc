# acq_top functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name ref_clk -period 40000 [get_ports ref_clk]
create_clock -name fe_clk -period 48876 [get_ports fe_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name core_clk -period 941 [get_pins u_clocking/u_pll/clk_out]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The bypass mux takes the PLL output, so core_clk alone reaches the core registers.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is 0 in functional operation. The shift mode times the scan paths at 5 ns.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get 10 % in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# The PLL's views carry one set of figures for every corner, so it gets 10 % as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */acq_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */acq_pll]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# samples
set fe_inputs [get_ports {fe_valid fe_i[*] fe_q[*] fe_rst_n}]
set outside [at_mean_arrival fe_clk]
set_input_delay {*}$outside -max 24000 $fe_inputs
set_input_delay {*}$outside -min 0 $fe_inputs
set_input_delay {*}$outside -max 9775 [get_ports {scan_in[21]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$outside -max 9775 [get_ports {scan_out[21]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[21]}]

# register port and interrupt
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*] irq}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 1800 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 1800 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs
set_input_delay {*}$outside -max 800 [get_ports {scan_in[20]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$outside -max 800 [get_ports {scan_out[20]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[20]}]

# reset of the core and reference domains
set outside [at_mean_arrival ref_clk]
set_input_delay {*}$outside -max 8000 [get_ports {rst_n scan_in[19]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[19]}]
set_output_delay {*}$outside -max 8000 [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19]}]

# scan, 20 % of each chain's clock; chains 0 to 18 are in the core domain
set core_chains {}
set core_outputs {}
for {set k 0} {$k <= 18} {incr k} {
  lappend core_chains "scan_in\[$k\]"
  lappend core_outputs "scan_out\[$k\]"
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 188 [get_ports $core_chains]
set_input_delay {*}$outside -min 0 [get_ports $core_chains]
set_output_delay {*}$outside -max 188 [get_ports $core_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_outputs]
set_input_delay {*}$outside -max 188 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Clock domain crossings. Every crossing goes through a synchronizer, a Gray pointer or a
# four-phase handshake, so hold across domains has no meaning. Setup is kept as a bound of
# one period of the faster clock, so that a pointer or a handshake bus lands in one cycle.
set_max_delay -ignore_clock_latency 941 -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks reg_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks ref_clk]
set_max_delay -ignore_clock_latency 4000 -from [get_clocks ref_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks reg_clk]

# The reset request of the core domain (rst_n, which arrives 8 ns after ref_clk, and the PLL
# lock) only has to reach the core reset synchronizer within one reference period.
set_max_delay -ignore_clock_latency 40000 -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
