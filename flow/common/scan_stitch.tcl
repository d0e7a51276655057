# Stitch the scan chains by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} { dict set inputs $k $bterm }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> k]} { dict set outputs $k $bterm }
}

# Each flop belongs to the first domain of SCAN_DOMAINS (root:chain,chain ...) whose clock
# root its clock pin reaches, back through buffers, gates and the clock mux.
set domains {}
foreach entry $::env(SCAN_DOMAINS) {
  lassign [split $entry :] root chains
  dict set domains $root [split $chains ,]
}

set ::scan_clock_roots {}
proc clock_roots {net} {
  upvar #0 scan_clock_roots roots_of
  set key [$net getName]
  if {[dict exists $roots_of $key]} { return [dict get $roots_of $key] }
  dict set roots_of $key {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend roots [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend roots "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set gate [string match ICG* [$master getName]]
    if {!$gate && [$inst findITerm CLK] ne "NULL"} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {$gate && [[$input getMTerm] getName] ne "CLK"} continue
      lappend roots {*}[clock_roots [$input getNet]]
    }
  }
  dict set roots_of $key [lsort -unique $roots]
  return [dict get $roots_of $key]
}

# flops with their centres, by domain
set by_domain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set roots [clock_roots [[$inst findITerm CLK] getNet]]
  set domain ""
  foreach root [dict keys $domains] {
    if {$root in $roots} {
      set domain $root
      break
    }
  }
  if {$domain eq ""} { error "scan_stitch.tcl: [$inst getName] is clocked from '$roots', in no scan domain" }
  set box [$inst getBBox]
  dict lappend by_domain $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chains of a domain take equal shares of its flops in strips from west to east. Each
# runs north through the west half of its strip and back south through the east half, so
# that both ends lie near the scan pins on the south edge.
set band [expr {round(2.16 * $dbu)}]
proc serpentine {flops band descending} {
  set rows {}
  foreach flop $flops { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
  set order {}
  set flip 0
  foreach row [lsort -integer {*}[expr {$descending ? "-decreasing" : ""}] [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$flip} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set flip [expr {!$flip}]
  }
  return $order
}

set chain_of {}
dict for {domain flops} $by_domain {
  set chains [dict get $domains $domain]
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set count [llength $chains]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set chain [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 0] \
      [serpentine [lrange $strip $half end] $band 1]]

    # A chain must not end on the first stage of a synchronizer, so such flops start it
    # instead. A synchronizer's stages lie side by side, so more than one can be last.
    set turns 0
    while {[string match *stage1* [[lindex $chain end 0] getName]] && $turns < [llength $chain]} {
      set chain [concat [lrange $chain end end] [lrange $chain 0 end-1]]
      incr turns
    }
    if {$turns == [llength $chain]} {
      error "scan_stitch.tcl: chain [lindex $chains $i] holds only synchronizer first stages"
    }
    dict set chain_of [lindex $chains $i] $chain
  }
}

# A scan input that reads nothing yet has no port buffer from the floorplan, so the chain gets
# one of its own beside the pin, as each scan output does below.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
dict for {k chain} $chain_of {
  set input [dict get $inputs $k]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$k]
    $input connect $previous
  }
  if {[llength [$previous getITerms]] == 0} {
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$k]
    set chain_net [odb::dbNet_create $block scan_in_chain_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $chain_net
    lassign [$input getFirstPinLocation] found x y
    if {!$found} { lassign [[lindex $chain 0 0] getLocation] x y }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $chain_net
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output leaves its tie for a buffer of its own, fed by the chain's last flop. An
  # old port buffer in front of the tie goes too, because its dangling net keeps the port's
  # name and reads as a second driver.
  set output [dict get $outputs $k]
  set old [$output getNet]
  $output disconnect
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$k]
  set port_net [odb::dbNet_create $block scan_out_port_$k]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  lassign [$output getFirstPinLocation] found x y
  if {!$found} { lassign [[lindex $chain end 0] getLocation] x y }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set pin [lindex [$old getITerms] 0]
    set driver [$pin getInst]
    set master [[$driver getMaster] getName]
    if {![$pin isOutputSignal] || (![string match TIE* $master] && ![string match BUF* $master])} break
    set input "NULL"
    if {[string match BUF* $master]} { set input [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  puts "scan_stitch: chain $k has [llength $chain] flops"
}
