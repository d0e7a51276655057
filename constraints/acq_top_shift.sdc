# acq_top scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# The tester drives every clock port at 200 MHz, and ref_clk clocks the core domain through
# the bypass mux.
create_clock -name ref_clk -period 5000 [get_ports ref_clk]
create_clock -name fe_clk -period 5000 [get_ports fe_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# The bypass mux's output is a clock of its own, as the PLL's output is in func: core_clk,
# here ref_clk passed through the mux. Its registers sit behind the core's clock tree, about
# 0.5 ns later than ref_clk's own registers, so each port is budgeted against the clock of
# the registers it meets. Paths between ref_clk and core_clk keep full setup and hold
# timing, since both come from the same edge.
create_generated_clock -name core_clk -source [get_ports ref_clk] -divide_by 1 -combinational \
  [get_pins -of_objects [get_nets core_clk] -filter "direction == output"]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds test mode and scan enable high: the bypass mux takes ref_clk, the reset
# synchronizers pass their pins, every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset inactive while it shifts: with the synchronizers bypassed, a
# reset pulse would clear the chains. The functional mode times it against ref_clk.
set_case_analysis 1 [get_ports rst_n]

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

# every port, 20 % of the shift period against its domain's clock
set outside [at_mean_arrival fe_clk]
set_input_delay {*}$outside -max 1000 [get_ports {fe_valid fe_i[*] fe_q[*] fe_rst_n scan_in[21]}]
set_input_delay {*}$outside -min 0 [get_ports {fe_valid fe_i[*] fe_q[*] fe_rst_n scan_in[21]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[21]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[21]}]

set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n scan_in[20]}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*] irq scan_out[20]}]
set_input_delay {*}$outside -max 1000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 1000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# ref_clk's own registers: the reference reset synchronizer and chain 19
set outside [at_mean_arrival ref_clk]
set ref_inputs [get_ports {rst_n scan_in[19]}]
set_input_delay {*}$outside -max 1000 $ref_inputs
set_input_delay {*}$outside -min 0 $ref_inputs
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[19]}]

# the core's chains, the partitions' among them, and the test controls
set core_inputs {test_mode scan_en}
set core_outputs {}
for {set k 0} {$k <= 18} {incr k} {
  lappend core_inputs "scan_in\[$k\]"
  lappend core_outputs "scan_out\[$k\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 1000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Shift paths stay inside their chain's domain. Functional crossings are still bounded by
# one shift period, with no hold, as in func.
foreach from {ref_clk core_clk fe_clk reg_clk} {
  foreach to {ref_clk core_clk fe_clk reg_clk} {
    if {$from eq $to || "$from $to" in {{ref_clk core_clk} {core_clk ref_clk}}} continue
    set_max_delay -ignore_clock_latency 5000 -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
