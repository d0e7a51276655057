# Setup repair on the global placement, ahead of legalization

set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -verbose

# Test mode is held by case analysis in the flow, so the design repair leaves its loads across
# the die (clock gates, reset stages, the clock mux) on one unbuffered wire. It is freed for one
# more round of design repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
