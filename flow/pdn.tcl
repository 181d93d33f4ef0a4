# Power grid: cell rails, via stacks and M9 straps over the L; the PLL's own supply
# The M8 lines, the straps over cell-free channels and the thinning of the rail stacks follow
# in the post-grid step (rail_lines.tcl), because they depend on the built grid.

source [file join [file dirname [info script]] l_shape.tcl]
lassign [l_core] core_x0 core_y0

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# M9 straps
# M9 carries all current away from the bumps at 0.4 ohm a square, so it is nearly solid: VDD
# and VSS straps of 0.49 um alternate every 0.54 um. Below 0.5 um of width the spacing rule is
# 40 nm, and each strap stays narrower than the 640 nm that M7 pads of its via stacks may have.
set ::strap_width 0.49
set ::strap_pitch 1.08
set ::strap_offset 0.0

# Core grid
# Every rail crossing an M9 strap of its net gets a single-cut stack here; the post-grid step
# keeps one stack in five, so that M3 to M7 keep their tracks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::strap_width -pitch $::strap_pitch -offset $::strap_offset \
  -spacing [expr {$::strap_pitch / 2 - $::strap_width}] -starts_with POWER -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# SRAMs and register files
# Their rails on M4 get a stack under every M9 strap of their net. The wide cut pitch keeps the
# stacked cut arrays clear of the spacing rule of V6. The post-grid step moves each stack above
# V4 onto the M8 line of its net.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch 0.114

# PLL
# Its grid covers the keep-out, so the core grid stops there. Its VSS straps are centred on
# core VSS straps, so that the supply pin step can join the two grounds across the keep-out;
# the VDD_PLL straps between them stay over the PLL.
set pll_strap_width 1.0
set pll_strap_pitch 5.4
set pll_keep_out $::env(PLL_KEEP_OUT)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pll_x0 [expr {double([[[[ord::get_db_block] findInst u_pll] getBBox] xMin]) / $dbu}]
set vss_centre [expr {$core_x0 + $::strap_offset + $::strap_pitch / 2}]
set pll_vss_offset [expr {fmod($vss_centre - $pll_x0 + 2 * $pll_strap_pitch, $pll_strap_pitch)}]
define_pdn_grid -name pll -macro -instances {^u_pll$} -voltage_domains CORE -halo $pll_keep_out
add_pdn_stripe -grid pll -layer M9 -width $pll_strap_width -pitch $pll_strap_pitch -offset $pll_vss_offset \
  -nets VSS
add_pdn_stripe -grid pll -layer M9 -width $pll_strap_width -pitch $pll_strap_pitch \
  -offset [expr {fmod($pll_vss_offset + $pll_strap_pitch / 2, $pll_strap_pitch)}] -nets VDD_PLL
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
