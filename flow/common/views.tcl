# Timing view of one corner and the abstract of a hardened level. Each corner is written in
# a session of its own, because with several corners loaded every view gets the slow
# clock-to-output.

set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
set ::env(ACQ_WRITING_VIEWS) 1

# Once the tree is built, clocks are propagated and port delays follow it.
set ::clock_tree_built [expr {$::env(VIEW_STAGE) ne "place"}]
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write_timing_model adds the clock's source latency, so it is zeroed.
set_clock_latency -source 0 [all_clocks]

# The top balances its tree to the mean arrival at our registers, which the view's shortest
# and longest tree paths do not give.
if {$::clock_tree_built} {
  set latency_file [open $::env(VIEW_DIR)/$::env(VIEW_NAME)_$corner.latency w]
  foreach clock [all_clocks] {
    puts $latency_file [format "%s %.1f" [get_name $clock] [mean_clock_arrival $clock]]
  }
  close $latency_file
}
write_timing_model -library_name $::env(VIEW_NAME)_$corner $::env(VIEW_DIR)/$::env(VIEW_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
}
