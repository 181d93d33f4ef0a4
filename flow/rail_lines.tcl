# Post-grid steps: straps over the whole L, thinning of the rail stacks, macro stacks onto the
# M8 lines, the M8 lines, then the supply pins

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
# They end half an M8 line past the core, so that the lines over the outermost rails get joins.
# The grid builder trims straps past their last via, so none would cross the channels between
# the luma RAMs, where no rows lie. The M8 lines below need them there.
set half [expr {round($::strap_width * $dbu / 2)}]
set ::line_half 100
set added 0
foreach {net_name first} [list VDD $::strap_offset VSS [expr {$::strap_offset + $::strap_pitch / 2}]] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set x [expr {$core_x0 + $first}]} {$x <= $core_x1} {set x [expr {$x + $::strap_pitch}]} {
    set centre [expr {round($x * $dbu)}]
    set x0 [expr {$centre - $half}]
    set x1 [expr {$centre + $half}]
    set y0 [expr {round($core_y0 * $dbu) - $::line_half}]
    set y1 [expr {round(($x1 > $notch_x * $dbu ? $notch_y : $core_y1) * $dbu) + $::line_half}]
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
# Every rail position of the row grid gets an M8 line of its net across the whole width of the
# L, over the macros and channels too, so M8 and M9 form one mesh. Lines never overlap or cross
# a shape of the other net, and every crossing with a strap of their net gets a V8 join.
set m2 [$tech findLayer M2]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m8 [$tech findLayer M8]
set line_height [expr {2 * $::line_half}]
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
  set x1 [expr {round(($y > $lny * $dbu ? $lnx : $lx1) * $dbu)}]
  if {$y - $height / 2 < [$pll_box yMax] + $keep} { set x1 [expr {min($x1, [$pll_box xMin] - $keep)}] }
  list $x0 $x1
}

# Row grid
# The rails of the rows fix the grid's pitch and which net each position carries. Positions
# over macros and channels continue the same pattern.
set rail_y [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_y [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
      }
    }
  }
}
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set first_y [lindex [lsort -integer [dict keys $rail_y]] 0]
set first_net [dict get $rail_y $first_y]
set other_net [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
set line_y {VDD {} VSS {}}
for {set y $first_y} {$y <= round($core_y1 * $dbu)} {incr y $row_pitch} {
  set net_name [expr {(($y - $first_y) / $row_pitch) % 2 == 0 ? $first_net : $other_net}]
  if {[dict exists $rail_y $y] && [dict get $rail_y $y] ne $net_name} {
    error "rail lines: the rail at [expr {double($y) / $dbu}] um breaks the row pattern"
  }
  dict lappend line_y $net_name $y
}

proc nearest_line {net_name y} {
  upvar line_y line_y
  set best ""
  foreach candidate [dict get $line_y $net_name] {
    if {$best eq "" || abs($candidate - $y) < abs($best - $y)} { set best $candidate }
  }
  return $best
}

# Macro stacks
# The grid builder stacks vias from each M4 rail of a macro straight up to M9, with a single
# V5 cut, and their M8 pads would cut the lines of the other net. Above V4 each stack is moved
# onto the nearest M8 line of its net: an M5 bar joins the rail's V4 array to a new stack of
# V5 to V7, as many cuts wide as the rest, and the line's own V8 joins take it to M9.
proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  return $via
}

proc half_width {via layer} {
  set result 0
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} { set result [expr {max($result, [$box xMax])}] }
  }
  return $result
}

