# After the clock tree: SRAMs onto its leaves, constraints with the tree, timing repair

# leaf nets of the tree below one root net that clock flops, each with the net one level up
# and the leaf driver's location
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$iterm isClocked] && [regexp {DFF|^SDF} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set parent [[[$driver getInst] findITerm A] getNet]
        lappend leaves [list $net $parent {*}[$driver getAvgXY]]
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, so that its pin sees a short wire
# and a clean edge. The buffer takes the place of a leaf buffer: it is driven from the net one
# level above the nearest leaf, because the wire to the SRAM adds about as much as that level.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set index 0
foreach entry $::acq_sram_clocks {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  lassign [$pin getAvgXY] found x y
  set best $root
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    lassign $leaf net parent ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }

  set macro [$pin getInst]
  set box [$macro getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -3000 : 3000}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x + $outward}] $y
  $buffer setPlacementStatus PLACED
  puts "cts_post: [$macro getName]/clk by clkbuf_sram_$index from [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr index
}

# Port delays now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the level's own clock plan, which times its changes
if {[info exists ::env(ACQ_CLOCK_PLAN)] && $::env(ACQ_CLOCK_PLAN) ne ""} {
  source $::env(ACQ_CLOCK_PLAN)
}
global_connect
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
