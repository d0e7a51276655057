# Clock trunk from the bypass mux to the centre of the spine's sinks, ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set spacing 90.0

set clock [$block findNet core_clk]
if {$clock eq "NULL"} { error "clock_trunk.tcl: no net core_clk" }
set driver [$clock getFirstOutput]
lassign [$driver getAvgXY] found start_x start_y
set start_x [expr {$start_x / double($dbu)}]
set start_y [expr {$start_y / double($dbu)}]

# centre of the sinks
set sinks {}
set xs {}
set ys {}
foreach iterm [$clock getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks $iterm
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set end_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set end_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# The trunk's end must not lie on a macro: it moves west along the spine until it is clear.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - 2}]
  set right [expr {[$box xMax] / double($dbu) + 2}]
  set bottom [expr {[$box yMin] / double($dbu) - 2}]
  set top [expr {[$box yMax] / double($dbu) + 2}]
  if {$end_x > $left && $end_x < $right && $end_y > $bottom && $end_y < $top} { set end_x $left }
}

# The path runs north in the west column, beside the mux, and then east along the spine, with
# a BUFx12f every 90 um and the last one at the end.
set column_x [expr {$start_x + 4.0}]
set rise [expr {abs($end_y - $start_y)}]
set run [expr {abs($end_x - $column_x)}]
set length [expr {$rise + $run}]
set count [expr {max(1, int(ceil($length / $spacing)))}]
set input $clock
for {set k 1} {$k <= $count} {incr k} {
  set along [expr {$length * $k / $count}]
  if {$along <= $rise} {
    set x $column_x
    set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$column_x + ($end_x > $column_x ? 1 : -1) * ($along - $rise)}]
    set y $end_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$k]
  set net [odb::dbNet_create $block clock_trunk_${k}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set input $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input
}
set ::acq_trunk_net [$input getName]
puts [format "clock_trunk: %d buffers from (%.1f, %.1f) to (%.1f, %.1f) um, %d sinks on %s" \
  $count $start_x $start_y $end_x $end_y [llength $sinks] $::acq_trunk_net]
detailed_placement
