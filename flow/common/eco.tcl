# Timing ECO on the routed database, between detailed routing and the final stage.
#
# The routed level is extracted and timed at both corners, each corner with its own SPEF as
# sign-off reads it. The design repair then mends slew and capacitance, and the timing repair
# setup and hold, from those parasitics. Only new and resized cells may move: every other cell
# is locked around legalization. Nets whose pins changed or moved get new guides from an
# incremental global route, every signal net is routed again in detail from its guides, and
# the fillers go back in. The input is the
# routed database kept by the route stage, so that the stage can be repeated.
#
# Reads 5_route_pre_eco.odb and 5_route.sdc from RESULTS_DIR, writes 5_route.odb there and
# marks the end of the stage with 5_4_eco.done.
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN (ps) and ECO_SLEW_MARGIN (%) set the repair margins.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set stem $::env(RESULTS_DIR)/5_4_eco

proc extract_both {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc summary {label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "eco: $label, $corner corner, worst $side slack by path group"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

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

extract_both ${stem}_before.spef
summary before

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

# The incremental global route gives the touched nets new guides. Every signal net then loses
# its wires and is routed again from its guides. Routed only around the old wires of the other
# nets, the detailed router of this flow read those wires as a hundred thousand violations at
# the top, whether their guides were kept or cleared.
global_route -end_incremental -allow_congestion
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco.tcl: [llength $unguided] nets without global-route guides: [lrange $unguided 0 9]"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
if {![design_is_routed]} {
  error "eco.tcl: the design has unrouted nets after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_both ${stem}_after.spef
summary after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_4_eco.done w]
