# Routing of an ECO's changed nets on a routed database, shared by the timing ECO
# (flow/common/eco.tcl) and the top's third round (flow/acq_top/eco_ports.tcl). The caller has
# given the changed nets new guides and removed their old wires, and sets eco_drc_report (the
# router's violation report) and eco_script (its name in error messages) before sourcing this.

# With the tree's non-default rules in place, the router found violations at nets of the tree
# that the ECO had not touched, and 72 were left after 64 passes on the partition. A route of
# the unchanged partition with the rules taken off found none where the same route with them
# had 16. The old wires keep the rules anyway, and a net of the tree that is routed again
# gets the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "eco: non-default rule of [$net getName] taken off"
    $net setNonDefaultRule NULL
  }
}

# The router can stop at a pin of an untouched net next to a new cell, which then has no
# access point (DRT-1231, seen on the partition). That net loses its wires too and the route
# starts again. The pins are read from this session's log, since the error carries no name.
proc route_changed_nets {block drc_report script} {
  set log_name $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} return
    if {$attempt == 4 || ![string match *DRT-1231* $message]} { error $message }
    set log [open $log_name]
    set text [read $log]
    close $log
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $blocked]} { error "$script: DRT-1231 but no pin named in $log_name" }
    foreach {line pin} $blocked {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "$script: no pin $pin" }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "eco: route attempt $attempt stopped at $pin, wires of [$net getName] removed"
    }
  }
}
route_changed_nets $block $eco_drc_report $eco_script

# Shorts that the router could not clear in its passes lay on two clock branch nets that had
# been routed again through the finished wiring, and on the nets that they crossed
# (runs/corr_route_4.rst). Every net that a remaining violation names loses its wires and is
# routed again on fresh guides. A trial of this on that partition ended with none left.
set report [open $eco_drc_report]
set marked {}
foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} [read $report]] {
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} { dict set marked $name 1 }
  }
}
close $report
if {[dict size $marked]} {
  foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$eco_script: no net $name from the router's report" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $marked] nets named in the router's remaining violations are routed again"
  global_route -allow_congestion
  route_changed_nets $block $eco_drc_report $eco_script
}
if {![design_is_routed]} {
  error "$eco_script: the design has unrouted nets after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_4_eco.done w]
