# Top pins: host interfaces on the west edge, reference clock and test on the south edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places names on every fourth track of layer, the first at start (um) along the edge.
proc place_row {block names edge layer_name start} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length 0.288
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set index 0
  while {[lindex $tracks $index] < $start * $dbu} { incr index }
  foreach name $names {
    set position [expr {double([lindex $tracks $index]) / $dbu}]
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer_name -location [list [expr {$length / 2}] $position] \
        -pin_size [list $length $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $position [expr {$length / 2}]] \
        -pin_size [list $width $length] -force_to_die_boundary
    }
    incr index 4
  }
}

set die [$block getDieArea]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# samples below the register port, both centred on the spine
set west [ports_matching $block {rst_n fe_clk fe_rst_n fe_valid fe_i* fe_q* reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_err reg_rdata* irq}]
place_row $block $west west M4 [expr {$middle - [llength $west] * 4 * 0.048 / 2}]

# The macros are placed after the pins, so their positions follow from the core and the
# masters here, as flow/acq_top/macros.tcl sets them.
set core [$block getCoreArea]
set pll [[ord::get_db] findMaster acq_pll]
set partition [[ord::get_db] findMaster acq_corr]

# reference clock just east of the PLL keep-out
place_row $block ref_clk south M5 [expr {double([$core xMin] + [$pll getWidth]) / $dbu + 8.5}]

# test ports under the channel between the lower partitions
set test [ports_matching $block {test_mode scan_en scan_in* scan_out*}]
set channel_centre [expr {double([$core xMax] - [$partition getWidth]) / $dbu - 8.64 - 10.8 / 2}]
place_row $block $test south M5 [expr {$channel_centre - [llength $test] * 4 * 0.048 / 2}]

set placed [llength [concat $west ref_clk $test]]
set all_ports [ports_matching $block {*}]
if {[llength $all_ports] != $placed} { error "pins.tcl: [llength $all_ports] ports, $placed placed" }
