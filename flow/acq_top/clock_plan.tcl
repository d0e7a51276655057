# Top clock plan after the tree builder: partition legs, spine delay line, gated branches

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::plan_block [ord::get_db_block]
set ::plan_dbu [$::plan_block getDbUnitsPerMicron]
set block $::plan_block
set dbu $::plan_dbu
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set stage [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc refresh {} {
  estimate_parasitics -placement
}

# flop clock pins below a net, through buffers only
proc flop_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[regexp {DFF|^SDF} $master] && [$iterm isClocked]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# clock gates below a net, through buffers only
proc gates_below {net} {
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

proc mean_arrival {pins} {
  return [mean [lmap pin $pins { arrival $pin }]]
}

# A buffer driven from input, at x y in um, with a clock net of its own on its output.
proc add_buffer {name master input x y} {
  set block $::plan_block
  set dbu $::plan_dbu
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} continue
    $iterm disconnect
    $iterm connect $to
  }
}

proc location {inst} {
  set dbu $::plan_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# nearest point to y on the line x that lies outside every macro and its 2 um margin
proc free_y {x y} {
  set block $::plan_block
  set dbu $::plan_dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
      [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
  }
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$y - $step * 0.5}] [expr {$y + $step * 0.5}]] {
      set inside 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $candidate > $bottom && $candidate < $top} { set inside 1 }
      }
      if {!$inside} { return $candidate }
    }
  }
  error "clock_plan.tcl: no free place near $x $y"
}

# summary by group
proc summary {label pins} {
  set values [lmap pin $pins { arrival $pin }]
  puts [format "clock_plan: %-28s %5d pins %7.1f %7.1f %7.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# partition latency from its slow view, midway between its shortest and longest tree path
set view [open $::env(ACQ_PARTITION_VIEW)]
set text [read $view]
close $view
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> shortest] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> longest]} {
  error "clock_plan.tcl: no clock tree path in $::env(ACQ_PARTITION_VIEW)"
}
# A view of a real tree has both paths between the first buffer's delay and the insertion limit.
if {$shortest < 50 || $longest > 595 || $longest < $shortest} {
  error "clock_plan.tcl: partition clock tree path $shortest to $longest ps is not a plausible tree"
}

# The mean arrival at the partition's registers lay 18 ps below the midpoint of its tree
# paths, and a spine balanced to the midpoint was clocked that much late (runs/top_route_4.rst).
set latency_file [open $::env(ACQ_PARTITION_LATENCY)]
set partition_latency ""
foreach line [split [read $latency_file] "\n"] {
  if {[lindex $line 0] eq "core_clk"} { set partition_latency [lindex $line 1] }
}
close $latency_file
if {$partition_latency eq "" || $partition_latency < $shortest || $partition_latency > $longest} {
  error "clock_plan.tcl: partition mean latency '$partition_latency' not within its tree paths $shortest to $longest ps"
}
puts "clock_plan: partition tree path $shortest to $longest ps, mean register latency $partition_latency ps"

# The tree builder's root buffer hangs on the end of the trunk, at the centre of the spine.
set trunk_net [$block findNet $::acq_trunk_net]
set root ""
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "" || [llength [$trunk_net getITerms]] != 2} {
  error "clock_plan.tcl: the trunk's end $::acq_trunk_net does not feed one root buffer"
}
set root_net [[$root findITerm Y] getNet]
lassign [location $root] root_x root_y

