# Static drop on VDD_PLL from its bump to the PLL at the PLL's rated power

source [file join [file dirname [info script]] common.tcl]

set power_mw [check::setting PLL_POWER_MW 2.5]

check::run pll_rail_drop 2% {
  set limit 2.0
  set supply 0.7
  set block [check::read_layout [check::setting CHECK_DEF]]
  set pll [check::pll $block]
  set pll_box [check::box_um [$pll getBBox]]
  set net [$block findNet VDD_PLL]
  if {$net eq "NULL"} {
    error "no VDD_PLL net"
  }

  # Bump
  # The supply pin step puts the rail's one bump over the middle of the PLL, as a pad on the
  # M9 straps; the analysis feeds the net there.
  set pads {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "VDD_PLL pin on [[$box getTechLayer] getName], not on the M9 straps"
        }
        lappend pads [check::box_um $box]
      }
    }
  }
  if {![llength $pads]} {
    error "VDD_PLL has no bump pin"
  }
  set xs {}
  set ys {}
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set bump_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set bump_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign $pll_box px0 py0 px1 py1
  puts [format "bump at (%.2f, %.2f) um on %d M9 straps; PLL centre (%.2f, %.2f)" $bump_x $bump_y \
    [llength $pads] [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
  if {$bump_x < $px0 || $bump_x > $px1 || $bump_y < $py0 || $bump_y > $py1} {
    error "the VDD_PLL bump is not over the PLL"
  }

  # Straps
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers {}
  foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getName] ne "VDD_PLL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![llength $pin_layers]} {
    error "frc_pll has no VDD_PLL pin"
  }
  puts "VDD_PLL straps by layer: $layers; PLL supply pin shapes on [lsort -unique $pin_layers]"

  # Resistance and load
  # The platform gives M8 and M9 no resistance, so the flow's layer settings, which add them,
  # are read before the analysis.
  define_corners tt
  read_liberty -corner tt macros/frc_pll_tt.lib
  set ::env(PLATFORM_DIR) [check::platform_dir]
  source flow/set_rc.tcl
  set_pdnsim_net_voltage -net VDD_PLL -voltage $supply
  set_pdnsim_inst_power -inst u_pll -power [expr {$power_mw / 1000.0}]

  # Analysis
  set voltages [file join [check::setting CHECK_DIR .] pll_rail_voltage.csv]
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid -net VDD_PLL -voltage_file $voltages} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "analyze_power_grid: $message"
  }
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $text -> drop]} {
    error "no worst-case drop in the analysis report"
  }
  puts [format "analysis: OpenROAD analyze_power_grid, %g mW at %g V, fed at the bump" $power_mw $supply]
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "worst drop %.3f mV" [expr {1000.0 * $drop}]]
  check::result [expr {$percent <= $limit}] [format "%.2f%%" $percent]
}
