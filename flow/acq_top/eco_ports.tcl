# Third ECO round of the top: slew misses and the partitions' port budgets

# It runs the steps of flow/common/eco.tcl around edits of its own. A run of eco.tcl on this
# round's edited database stopped in the design repair (RSZ-0074 on an untouched net), so the
# round routes its changed nets itself.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]

# what each instance and net was before the edits
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

remove_fillers
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The repairs estimate new nets from the global route, which must be running (a setup move
# crashed in the router without it).
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -allow_congestion
global_route -start_incremental

# Slew
# The design repair judges a long net by its own wire estimate, so it counted a net 1 ps over
# the limit in the extraction as repaired and changed nothing (runs/signoff_7.rst). The drivers
# of such nets are sized up here, one size at a time, until the extraction meets the limit with
# the ECO's slew margin.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew]
    }
  }
  return $rows
}

proc next_size {master} {
  if {![regexp {^(\w+?)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> family size flavor]} { return "" }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set next ""
  foreach cell [get_lib_cells */${family}x*_$flavor] {
    set name [get_name $cell]
    if {![regexp "^${family}x\\d+f?_$flavor\$" $name]} continue
    set cell_area [get_property $cell area]
    if {$cell_area <= $area} continue
    if {$next eq "" || $cell_area < [lindex $next 1]} { set next [list $name $cell_area] }
  }
  return [lindex $next 0]
}

set margin [expr {(100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set violators [slew_violators]
  if {![llength $violators]} break
  foreach row $violators {
    lassign $row pin limit slew
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports -quiet $pin] }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [get_name [get_cells -of_objects $driver]]
    while {[get_property $object slew_max] > $margin * $limit} {
      set master [[[$block findInst $inst] getMaster] getName]
      set bigger [next_size $master]
      if {$bigger eq ""} {
        puts "eco: $inst ($master) has no larger size for $pin"
        break
      }
      replace_cell $inst $bigger
      puts [format "eco: %s %s to %s for %.1f ps at %s, now %.1f ps" $inst $master $bigger $slew $pin [get_property $object slew_max]]
    }
  }
}

# Port budgets
# At the slow corner the partitions' outputs change later in their views than the budgets
# allow, so the top's hold repair left status and result outputs up to 20 ps short of the
# budget, and the reset reached u_corr3 11 ps after it (runs/signoff_7.rst). For this round the
# views' arcs at the slow corner are replaced by the budgets, counted from the mean arrival at
# the partition's registers as the budgets are, and the repairs below work to them. The views
# on disk stay as they are.
set budgets {}
set input [open $::env(ECO_BUDGETS)]
foreach line [split [read $input] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock { lassign $fields - clock_name period latency }
    port { dict set budgets [lindex $fields 1] [lrange $fields 2 4] }
  }
}
close $input
if {![info exists latency] || ![dict size $budgets]} {
  error "eco_ports.tcl: no budgets in $::env(ECO_BUDGETS)"
}

# worst arrival and required time of core_clk's paths at a pin at the slow corner, for one side
proc slow_times {pin side {edges {rise fall}}} {
  get_property $pin slack_max
  get_property $pin slack_min
  set found {}
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> scene clock] || $scene ne "slow" || $clock ne $::clock_name} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      set required [sta::time_sta_ui [$path required]]
      if {$found eq {}} {
        set found [list $arrival $required]
      } elseif {$side eq "max"} {
        set found [list [expr {max($arrival, [lindex $found 0])}] [expr {min($required, [lindex $found 1])}]]
      } else {
        set found [list [expr {min($arrival, [lindex $found 0])}] [expr {max($required, [lindex $found 1])}]]
      }
    }
    $paths finish
  }
  return $found
}

# Each timed port gets the time at which the budget launches or captures it.
report_worst_slack -max
set assigned {}
foreach instance {u_corr0 u_corr1 u_corr2 u_corr3} {
  set clock_pin [get_pins $instance/clk]
  set early [lindex [slow_times $clock_pin min rise] 0]
  set late [lindex [slow_times $clock_pin max rise] 0]
  set reference [expr {($early + $late) / 2 + $latency}]
  puts [format "eco: %s clock pin %.1f to %.1f ps at the slow corner, registers at %.1f ps" $instance $early $late $reference]
  dict for {port figures} $budgets {
    set pin [get_pins -quiet $instance/$port]
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    lassign $figures direction budget_max budget_min
    if {$direction eq "output"} {
      set sides [list min [expr {$reference - $budget_min}] max [expr {$reference + $period - $budget_max}]]
    } else {
      set sides [list max [expr {$reference + $budget_max}] min [expr {$reference + $budget_min}]]
    }
    foreach {side target} $sides {
      lassign [slow_times $pin $side] arrival required
      if {$arrival ne "" && abs($required) < 1e20} { dict set assigned $instance/$port $side [list $direction $target] }
    }
  }
}