# Partition legs: from the root buffer's input, a leg root midway between the two columns of
# partition clock pins and one buffer on each column, which drives the clock pins above and
# below it, so that all four legs are equal. The midpoint lies on a snapshot SRAM, so the leg
# root stands north or south of it in the spine's channel, where both legs gain the same
# length. A leg root moved along the line instead made the east legs 17 ps longer.
set pins {}
foreach entry $::acq_partition_clocks {
  lappend pins [lindex $entry 0]
}
set xs {}
set ys {}
foreach pin $pins {
  lassign [$pin getAvgXY] found x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set centre_y [mean $ys]
set columns [lsort -real -unique $xs]
if {[llength $columns] != 2} { error "clock_plan.tcl: partition clock pins in [llength $columns] columns, 2 expected" }
set leg_x [mean $columns]
set leg_y [free_y $leg_x $centre_y]
set leg_net [add_buffer clock_leg_root $strong $trunk_net $leg_x $leg_y]
foreach column $columns side {west east} {
  set column_net [add_buffer clock_leg_$side $strong $leg_net $column $centre_y]
  foreach pin $pins x $xs {
    if {$x == $column} { $pin connect $column_net }
  }
}
puts [format "clock_plan: legs from (%.1f, %.1f) to columns at %.1f and %.1f um, pins at %.1f and %.1f um" \
  $leg_x $leg_y {*}$columns [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

# Branches that the line would leave late: the clock gates, whose flops sit behind a subtree
# of their own, and the SRAMs' own buffers, whose load slowed the tree nets they hung on. Each
# keeps the delay from its input pin to its sinks, measured before the line is built.
refresh
set branches {}
foreach gate [gates_below $root_net] {
  set sinks [flop_pins [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks]} { lappend branches [list $gate CLK $sinks] }
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  lappend branches [list $inst A $sinks]
}

# Subtrees of the tree builder whose flops are off the spine's mean by more than 20 ps are
# branches too, the largest such subtree on each path. The first pass found leaves behind a
# long wire at the east end 35 ps late. A subtree whose own flops spread over more than 40 ps
# is not moved whole, because only its mean would be corrected: a quarter of the tree with
# 251 flops from 484.8 to 597.4 ps left 102 snapshot registers 90 ps early (runs/top_route_6.rst).
# Its subtrees are judged instead.
set free [flop_pins $root_net]
set middle [mean_arrival $free]
set pending [list $root_net]
set moved_flops {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set sinks [flop_pins $output]
    if {![llength $sinks]} continue
    set values [lmap pin $sinks { arrival $pin }]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {abs([mean $values] - $middle) > 20 && $spread <= 40} {
      lappend branches [list $inst A $sinks]
      lappend moved_flops {*}$sinks
    } else {
      lappend pending $output
    }
  }
}
puts "clock_plan: [expr {[llength $branches]}] branches, [llength $moved_flops] flops in subtrees off the mean"

set branch_delay {}
foreach branch $branches {
  lassign $branch inst input sinks
  dict set branch_delay [$inst getName] [expr {[mean_arrival $sinks] - [arrival [$inst findITerm $input]]}]
}

# Delay line: the spine's tree moves behind a line of buffers at its root until its free flops
# are clocked with the partitions' flops.
puts [format "clock_plan: root buffer input %.1f ps, output %.1f ps" [arrival [$root findITerm A]] [arrival [$root findITerm Y]]]
set pin_arrival [mean_arrival $pins]

# The placement estimate makes the spine's many short tree wires slower than they route, more
# than the legs' few long ones: on runs/top_route_6.rst the routed spine came out 65 ps and the
# legs 24 ps faster than estimated, so a spine balanced here was clocked 41 ps early. From SS
# to FF the spine's buffers also speed up more than the partitions' wire-heavy paths (the
# earliest top pin went from 446.1 to 281.7 ps, the latest partition pin from 568.1 to
# 416.6 ps), so a spine level with the partitions at SS is early at FF. We aim it about 21 ps
# after the partitions' mean at SS, the middle of the offsets at which those spreads keep the
# skew under 100 ps at both corners. The port budgets assume that the top launches no earlier
# than the partitions' mean, and this keeps to it.
set routed_bias 62.0
set target [expr {$pin_arrival + $partition_latency + $routed_bias}]
set moved {}
foreach pin $moved_flops { dict set moved $pin 1 }
set free {}
foreach pin [flop_pins $root_net] {
  if {![dict exists $moved $pin]} { lappend free $pin }
}
summary "spine flops before line" $free
puts [format "clock_plan: partition pins at %.1f ps, their flops at %.1f ps, spine flops at %.1f ps" \
  $pin_arrival $target [mean_arrival $free]]
set taps [list $trunk_net $root_net]
set end_net $root_net
for {set k 0} {$k < 16} {incr k} {
  if {[mean_arrival $free] >= $target - 10} break
  set net [add_buffer clock_line_$k $stage $end_net [expr {$root_x + 1.5 * ($k + 1)}] $root_y]
  move_loads $end_net $net [list clock_leg_root clock_line_$k]
  lappend taps $net
  set end_net $net
  refresh
}
set spine_arrival [mean_arrival $free]
puts [format "clock_plan: %d line buffers, spine flops at %.1f ps against %.1f ps" [expr {[llength $taps] - 1}] \
  $spine_arrival $target]

# Each branch is fed from the tap that clocks its sinks with the free flops, through a buffer
# at the tap and one beside the branch. The first choice assumes 40 ps for the two, and two
# rounds of correction move a branch that is off by more than half a line step.
set feeds {}
foreach branch $branches {
  lassign $branch inst input sinks
  set wanted [expr {$spine_arrival - [dict get $branch_delay [$inst getName]] - 40}]
  set best 0
  for {set k 0} {$k < [llength $taps]} {incr k} {
    set here [arrival [[lindex $taps $k] getFirstOutput]]
    set there [arrival [[lindex $taps $best] getFirstOutput]]
    if {abs($here - $wanted) < abs($there - $wanted)} { set best $k }
  }
  lassign [location $inst] x y
  set pin [$inst findITerm $input]
  $pin disconnect
  set index [llength $feeds]
  set tap_net [lindex $taps $best]
  lassign [location [[$tap_net getFirstOutput] getInst]] tap_x tap_y
  set branch_net [add_buffer clock_branch_$index $stage $tap_net [expr {$tap_x + 1.5}] [expr {$tap_y + 1.0}]]
  set feed_net [add_buffer clock_feed_$index $strong $branch_net [expr {$x - 1.5}] $y]
  $pin connect $feed_net
  lappend feeds [list $sinks clock_branch_$index $best]
}
refresh

set line_step 20.0
if {[llength $taps] > 2} {
  set line_step [expr {([arrival [$end_net getFirstOutput]] - [arrival [$root_net getFirstOutput]]) / ([llength $taps] - 2)}]
}

proc correct_feeds {feeds taps free line_step} {
  for {set round 0} {$round < 2} {incr round} {
    set moved 0
    set updated {}
    foreach entry $feeds {
      lassign $entry sinks branch best
      set error [expr {[mean_arrival $sinks] - [mean_arrival $free]}]
      set other [expr {$best - round($error / $line_step)}]
      set other [expr {max(0, min([llength $taps] - 1, $other))}]
      if {$other != $best && abs($error) > $line_step / 2} {
        set input [[$::plan_block findInst $branch] findITerm A]
        $input disconnect
        $input connect [lindex $taps $other]
        set best $other
        incr moved
      }
      lappend updated [list $sinks $branch $best]
    }
    set feeds $updated
    refresh
    if {!$moved} break
  }
  return $feeds
}
set feeds [correct_feeds $feeds $taps $free $line_step]

# The feeds load the line's taps, which made the spine's flops 13 ps later than the
# partitions' on top_route_5. While they are more than half a step late, the spine's tree
# moves back by one tap, and the later taps stay for the branches that need them. Taking out
# the line's last buffer instead left two SRAMs and their branches 35 ps early, with no later
# tap to move to.
set tree_tap [expr {[llength $taps] - 1}]
while {$tree_tap > 1 && [mean_arrival $free] - $target > $line_step / 2} {
  set from [lindex $taps $tree_tap]
  set to [lindex $taps [expr {$tree_tap - 1}]]
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match clock_line_* $name] || [string match clock_branch_* $name]} continue
    $iterm disconnect
    $iterm connect $to
  }
  puts [format "clock_plan: spine flops at %.1f ps against %.1f ps, tree moved from %s to %s" \
    [mean_arrival $free] $target [$from getName] [$to getName]]
  incr tree_tap -1
  refresh
  set feeds [correct_feeds $feeds $taps $free $line_step]
}

