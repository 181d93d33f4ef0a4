# Power grid: cell rails, via stacks, and M8 and M9 straps over the L; the PLL's own supply

source [file join [file dirname [info script]] l_shape.tcl]
lassign [l_core] core_x0 core_y0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# M9 straps: VDD and VSS alternate every 2.7 um, so that even the narrowest register file
# (6.08 um) lies under a strap of each net.
set strap_width 1.0
set strap_pitch 5.4
set strap_offset 2.3

# M8 straps run along the rows, one halfway between each two rails, VDD and VSS in turn. There
# the via stacks from the rails pass beside them; over a rail a strap would cut that rail off
# from the M9 straps. Together they carry current sideways between the M9 straps, which the
# bumps feed only under their pads.
set mesh_width 0.1
set mesh_pitch 0.54
set mesh_offset 0.135

# Core grid
# Every rail joins each M9 strap of its net that crosses it through a single-cut via stack. A
# stack as wide as the strap would close the signal tracks of M3 to M7 under it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -starts_with POWER -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -starts_with POWER -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs and register files: their rails on M4 join the M9 straps above them. The wide cut
# pitch keeps the stacked cut arrays clear of the spacing rule of V6.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch 0.114

# PLL
# Its grid covers the keep-out, so the core grid stops there. Its VSS straps take the columns of
# the core's VSS straps, so that the supply pin step can join the two grounds across the
# keep-out; the VDD_PLL straps between them stay over the PLL.
set pll_keep_out $::env(PLL_KEEP_OUT)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pll_x0 [expr {double([[[[ord::get_db_block] findInst u_pll] getBBox] xMin]) / $dbu}]
set vss_column [expr {$core_x0 + $strap_offset + $strap_pitch / 2}]
set pll_vss_offset [expr {fmod($vss_column - $pll_x0 + 2 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name pll -macro -instances {^u_pll$} -voltage_domains CORE -halo $pll_keep_out
add_pdn_stripe -grid pll -layer M9 -width $strap_width -pitch $strap_pitch -offset $pll_vss_offset \
  -nets VSS
add_pdn_stripe -grid pll -layer M9 -width $strap_width -pitch $strap_pitch \
  -offset [expr {fmod($pll_vss_offset + $strap_pitch / 2, $strap_pitch)}] -nets VDD_PLL
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