# An output's arc gets the delay that puts its arrival on the target, found from the
# arrivals at two trial delays, since the derates scale the arc. An input's check gets the
# value that puts its required time on the target, found from a trial value of 0.
proc assign {pin direction side value} {
  set clock_pin [get_pins [file dirname $pin]/clk]
  if {$direction eq "output"} {
    set_assigned_delay -cell -$side -scene slow -from $clock_pin -to [get_pins $pin] $value
  } elseif {$side eq "max"} {
    set_assigned_check -setup -scene slow -from $clock_pin -to [get_pins $pin] $value
  } else {
    set_assigned_check -hold -scene slow -from $clock_pin -to [get_pins $pin] $value
  }
}
dict for {pin sides} $assigned {
  dict for {side figures} $sides {
    if {[catch {assign $pin [lindex $figures 0] $side 0} message]} {
      puts "eco: $pin $side has no arc of its view to take the budget: $message"
      dict unset assigned $pin $side
    }
  }
}
set trials {}
foreach trial {0 100} {
  dict for {pin sides} $assigned {
    dict for {side figures} $sides { assign $pin [lindex $figures 0] $side $trial }
  }
  dict for {pin sides} $assigned {
    dict for {side figures} $sides {
      dict set trials $pin $side $trial [slow_times [get_pins $pin] $side]
    }
  }
}
dict for {pin sides} $assigned {
  dict for {side figures} $sides {
    lassign $figures direction target
    if {$direction eq "output"} {
      set at_zero [lindex [dict get $trials $pin $side 0] 0]
      set scale [expr {([lindex [dict get $trials $pin $side 100] 0] - $at_zero) / 100.0}]
      assign $pin $direction $side [expr {($target - $at_zero) / $scale}]
    } else {
      set at_zero [lindex [dict get $trials $pin $side 0] 1]
      assign $pin $direction $side [expr {$side eq "max" ? $at_zero - $target : $target - $at_zero}]
    }
  }
}

# the top's slack at each budget, before and after the repairs
proc budget_slacks {assigned label} {
  set worst {}
  dict for {pin sides} $assigned {
    dict for {side figures} $sides {
      lassign $figures direction target
      lassign [slow_times [get_pins $pin] $side] arrival required
      if {$direction eq "output"} {
        set error [expr {$arrival - $target}]
      } else {
        set error [expr {$required - $target}]
      }
      if {abs($error) > 0.5} { error "eco_ports.tcl: $pin $side lands $error ps off its budget" }
      set slack [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
      set key "[lindex [split $pin /] 0] $direction $side"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [lindex [split $pin /] 1]]
      }
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack port
    puts [format "eco: budget %s %s: %+.1f ps at %s" $label $key $slack $port]
  }
}
budget_slacks $assigned before

# Own input ports at the flat reference
# Flat timing counts the top's port delays from the register nearest the mean arrival of all
# registers. Most of them are the partitions', which the tree reaches earlier than the top's
# own, so a port launches earlier there than in the top alone, and scan_in[18] missed hold by
# 13.4 ps in flat timing while the top passed alone (runs/signoff_13.rst). Each core clock input
# port gets its minimum delay lowered by that lead for the hold repair below. The partitions'
# registers are placed at each clock pin's early arrival plus the views' mean latency, scaled
# as the early arrival is.
set flat_reference ""
foreach instance {u_corr0 u_corr1 u_corr2 u_corr3} {
  set clock_pin [get_pins $instance/clk]
  set early [lindex [slow_times $clock_pin min rise] 0]
  set late [lindex [slow_times $clock_pin max rise] 0]
  set registers [expr {$early + $latency * 2 * $early / ($early + $late)}]
  if {$flat_reference eq "" || $registers < $flat_reference} { set flat_reference $registers }
}
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set lowered 0
foreach line [split $sdc_text \n] {
  if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
        $line -> delay clock reference port]} continue
  if {$clock ne $clock_name} continue
  set launch [lindex [slow_times [get_pins $reference] min rise] 0]
  if {$launch eq ""} continue
  set launch [expr {$launch + $delay}]
  set lead [expr {$launch - $flat_reference}]
  if {$lead <= 0} continue
  set_input_delay -clock [get_clocks $clock] -min -add_delay -reference_pin [get_pins $reference] \
    [expr {$delay - $lead}] [get_ports $port]
  puts [format "eco: %s launches at %.1f ps, %.1f ps after the partitions' registers" $port $launch $lead]
  incr lowered
}
puts "eco: $lowered input ports at the flat reference"

# Nets that the repairs make get the global route's estimate, which must follow the resizing
# above (EST-0104). The other nets keep their extraction.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
budget_slacks $assigned after

# Legalize the new and resized cells around the others, which stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $was $name]} continue
  lassign [dict get $was $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net at a new, resized or moved cell, and every net whose pins changed, loses its
# wires, so that the next session routes it.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name]} {
    lassign [dict get $was $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
    dict set touched $name $net
  }
}
global_route -end_incremental -allow_congestion
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

# The changed nets are routed and the result written by the steps shared with eco.tcl.
set eco_drc_report $::env(REPORTS_DIR)/5_4_eco_ports_drc.rpt
set eco_script eco_ports.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
