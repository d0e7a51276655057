# Extraction and timing of a routed level at both corners, for the ECO stage

# Extraction reorders every wire and drops the detailed router's patches from it, so this
# session only writes the SPEF and never the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPORT_ODB) 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORT_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_REPORT_SPEF)
}

foreach corner {slow fast} {
  foreach side {max min} {
    puts "eco: $::env(ECO_REPORT_LABEL), $corner corner, worst $side slack by path group"
    report_checks -path_delay $side -scenes $corner -format slack_only
  }
}
report_tns
report_check_types -max_slew -max_capacitance -violators