proc via_cuts {via layer} {
  set centres {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} { lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
  lsort -integer $centres
}

proc bar_via {block columns half_width m6_half_width} {
  set name "frc_v56_${columns}_${half_width}_${m6_half_width}"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set tech [$block getTech]
  set via [odb::dbVia_create $block $name]
  odb::dbBox_create $via [$tech findLayer M5] [expr {-$half_width}] -27 $half_width 27
  odb::dbBox_create $via [$tech findLayer M6] [expr {-$m6_half_width}] -27 $m6_half_width 27
  set span [expr {$half_width - 23}]
  for {set c 0} {$c < $columns} {incr c} {
    set x [expr {$columns == 1 ? 0 : -$span + 2 * $span * $c / ($columns - 1)}]
    odb::dbBox_create $via [$tech findLayer V5] [expr {$x - 12}] -16 [expr {$x + 12}] 16
  }
  return $via
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "frc_pll"} continue
  set bbox [$inst getBBox]
  foreach net_name {VDD VSS} {
    set stacks [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} continue
        if {[$box isVia]} {
          set bottom [[lindex [via_layers $box] 0] getName]
          if {$bottom eq "M4"} {
            dict set stacks "$x $y" v4 [via_of $box]
            continue
          }
          if {$bottom in {M6 M7}} { dict set stacks "$x $y" [string tolower $bottom] [via_of $box] }
          if {$bottom ni {M5 M6 M7 M8}} continue
        } elseif {[[$box getTechLayer] getName] ni {M5 M6 M7 M8}} {
          continue
        } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
          set pads {}
          if {[dict exists $stacks "$x $y" pads]} { set pads [dict get $stacks "$x $y" pads] }
          lappend pads [list [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] [$box getWireShapeType]]
          dict set stacks "$x $y" pads $pads
        }
        odb::dbSBox_destroy $box
      }
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    dict for {place parts} $stacks {
      lassign $place x y
      if {![dict exists $parts v4] || ![dict exists $parts m6] || ![dict exists $parts m7]} {
        error "rail lines: incomplete stack of $net_name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um on [$inst getName]"
      }
      set columns [llength [via_cuts [dict get $parts v4] [$tech findLayer V4]]]
      set half_width [expr {max(23, [half_width [dict get $parts v4] $m5])}]
      set m6_half_width [expr {max($half_width + 4, [half_width [dict get $parts m6] [$tech findLayer M6]])}]
      set target [nearest_line $net_name $y]
      odb::dbSBox_create $swire $m5 [expr {$x - $half_width}] [expr {min($y, $target) - 27}] [expr {$x + $half_width}] [expr {max($y, $target) + 27}] STRIPE
      odb::dbSBox_create $swire [bar_via $block $columns $half_width $m6_half_width] $x $target STRIPE
      odb::dbSBox_create $swire [dict get $parts m6] $x $target STRIPE
      odb::dbSBox_create $swire [dict get $parts m7] $x $target STRIPE
      if {[dict exists $parts pads]} {
        foreach pad [dict get $parts pads] {
          lassign $pad layer px0 py0 px1 py1 type
          odb::dbSBox_create $swire $layer [expr {$x + $px0}] [expr {$target + $py0}] [expr {$x + $px1}] [expr {$target + $py1}] $type
        }
      }
      incr moved
    }
  }
}
puts "Macro stacks moved onto the M8 lines: $moved"

# Existing straps, V8 cuts and M8 shapes
set obstacles {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps($net_name) {}
  set cuts($net_name) [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$top eq $m9} {
          set xc [expr {([$box xMin] + [$box xMax]) / 2}]
          dict lappend cuts($net_name) [expr {$xc / 270}] [list $xc [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$top eq $m9 || $bottom eq $m8 || $top eq $m8} {
          lappend obstacles [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend obstacles [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m9 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Lines and joins
# A shape of the other net in a line's way would cut it. None is expected, so any cut is
# counted and reported.
set lines 0
set joins 0
set cut_lines 0
dict for {net_name ys} $line_y {
  foreach y $ys {
    lassign [core_span $y $line_height] x0 x1
    set y0 [expr {$y - $line_height / 2}]
    set y1 [expr {$y + $line_height / 2}]
    set gaps {}
    foreach shape $obstacles {
      lassign $shape other sx0 sy0 sx1 sy1
      if {$other eq $net_name || $sy1 + $clearance <= $y0 || $sy0 - $clearance >= $y1} continue
      if {$sx1 + $clearance <= $x0 || $sx0 - $clearance >= $x1} continue
      lappend gaps [list [expr {$sx0 - $clearance}] [expr {$sx1 + $clearance}]]
    }
    if {[llength $gaps]} { incr cut_lines }
    set start $x0
    set pieces {}
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap g0 g1
      if {$g0 > $start} { lappend pieces [list $start $g0] }
      set start [expr {max($start, $g1)}]
    }
    if {$x1 > $start} { lappend pieces [list $start $x1] }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach piece $pieces {
      lassign $piece px0 px1
      set places {}
      foreach strap $straps($net_name) {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 < $px0 || $sx1 > $px1 || $sy0 > $y0 || $sy1 < $y1} continue
        set xc [expr {($sx0 + $sx1) / 2}]
        set clear 1
        foreach bucket [list [expr {$xc / 270 - 1}] [expr {$xc / 270}] [expr {$xc / 270 + 1}]] {
          if {![dict exists $cuts($net_name) $bucket]} continue
          foreach cut [dict get $cuts($net_name) $bucket] {
            lassign $cut cx cy
            if {abs($cx - $xc) < 500 && abs($cy - $y) < 300} { set clear 0 }
          }
        }
        if {$clear} { lappend places [list $xc [expr {$sx1 - $sx0}]] }
      }
      # Straps of the grid builder and of this step lie on top of each other near the
      # keep-out with different widths: one join a column.
      set kept {}
      foreach place [lsort -integer -index 0 $places] {
        if {[llength $kept] && [lindex $place 0] - [lindex $kept end 0] < 500} continue
        lappend kept $place
      }
      set places $kept
      if {![llength $places]} continue
      odb::dbSBox_create $swire $m8 $px0 $y0 $px1 $y1 STRIPE
      incr lines
      foreach place $places {
        lassign $place xc width
        odb::dbSBox_create $swire [line_via $block $width $line_height] $xc $y STRIPE
        incr joins
      }
    }
  }
}
puts "M8 lines: $lines, $joins joins to M9, $cut_lines lines cut by a shape of the other net"

source [file join [file dirname [info script]] supply_pins.tcl]
