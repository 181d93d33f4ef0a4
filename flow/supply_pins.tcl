# PLL ground join and supply pins under the bumps

source [file join [file dirname [info script]] l_shape.tcl]
lassign [l_core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[$block getTech] findLayer M9]
set pll_box [[$block findInst u_pll] getBBox]
set keep_out [expr {round($::env(PLL_KEEP_OUT) * $dbu)}]

proc straps {net layer} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend found $box
      }
    }
  }
  return $found
}

# Ground join
# Each VSS strap over the PLL is carried up across the keep-out to the core VSS strap that
# starts above it, centred in the same column. The join keeps the width of the PLL's strap up to
# 0.5 um short of the core strap, which carries the PLL's ground current with half the drop.
set joins 0
set vss_straps [straps VSS $m9]
foreach low $vss_straps {
  if {[$low xMin] < [$pll_box xMin] || [$low yMax] > [$pll_box yMax]} {
    continue
  }
  foreach high $vss_straps {
    if {[$high xMin] >= [$low xMin] && [$high xMax] <= [$low xMax] && [$high yMin] >= [$pll_box yMax] + $keep_out} {
      set neck [expr {[$high yMin] - round(0.5 * $dbu)}]
      odb::dbSBox_create [$low getSWire] $m9 [$low xMin] [$low yMax] [$low xMax] $neck STRIPE
      odb::dbSBox_create [$low getSWire] $m9 [$high xMin] $neck [$high xMax] [$high yMin] STRIPE
      incr joins
      break
    }
  }
}
if {$joins == 0} {
  error "supply pins: no VSS strap over the PLL lines up with a core VSS strap"
}
puts "PLL ground joined to the core grid by $joins M9 straps"

# Supply pins
# VDD and VSS bumps stand on 40 um arrays, offset from each other by half a pitch in both
# directions, and none over the notch or the PLL keep-out. A bump's pin is its 16 um pad on the M9 straps of its net.
set bump_pitch 40.0
set pad [expr {round(16.0 * $dbu)}]

proc inside_l {x0 y0 x1 y1} {
  upvar core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1 notch_x notch_x notch_y notch_y
  expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1
        && ($x1 <= $notch_x || $y1 <= $notch_y)}
}

proc add_pin {net name x y} {
  upvar pad pad m9 m9 dbu dbu
  set block [ord::get_db_block]
  set x0 [expr {round($x * $dbu) - $pad / 2}]
  set y0 [expr {round($y * $dbu) - $pad / 2}]
  set x1 [expr {$x0 + $pad}]
  set y1 [expr {$y0 + $pad}]
  set boxes {}
  foreach strap [straps $net $m9] {
    set left [expr {max($x0, [$strap xMin])}]
    set right [expr {min($x1, [$strap xMax])}]
    set bottom [expr {max($y0, [$strap yMin])}]
    set top [expr {min($y1, [$strap yMax])}]
    if {$left < $right && $bottom < $top} {
      lappend boxes [list $left $bottom $right $top]
    }
  }
  if {![llength $boxes]} {
    return 0
  }
  set net_object [$block findNet $net]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net_object $name]
    $term setIoType INOUT
    $term setSigType [$net_object getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  foreach box $boxes {
    odb::dbBox_create $pin $m9 {*}$box
  }
  $pin setPlacementStatus FIRM
  return 1
}

set keep_x0 [expr {double([$pll_box xMin] - $keep_out) / $dbu}]
set keep_y1 [expr {double([$pll_box yMax] + $keep_out) / $dbu}]
set half_pad 8.0

# Array origin
# The hottest macros are the register files and candidate RAMs against the notch wall at the
# top of the upper arm, and the FIFO register files on the left edge. A VSS column stands as
# close to the notch wall as the core allows, with the VDD columns half a pitch to its left,
# and the lowest VDD row stands on the bottom edge of the core, which puts a VDD row at the top
# of the upper arm and a VSS row through the middle of the register file by the wall.
set vss_x [expr {$notch_x - $half_pad - 0.01}]
set vdd_x [expr {fmod($vss_x - $bump_pitch / 2 - $core_x0 - $half_pad, $bump_pitch) + $core_x0 + $half_pad}]
set vdd_y [expr {$core_y0 + $half_pad + 0.01}]
foreach {net first_x first_y} [list VDD $vdd_x $vdd_y VSS [expr {$vdd_x + $bump_pitch / 2}] [expr {$vdd_y + $bump_pitch / 2}]] {
  set count 0
  for {set x $first_x} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
      set pad_x0 [expr {$x - $half_pad}]
      set pad_y0 [expr {$y - $half_pad}]
      set pad_x1 [expr {$x + $half_pad}]
      set pad_y1 [expr {$y + $half_pad}]
      if {![inside_l $pad_x0 $pad_y0 $pad_x1 $pad_y1]} {
        continue
      }
      if {$pad_x1 > $keep_x0 && $pad_y0 < $keep_y1} {
        continue
      }
      incr count [add_pin $net $net $x $y]
    }
  }
  puts "$net: $count bumps"
}

# VDD_PLL has one bump over the middle of the PLL.
set pll_x [expr {0.5 * ([$pll_box xMin] + [$pll_box xMax]) / $dbu}]
set pll_y [expr {0.5 * ([$pll_box yMin] + [$pll_box yMax]) / $dbu}]
if {![add_pin VDD_PLL VDD_PLL $pll_x $pll_y]} {
  error "supply pins: no VDD_PLL strap under the PLL bump"
}
