# Post-grid steps: strap ends over cell-free channels, thinning of the rail stacks, M8 lines,
# then the supply pins

source [file join [file dirname [info script]] l_shape.tcl]
lassign [l_core] core_x0 core_y0 core_x1 core_y1 notch_x notch_y

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set pll_box [[$block findInst u_pll] getBBox]
set keep [expr {round($::env(PLL_KEEP_OUT) * $dbu)}]

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  list [$via getBottomLayer] [$via getTopLayer]
}

# Straps over the whole L
# The grid builder trims straps past their last via, so none would cross the channels between
# the luma RAMs, where no rows lie. The M8 lines below need them there.
set half [expr {round($::strap_width * $dbu / 2)}]
set added 0
foreach {net_name first} [list VDD $::strap_offset VSS [expr {$::strap_offset + $::strap_pitch / 2}]] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set x [expr {$core_x0 + $first}]} {$x <= $core_x1} {set x [expr {$x + $::strap_pitch}]} {
    set centre [expr {round($x * $dbu)}]
    set x0 [expr {$centre - $half}]
    set x1 [expr {$centre + $half}]
    set y0 [expr {round($core_y0 * $dbu)}]
    set y1 [expr {round(($x1 > $notch_x * $dbu ? $notch_y : $core_y1) * $dbu)}]
    if {$x1 > [$pll_box xMin] - $keep} { set y0 [expr {[$pll_box yMax] + $keep}] }
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
    incr added
  }
}
puts "M9 straps drawn over the L: $added"

# Rail stacks
# One stack in five is kept along each rail, every 5.4 um, as in a grid of wider straps. A
# stack is a via and a pad on each layer from M2 to M9, all centred on the same point. The
# rails' own M1 via arrays may share that centre and stay.
set stack_every 5
set removed 0
foreach {net_name first} [list VDD $::strap_offset VSS [expr {$::strap_offset + $::strap_pitch / 2}]] {
  set net [$block findNet $net_name]
  set drop [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [[lindex [via_layers $box] 0] getName] ne "M2"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set index [expr {round((double($x) / $dbu - $core_x0 - $first) / $::strap_pitch)}]
      if {$index % $stack_every != 0} { dict set drop "$x $y" 1 }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[[lindex [via_layers $box] 0] getName] eq "M1"} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8}} {
        continue
      }
      set key "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      if {[dict exists $drop $key]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Rail stacks thinned: $removed vias and pads removed"

# M8 lines
# Each M4 rail of a macro gets an M8 line of its own net on top, which starts a few microns left
# of the macro and runs right to the edge of the core. Each rail of the rows gets one too, up to
# the macros. Lines of one net merge where they overlap, and the M9 straps join them, so current
# flows sideways on M8 across the whole block. A line is cut where a stack or a line of the other
# net passes.
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set row_line 200
set reach [expr {round(5.0 * $dbu)}]
set clearance 80

proc line_via {block width height} {
  set name "frc_v89_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set tech [$block getTech]
  set via [odb::dbVia_create $block $name]
  set pitch 97
  set cut 40
  set columns [expr {($width - 2 * 20 - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * 20 - $cut) / $pitch + 1}]
  set x0 [expr {-(($columns - 1) * $pitch + $cut) / 2}]
  set y0 [expr {-(($rows - 1) * $pitch + $cut) / 2}]
  odb::dbBox_create $via [$tech findLayer M8] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
  odb::dbBox_create $via [$tech findLayer M9] [expr {-$width / 2}] [expr {-$height / 2}] [expr {$width / 2}] [expr {$height / 2}]
  set v8 [$tech findLayer V8]
  for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
      set x [expr {$x0 + $c * $pitch}]
      set y [expr {$y0 + $r * $pitch}]
      odb::dbBox_create $via $v8 $x $y [expr {$x + $cut}] [expr {$y + $cut}]
    }
  }
  return $via
}

# x extent of the core at height y, short of the PLL keep-out
proc core_span {y height} {
  upvar core_x0 lx0 core_x1 lx1 notch_x lnx notch_y lny dbu dbu pll_box pll_box keep keep
  set x0 [expr {round($lx0 * $dbu)}]
  set x1 [expr {round(($y + $height / 2 > $lny * $dbu ? $lnx : $lx1) * $dbu)}]
  if {$y - $height / 2 < [$pll_box yMax] + $keep} { set x1 [expr {min($x1, [$pll_box xMin] - $keep)}] }
  list $x0 $x1
}

