# Top floorplan: PLL in the south-west corner, partitions in mirrored pairs above and
# below the spine, snapshot SRAMs at the spine centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}
proc master_size {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# PLL, pins on its east edge facing the west column
set pll [instances_of $block acq_pll]
place_macro -macro_name [lindex $pll 0] -location [list $core_left $core_bottom] -orientation R0
lassign [master_size $block acq_pll] pll_width pll_height

# Nothing is placed within 8 um of the PLL, and no signal crosses it.
set keep_out 8.0
odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [expr {round(($core_left + $pll_width + $keep_out) * $dbu)}] \
  [expr {round(($core_bottom + $pll_height + $keep_out) * $dbu)}]
set pll_box [[$block findInst [lindex $pll 0]] getBBox]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]
}

# Partitions: u_corr0 and u_corr1 above the spine in R0, u_corr2 and u_corr3 below it
# mirrored, so that every bus edge faces the spine. The east pair stands 8.64 um in from the
# core's east edge, five times 1.728 um, the common period of the placement sites and the
# vertical routing tracks, so that the west pair is 11.22 um from the PLL and every channel
# stays under 12 um. A side that faces only the die edge has no channel.
set partitions [instances_of $block acq_corr]
if {[llength $partitions] != 4} { error "macros.tcl: [llength $partitions] partitions found, 4 expected" }
lassign [master_size $block acq_corr] partition_width partition_height
set channel 10.8
set east_inset 8.64
set east_x [expr {$core_right - $east_inset - $partition_width}]
set west_x [expr {$east_x - $channel - $partition_width}]
set upper_y [expr {$core_top - $partition_height}]
set lower_y $core_bottom
foreach name $partitions x [list $west_x $east_x $west_x $east_x] y [list $upper_y $upper_y $lower_y $lower_y] \
    orientation {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set spine_left [expr {$west_x}]

# Snapshot SRAMs at the spine centre. The first faces east and the second west across the
# broadcast logic between them; the third stands back to back with the second and faces the
# result and code logic east of it.
set snapshot [instances_of $block fakeram7_256x256]
lassign [master_size $block fakeram7_256x256] sram_width sram_height
set gap 21.6
set group_width [expr {3 * $sram_width + $gap}]
set x [expr {($spine_left + $east_x + $partition_width - $group_width) / 2}]
set y [expr {$core_middle - $sram_height / 2}]
place_macro -macro_name [lindex $snapshot 0] -location [list $x $y] -orientation MY
set x [expr {$x + $sram_width + $gap}]
place_macro -macro_name [lindex $snapshot 1] -location [list $x $y] -orientation R0
set x [expr {$x + $sram_width}]
place_macro -macro_name [lindex $snapshot 2] -location [list $x $y] -orientation MY

# result table one gap east of the third SRAM, pins facing west, next to the result logic
set table [instances_of $block fakeram_256x64]
lassign [master_size $block fakeram_256x64] table_width table_height
set x [expr {$x + $sram_width + $gap}]
place_macro -macro_name [lindex $table 0] -location [list $x [expr {$core_middle - $table_height / 2}]] -orientation R0
