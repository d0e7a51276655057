# Ahead of the clock tree

# The tree is routed on M5 and above, whose resistance is far below the platform's clock
# wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the registers. Their clock pins leave the tree here and join its leaves afterwards.
# The partitions' clock pins leave it too, for legs of their own (flow/acq_top/clock_plan.tcl).
set ::acq_sram_clocks {}
set ::acq_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
    lappend ::acq_sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  } elseif {$master eq "acq_corr"} {
    set pin [$inst findITerm clk]
    lappend ::acq_partition_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts_pre: [llength $::acq_sram_clocks] SRAM and [llength $::acq_partition_clocks] partition clock pins taken off the tree"

# the level's own clock trunk
if {[info exists ::env(ACQ_CLOCK_TRUNK)] && $::env(ACQ_CLOCK_TRUNK) ne ""} {
  source $::env(ACQ_CLOCK_TRUNK)
}
