# Partition clock plan: SRAM clock taps and scan order after the tree

# cts_post.tcl hangs each SRAM's clock buffer one level above its nearest leaf, which left the
# SRAM clock pins 20 to 80 ps after the registers' mean. The SRAMs need 50 ps of hold, so the
# engine's write data and addresses took hundreds of hold buffers. Each SRAM buffer is now fed
# through a small buffer placed at a tap higher up its branch, chosen so that the SRAM pin
# arrives nearest the earliest register. The small buffer keeps the long wire to the SRAM off
# the register tree's upper nets, whose load would delay the free registers against the
# engine's gated ones. Moving a tap changes the wire, so the choice is made three times.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set target [tcl::mathfunc::min {*}$register_arrivals]
puts [format "clock_plan: earliest register at %.1f ps" $target]

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set tap_guess 20
set branches [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_sram_* [$buffer getName]]} continue
    set input [$buffer findITerm A]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set sram_pin $iterm }
    }
    set now [arrival $sram_pin]
    set index [string range [$buffer getName] [string length clkbuf_sram_] end]
    set tap_buffer [$block findInst clkiso_sram_$index]

    # delay from the tap's driver to the SRAM pin, which a move keeps roughly
    if {$tap_buffer eq "NULL"} {
      set tap [$input getNet]
    } else {
      set tap [[$tap_buffer findITerm A] getNet]
    }
    set driver [$tap getFirstOutput]
    set offset [expr {$now - [arrival $driver]}]
    set expected $now
    if {$tap_buffer eq "NULL"} {
      set offset [expr {$offset + $tap_guess}]
      set expected [expr {$now + $tap_guess}]
    }

    # candidates: the first tap and every buffered net above it
    if {![dict exists $branches $index]} {
      set branch [list $tap]
      while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set up [[[$driver getInst] findITerm A] getNet]
        set driver [$up getFirstOutput]
        if {$driver eq "NULL"} break
        lappend branch $up
      }
      dict set branches $index $branch
    }
    set best $tap
    foreach net [dict get $branches $index] {
      set predicted [expr {[arrival [$net getFirstOutput]] + $offset}]
      if {abs($predicted - $target) < abs($expected - $target)} {
        set best $net
        set expected $predicted
      }
    }

    if {$tap_buffer eq "NULL"} {
      set tap_buffer [odb::dbInst_create $block $tap_master clkiso_sram_$index]
      set tap_net [odb::dbNet_create $block clknet_iso_sram_$index]
      $tap_net setSigType CLOCK
      $input disconnect
      $input connect $tap_net
      [$tap_buffer findITerm Y] connect $tap_net
      [$tap_buffer findITerm A] connect $best
    } elseif {$best ne $tap} {
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect $best
    }
    lassign [[$best getFirstOutput] getAvgXY] found x y
    $tap_buffer setLocation $x $y
    $tap_buffer setPlacementStatus PLACED
    puts [format "clock_plan: pass %d, SRAM %s from %s, %.1f ps now, %.1f ps expected" $pass $index \
      [$best getName] $now $expected]
  }
  estimate_parasitics -placement
}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_sram_* [$buffer getName]]} continue
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { puts [format "clock_plan: %s at %.1f ps" [pin_name $iterm] [arrival $iterm]] }
  }
}

# Scan chains are stitched by location before the tree, so a chain hops between leaves of the
# tree in nearly every step and each hop between a late and an early leaf needs hold buffers.
# Each chain keeps its flops and its ends, and takes them leaf by leaf: the leaves in the order
# of their middle flop on the old chain, and the flops of a leaf in their old order. A chain
# still ends on no synchronizer's first stage.
proc scan_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return $inst }
    if {![string match BUF* $master] || [string match scan_in_buffer_* [$inst getName]]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
}

set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq "NULL"} {
    lappend heads [list $inst [[$inst findITerm SI] getNet]]
  } else {
    dict set next [$source getName] $inst
  }
}

foreach head $heads {
  lassign $head first source_net
  set chain [list $first]
  set inst $first
  while {[dict exists $next [$inst getName]]} {
    set inst [dict get $next [$inst getName]]
    lappend chain $inst
  }
  set last $inst

  set leaves [dict create]
  set position 0
  foreach inst $chain {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    incr position
  }
  set keyed {}
  dict for {leaf members} $leaves {
    lappend keyed [list [lindex $members [expr {[llength $members] / 2}] 0] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    foreach member [lindex $entry 1] { lappend order [lindex $member 1] }
  }
  set turns 0
  while {[string match *stage1* [[lindex $order end] getName]] && $turns < [llength $order]} {
    set order [concat [lrange $order end end] [lrange $order 0 end-1]]
    incr turns
  }

  set out_pins {}
  foreach iterm [[[$last findITerm QN] getNet] getITerms] {
    if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} { lappend out_pins $iterm }
  }
  if {[llength $out_pins] != 1} {
    error "clock_plan: the chain that ends at [$last getName] has no scan output buffer on its last flop"
  }

  set previous $source_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_pin [lindex $out_pins 0]
  $out_pin disconnect
  $out_pin connect $previous
  puts "clock_plan: chain from [$first getName], [llength $order] flops on [dict size $leaves] leaves"
}

# buffers that only drove a scan input before
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getSigType] ne "CLOCK"} {
      puts "clock_plan: [$inst getName] drives nothing now and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
estimate_parasitics -placement