# line buffers at the end that drive nothing
while {[llength $taps] > 2} {
  set last [lindex $taps end]
  set loads 0
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} break
  set buffer [[$last getFirstOutput] getInst]
  puts "clock_plan: [$buffer getName] drives nothing and is taken out"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $last
  set taps [lrange $taps 0 end-1]
}
refresh
puts [format "clock_plan: spine tree on tap %d of %d" $tree_tap [expr {[llength $taps] - 1}]]

summary "spine flops" $free
foreach branch $branches {
  lassign $branch inst input sinks
  summary [$inst getName] $sinks
}
summary "partition pins" $pins
puts [format "clock_plan: partition flops near %.1f ps" [expr {[mean_arrival $pins] + $partition_latency}]]

# Reference clock: the tree builder hangs the PLL's reference pin and the clock mux at the
# south end on the same nets as the reference-clock registers in the west column, 160 um
# north, so their pins saw the whole column's wire (63 ps at TT, runs/top_route_4.rst).
# Registers that lie more than 40 um from another sink of their net move to a buffer at
# their centre, and the long wire then carries one load.
set pending [list [$block findNet ref_clk]]
set index 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {DFF|^SDF} $master] && [$iterm isClocked]} {
      lappend registers $iterm
    } elseif {![string match clkload* [$inst getName]]} {
      lappend others $iterm
    }
  }
  if {![llength $registers] || ![llength $others]} continue
  set xs [lmap pin $registers { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $registers { lindex [$pin getAvgXY] 2 }]
  set x [expr {[mean $xs] / $dbu}]
  set y [expr {[mean $ys] / $dbu}]
  set nearest inf
  foreach pin $others {
    lassign [$pin getAvgXY] found other_x other_y
    set nearest [expr {min($nearest, abs($other_x / $dbu - $x) + abs($other_y / $dbu - $y))}]
  }
  if {$nearest < 40} continue
  set register_net [add_buffer clock_ref_$index $stage $net $x $y]
  foreach pin $registers {
    $pin disconnect
    $pin connect $register_net
  }
  puts [format "clock_plan: %d registers of %s onto clock_ref_%d at (%.1f, %.1f) um, %.1f um from its other sinks" \
    [llength $registers] [$net getName] $index $x $y $nearest]
  incr index
}
