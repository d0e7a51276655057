# Top power grid: rails and straps up to M7 for the logic, M8 and M9 for the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
global_connect

# PLL supply area: the PLL and its keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round(8.0 * $dbu)}]
set core [$block getCoreArea]
set pll_area [odb::dbRegion_create $block pll_supply]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_pll"} continue
  set box [$inst getBBox]
  odb::dbBox_create $pll_area \
    [expr {max([$box xMin] - $keep_out, [$core xMin])}] [expr {max([$box yMin] - $keep_out, [$core yMin])}] \
    [expr {min([$box xMax] + $keep_out, [$core xMax])}] [expr {min([$box yMax] + $keep_out, [$core yMax])}]
}

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_supply -power VDD_PLL -ground VSS

# standard cells up to M6, M7 to M9 across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513 -nets {VDD VSS}
# M7 pairs repeat at a quarter of the M8 and M9 pitch. Each partition's current enters the top
# at its M6 pins through the M7 straps that cross them, and most of the top's drop lies in
# those few vias and strap lengths next to the partition's centre: on the routed top, every
# standard cell saw at most 0.67 % and the partitions' centres 1.4 to 2.0 %. Halving the M7
# pitch once already took VSS from 2.41 to 2.02 %. M7 carries little signal wiring at the top.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 2.1875 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.775 -pitch 8.75 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.775 -pitch 8.75 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider via spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 pins join the M7 straps that cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells acq_corr
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM rails are on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PLL: dense M5 across its rails, M6 and M7 only in the keep-out beside it, and M8 and M9
# on the core's pitch so that its bump fits the same pattern. pdngen refuses a macro grid on
# the PLL, whose abstract bars M6 and M7 over its rails (PDN-0006), and it stays out of the
# M5 blockage that keeps signals off the PLL. So pdn_pll.tcl draws the M5 over the PLL and
# its cuts to the rails after pdngen, and joins this VSS to the core's.
define_pdn_grid -name pll -voltage_domains PLL
add_pdn_stripe -grid pll -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.3 -nets {VDD_PLL VSS}
add_pdn_stripe -grid pll -layer M6 -width 0.544 -spacing 0.2 -pitch 2.16 -offset 0.5 -nets {VDD_PLL VSS}
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 0.32 -pitch 2.16 -offset 0.5 -nets {VDD_PLL VSS}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 2.775 -pitch 8.75 -offset 2.0 -nets {VDD_PLL VSS}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 2.775 -pitch 8.75 -offset 2.0 -nets {VDD_PLL VSS}
add_pdn_connect -grid pll -layers {M5 M6}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}