# Pieces left between the gaps, from x0 to the core's edge at x1
proc pieces {x0 x1 gaps} {
  set result {}
  set start $x0
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap g0 g1
    if {$g1 <= $x0} continue
    if {$g0 >= $x1} break
    if {$g0 > $start} { lappend result [list $start $g0] }
    set start [expr {max($start, $g1)}]
  }
  if {$x1 > $start} { lappend result [list $start $x1] }
  return $result
}

# Shapes of the other net that a line at y0..y1 must clear
proc gaps_for {net_name y0 y1 margin} {
  upvar obstacles obstacles clearance clearance
  set gaps {}
  foreach shape $obstacles {
    lassign $shape other sx0 sy0 sx1 sy1
    if {$other eq $net_name} continue
    if {$sy1 + $clearance <= $y0 || $sy0 - $clearance >= $y1} continue
    lappend gaps [list [expr {$sx0 - $margin}] [expr {$sx1 + $margin}]]
  }
  return $gaps
}

# Existing straps, V8 cuts, stack pads and rails
set obstacles {}
set rail_y [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  set cuts($net_name) [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$top eq $m9} {
          dict lappend cuts($net_name) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$top eq $m9 || $bottom eq $m8 || $top eq $m8} {
          lappend obstacles [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_y [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
      } elseif {[$box getTechLayer] eq $m9 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set lines 0
set joins 0
proc draw_line {net_name x0 x1 y height {obstacle 1}} {
  upvar block block m8 m8 straps straps cuts cuts lines lines joins joins obstacles obstacles
  set y0 [expr {$y - $height / 2}]
  set y1 [expr {$y + $height / 2}]
  set places {}
  foreach strap $straps($net_name) {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 < $x0 || $sx1 > $x1 || $sy0 > $y0 || $sy1 < $y1} continue
    set xc [expr {($sx0 + $sx1) / 2}]
    set clear 1
    if {[dict exists $cuts($net_name) $xc]} {
      foreach cy [dict get $cuts($net_name) $xc] {
        if {abs($cy - $y) < 300} { set clear 0 }
      }
    }
    if {$clear} { lappend places [list $xc [expr {$sx1 - $sx0}]] }
  }
  if {![llength $places]} { return }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
  if {$obstacle} { lappend obstacles [list $net_name $x0 $y0 $x1 $y1] }
  incr lines
  foreach place $places {
    lassign $place xc width
    odb::dbSBox_create $swire [line_via $block $width $height] $xc $y STRIPE
    dict lappend cuts($net_name) $xc $y
    incr joins
  }
}

# Macro lines
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "frc_pll"} continue
  set bbox [$inst getBBox]
  lappend macro_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set height [expr {[string match fakeregfile* [$master getName]] ? 490 : 300}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set net_name [$net getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $rect
        set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        lassign [core_span $y $height] cx0 cx1
        set x0 [expr {max($cx0, [$bbox xMin] - $reach)}]
        foreach piece [pieces $x0 $cx1 [gaps_for $net_name [expr {$y - $height / 2}] [expr {$y + $height / 2}] 100]] {
          draw_line $net_name {*}$piece $y $height
        }
      }
    }
  }
}
set macro_lines $lines

# Row lines
dict for {y net_name} $rail_y {
  lassign [core_span $y $row_line] x0 x1
  set y0 [expr {$y - $row_line / 2}]
  set y1 [expr {$y + $row_line / 2}]
  set gaps [gaps_for $net_name $y0 $y1 100]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$my1 + $clearance <= $y0 || $my0 - $clearance >= $y1} continue
    lappend gaps [list $mx0 $mx1]
  }
  foreach piece [pieces $x0 $x1 $gaps] {
    draw_line $net_name {*}$piece $y $row_line 0
  }
}
puts "M8 lines: [expr {$lines - $macro_lines}] on rows, $macro_lines on macros, $joins joins to M9"

source [file join [file dirname [info script]] supply_pins.tcl]
