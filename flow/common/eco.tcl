# Timing ECO on the routed database, between detailed routing and the final stage

# The parasitics come from eco_report.tcl in a session of its own, because extraction strips
# the router's patches from every wire that it reads. Only the nets that the repairs change
# lose their wires and are routed again; every other wire keeps its patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# the pins of every net, so that changed nets can be found after the repairs
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# what each instance and net was before the repairs
set was {}
foreach inst [$block getInsts] {
  dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [net_pins $block]

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
# A global route of every net gives the incremental router its state. The routed wires stay.
global_route -allow_congestion
global_route -start_incremental

# A register left on a branch net of the tree, beside the buffers of the next level, takes the
# slow edge of that long net and broke the clock slew limit. It moves to the nearest buffer of
# that level, whose net is a leaf.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [string match clkbuf* [$inst getName]] && ![string match clkbuf_sram* [$inst getName]]} {
      lappend buffers $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers] || ![llength $buffers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $buffer] }
    }
    set leaf [[[lindex $nearest 1] findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    puts "eco: [[$iterm getInst] getName] moved from [$net getName] to [$leaf getName]"
  }
}

# Nets keep their extracted parasitics, and a net that a repair changes gets the global
# route's estimate. Without it a changed net is timed by a wire load model with no wire, and
# the top's ECO left one broadcast net at 326 ps of slew against 320 (runs/top_route_4.rst).
# The estimate must follow the moves above, or the repairs stop at nets it has not seen
# (EST-0104).
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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

# Nets whose pins changed, moved or were resized, and nets that are new or joined others
set touched {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $was $name]} {
    lassign [dict get $was $name] master location status
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set removed 0
dict for {name before} $was {
  if {[lindex $before 0] ni $::env(FILL_CELLS) && [$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed; [dict size $touched] nets changed"

# New guides for the touched nets, whose old wires go; the router keeps the others.
global_route -end_incremental -allow_congestion
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The changed nets are routed and the result written by the shared routing steps.
set eco_drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set eco_script eco.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl
