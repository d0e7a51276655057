# SRAM columns at the west and east ends, pins facing the datapath in the middle

set block [ord::get_db_block]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend rams [$inst getName] }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 8} {
  error "macros.tcl: [llength $rams] fakeram_256x64 found, 8 expected"
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set ram_width 16.72
set ram_height 42.0

# The outer column's pins face the back of the inner one, so a channel between them
# carries those pins up to M5 and M6. The row halo (MACRO_ROWS_HALO_X) covers the whole
# channel, so it holds no cells.
set channel 4.32
set columns [list \
  [list $core_left MY] \
  [list [expr {$core_left + $ram_width + $channel}] MY] \
  [list [expr {$core_right - 2 * $ram_width - $channel}] R0] \
  [list [expr {$core_right - $ram_width}] R0]]

# Two high at the north edge, leaving the south strip to the ingest logic. Each SRAM sits on
# a multiple of 2.16 um, so that its pins lie on the M4 tracks (48 nm pitch) and its edges on
# the rows. Stacked flush, the upper SRAM's lowest read-data pin left no legal M4 spacing to
# the lower one's obstruction, so the two are kept 1.2 um apart.
set grid 2.16
set upper [expr {floor(($core_top - $ram_height) / $grid) * $grid}]
set lower [expr {floor(($upper - $ram_height - 1.0) / $grid) * $grid}]
set rows [list $lower $upper]

set index 0
foreach column $columns {
  lassign $column x orientation
  foreach y $rows {
    place_macro -macro_name [lindex $rams $index] -location [list $x $y] -orientation $orientation
    incr index
  }
}
