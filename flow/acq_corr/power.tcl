# Leakage recovery on the routed partition: SLVT logic cells with slack to spare become LVT

# An ASAP7 cell and its LVT twin share outline and pins, so no wire changes. Cells on clock nets
# keep their flavour, so the tree and the views' clock latency stay. A slower data edge can
# raise a flop's hold time by a fraction of a ps (0.07 ps on the first run), so hold may fall
# by POWER_HOLD_ALLOWANCE below the ECO's margin. A batch that breaks a floor, or adds a slew
# or capacitance violation, is put back and its upper half tried.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_post_eco.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
foreach corner {slow fast} {
  read_spef -corner $corner $::env(POWER_SPEF)
}
set block [ord::get_db_block]
set db [ord::get_db]

proc violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

proc leakage {} {
  sta::redirect_string_begin
  report_power -scene slow
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "power.tcl: no total in report_power"
  }
  return $leakage
}

set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set violations_start [violations]
set floor [expr {min($setup_start, $::env(ECO_SETUP_MARGIN))}]
set hold_floor [expr {min($hold_start, $::env(ECO_HOLD_MARGIN)) - $::env(POWER_HOLD_ALLOWANCE)}]
set leakage_start [leakage]
puts [format "power: before, setup %.2f ps, hold %.2f ps, %d slew or capacitance violations, leakage at SS %s W" \
  $setup_start $hold_start $violations_start $leakage_start]

# candidates: SLVT cells on no clock net whose LVT twin may be used
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} continue
  if {[regexp {^(clk|clock)} [$inst getName]]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} continue
  set twin [$db findMaster ${stem}L]
  if {$twin eq "NULL"} continue
  lappend candidates [list $inst $master ${stem}L]
}
puts "power: [llength $candidates] SLVT cells off the clock"

# the worst setup slack through a cell, at its outputs
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap {batch to} {
  foreach entry $batch {
    lassign $entry inst slvt lvt
    replace_cell [$inst getName] [expr {$to eq "lvt" ? $lvt : $slvt}]
  }
}

proc acceptable {} {
  global floor hold_floor violations_start
  return [expr {[sta::worst_slack -max] >= $floor && [sta::worst_slack -min] >= $hold_floor && [violations] <= $violations_start}]
}

set swapped 0
set put_back 0
foreach threshold $::env(POWER_SLACK_STEPS) {
  set batch {}
  foreach entry $candidates {
    set slack [cell_slack [lindex $entry 0]]
    if {$slack >= $threshold && $slack < 1e29} { lappend batch [list {*}$entry $slack] }
  }
  set batch [lsort -real -decreasing -index 3 $batch]
  while {[llength $batch]} {
    swap $batch lvt
    if {[acceptable]} {
      incr swapped [llength $batch]
      puts [format "power: %d cells with %.0f ps or more to LVT, setup %.2f ps" [llength $batch] $threshold [sta::worst_slack -max]]
      break
    }
    swap $batch slvt
    incr put_back [llength $batch]
    if {[llength $batch] < 16} break
    set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
  }
  set remaining {}
  foreach entry $candidates {
    if {[string match *_SL [[[lindex $entry 0] getMaster] getName]]} { lappend remaining $entry }
  }
  set candidates $remaining
}

set setup_end [sta::worst_slack -max]
set hold_end [sta::worst_slack -min]
set violations_end [violations]
if {$setup_end < $floor || $hold_end < $hold_floor || $violations_end > $violations_start} {
  error [format "power.tcl: setup %.2f ps (floor %.2f), hold %.2f ps (floor %.2f), %d violations (was %d)" \
    $setup_end $floor $hold_end $hold_floor $violations_end $violations_start]
}
puts [format "power: after, %d cells to LVT (%d tried and put back), setup %.2f ps, hold %.2f ps, %d violations, leakage at SS %s W" \
  $swapped $put_back $setup_end $hold_end $violations_end [leakage]]

check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_5_power.done w]
