# Placement figures of the DEF named by PLACED_DEF

set split_x 95.0
set corner_reach 30.0
set slvt_limit 32.0
set tile 5.4
set layer_adjustment 0.25
set signal_layers {M2 M3 M4 M5 M6 M7}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

# Overlap of a box with a list of disjoint boxes
proc overlap {box boxes} {
  set total 0.0
  foreach part $boxes {
    set total [expr {$total + [area [clip $box $part]]}]
  }
  return $total
}

# The parts of a box outside a cut, as up to four boxes
proc subtract {box cut} {
  lassign $box x0 y0 x1 y1
  lassign [clip $cut $box] cx0 cy0 cx1 cy1
  if {$cx1 <= $cx0 || $cy1 <= $cy0} {
    return [list $box]
  }
  set parts {}
  foreach part [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] [list $x0 $cy0 $cx0 $cy1] [list $cx1 $cy0 $x1 $cy1]] {
    if {[area $part] > 0} {
      lappend parts $part
    }
  }
  return $parts
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc tile_box {i j} {
  global die_x0 die_y0 tile
  list [expr {$die_x0 + $i * $tile}] [expr {$die_y0 + $j * $tile}] [expr {$die_x0 + ($i + 1) * $tile}] [expr {$die_y0 + ($j + 1) * $tile}]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

if {[catch {
  set def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : ""}]
  if {![file isfile $def]} {
    error "no placed DEF at '$def' (PLACED_DEF)"
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set file [open flow/config.mk]
  if {![regexp -line {^MEMORY_MACROS\s*=\s*(.*)$} [read $file] -> memories]} {
    error "no MEMORY_MACROS in flow/config.mk"
  }
  close $file

  # Views
  set platform $flow_home/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/$memory.lef
  }
  read_lef macros/frc_pll.lef
  read_def $def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::dbu [$block getDbUnitsPerMicron]

  # Die and core L
  # The database gives the die polygon's points as a vector that Tcl can't read, and a core box
  # from the rows, which stop below the top macros. So the die comes from the DEF's DIEAREA, and
  # the core is the die moved in by the margin that the lowest and leftmost rows show, as in the
  # outline step.
  set file [open $def]
  set head [read $file 65536]
  close $file
  if {![regexp {DIEAREA([^;]*);} $head -> points]} {
    error "no DIEAREA in $def"
  }
  set xs {}
  set ys {}
  foreach {x y} [regexp -all -inline {[-0-9]+} $points] {
    lappend xs [um $x]
    lappend ys [um $y]
  }
  if {[llength $xs] != 6} {
    error "the die is not an L: [llength $xs] corners"
  }
  set die_x0 [tcl::mathfunc::min {*}$xs]
  set die_x1 [tcl::mathfunc::max {*}$xs]
  set die_y0 [tcl::mathfunc::min {*}$ys]
  set die_y1 [tcl::mathfunc::max {*}$ys]
  foreach x $xs y $ys {
    if {$x > $die_x0 && $x < $die_x1} {
      set notch_x $x
    }
    if {$y > $die_y0 && $y < $die_y1} {
      set notch_y $y
    }
  }
  set row_x0 {}
  set row_y0 {}
  foreach row [$block getRows] {
    lappend row_x0 [um [[$row getBBox] xMin]]
    lappend row_y0 [um [[$row getBBox] yMin]]
  }
  if {![llength $row_x0]} {
    error "the DEF has no rows"
  }
  set margin [expr {min([tcl::mathfunc::min {*}$row_x0] - $die_x0, [tcl::mathfunc::min {*}$row_y0] - $die_y0)}]
  set core_x0 [expr {$die_x0 + $margin}]
  set core_y0 [expr {$die_y0 + $margin}]
  set core_x1 [expr {$die_x1 - $margin}]
  set core_y1 [expr {$die_y1 - $margin}]
  set corner_x [expr {$notch_x - $margin}]
  set corner_y [expr {$notch_y - $margin}]
  set lower_band [list $core_x0 $core_y0 $core_x1 $corner_y]
  set upper_arm [list $core_x0 $corner_y $corner_x $core_y1]
  set core [list $lower_band $upper_arm]
  set core_area [expr {[area $lower_band] + [area $upper_arm]}]
  puts [format "Die           box (%.3f, %.3f) to (%.3f, %.3f) um, inside corner at (%.3f, %.3f)" \
    $die_x0 $die_y0 $die_x1 $die_y1 $notch_x $notch_y]
  puts [format "Core          box (%.3f, %.3f) to (%.3f, %.3f) um, inside corner at (%.3f, %.3f), margin %.3f um" \
    $core_x0 $core_y0 $core_x1 $core_y1 $corner_x $corner_y $margin]
  puts [format "Core L        lower band %.3f x %.3f um, upper arm %.3f x %.3f um, %.1f um2" \
    [expr {$core_x1 - $core_x0}] [expr {$corner_y - $core_y0}] [expr {$corner_x - $core_x0}] \
    [expr {$core_y1 - $corner_y}] $core_area]

  # Instances by kind
  set cells {}
  set macros {}
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flavours [dict create R 0 L 0 SL 0]
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match {FILL*} $name] || [string match {DECAP*} $name]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    if {[$master isBlock]} {
      lappend macros [list $inst $box]
      set macro_area [expr {$macro_area + [area $box]}]
      continue
    }
    lappend cells $box
    if {[string match {TAPCELL*} $name]} {
      incr taps
      set tap_area [expr {$tap_area + [area $box]}]
    } elseif {[regexp {_(R|L|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
      set cell_area [expr {$cell_area + [area $box]}]
    } else {
      error "standard cell $name of [$inst getName] has no threshold suffix"
    }
  }

  # Utilization over the core L: cells, taps and macros
  set used [expr {$cell_area + $tap_area + $macro_area}]
  puts [format "Utilization   %.1f%% of the core L: cells %.1f um2, taps %.1f um2, macros %.1f um2 (%d)" \
    [expr {100 * $used / $core_area}] $cell_area $tap_area $macro_area [llength $macros]]

  # Cell density where cells may stand: the core L less macros and keep-clear blockages
  set blocked [expr {$macro_area}]
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    set blocked [expr {$blocked + [overlap $box $core]}]
    foreach entry $macros {
      set blocked [expr {$blocked - [area [clip $box [lindex $entry 1]]]}]
    }
  }
  puts [format "Cell density  %.1f%% of the %.1f um2 left to cells beside macros and keep-clear blockages" \
    [expr {100 * ($cell_area + $tap_area) / ($core_area - $blocked)}] [expr {$core_area - $blocked}]]

  # Regions of the floorplan
  # The inside corner is a box left of the notch wall, reaching above and below the corner; the
  # lower band right of the split and the upper left are what remains of them.
  set corner [list [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] $corner_x [expr {$corner_y + $corner_reach}]]
  set regions [list \
    "lower band, x < $split_x" [subtract [list $core_x0 $core_y0 $split_x $corner_y] $corner] \
    "lower band, x >= $split_x" [subtract [list $split_x $core_y0 $core_x1 $corner_y] $corner] \
    "inside corner" [list $corner] \
    "upper left" [subtract $upper_arm $corner]]
  puts [format "%-24s %9s %7s %9s %10s" Region "area um2" used "std cells" "cell area"]
  foreach {name parts} $regions {
    set region_area 0.0
    foreach part $parts {
      set region_area [expr {$region_area + [area $part]}]
    }
    set count 0
    set region_cells 0.0
    foreach box $cells {
      lassign $box x0 y0 x1 y1
      if {[inside [expr {0.5 * ($x0 + $x1)}] [expr {0.5 * ($y0 + $y1)}] $parts]} {
        incr count
        set region_cells [expr {$region_cells + [area $box]}]
      }
    }
    set region_macros 0.0
    foreach entry $macros {
      set region_macros [expr {$region_macros + [overlap [lindex $entry 1] $parts]}]
    }
    puts [format "%-24s %9.1f %6.1f%% %9d %10.1f" $name $region_area \
      [expr {100 * ($region_cells + $region_macros) / $region_area}] $count $region_cells]
  }

  # Threshold flavours, taps apart
  set logic [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
  if {!$logic} {
    error "no standard cells"
  }
  foreach {flavour label} {R RVT L LVT SL SLVT} {
    puts [format "%-13s %6d cells, %5.1f%%" $label [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $logic}]]
  }
  set slvt_share [expr {100.0 * [dict get $flavours SL] / $logic}]
  puts [format "SLVT share    %.1f%% of %d cells (%.1f%% with the %d taps), %s the %.0f%% limit" \
    $slvt_share $logic [expr {100.0 * [dict get $flavours SL] / ($logic + $taps)}] $taps \
    [expr {$slvt_share <= $slvt_limit ? "within" : "over"}] $slvt_limit]

  # Congestion estimate
  # Without routing, each net's pin box spreads its half-perimeter evenly over the box (RUDY),
  # horizontal length on horizontal tracks and vertical on vertical ones. Supply is the tracks of
  # the signal layers less the global router's adjustment, and less the layers that macros
  # block. High-fanout nets before the clock tree count only their pin box, so the clock is
  # understated.
  set tile_columns [expr {int(ceil(($die_x1 - $die_x0) / $tile))}]
  set tile_rows [expr {int(ceil(($die_y1 - $die_y0) / $tile))}]
  set supply [dict create HORIZONTAL 0.0 VERTICAL 0.0]
  set layer_supply {}
  foreach name $signal_layers {
    set layer [$tech findLayer $name]
    set tracks [expr {(1.0 - $layer_adjustment) / [um [$layer getPitch]]}]
    dict set layer_supply $name [list [$layer getDirection] $tracks]
    dict set supply [$layer getDirection] [expr {[dict get $supply [$layer getDirection]] + $tracks}]
  }
  for {set i 0} {$i < $tile_columns} {incr i} {
    for {set j 0} {$j < $tile_rows} {incr j} {
      set open($i,$j) [overlap [tile_box $i $j] $core]
      set capacity(H,$i,$j) [expr {$open($i,$j) * [dict get $supply HORIZONTAL]}]
      set capacity(V,$i,$j) [expr {$open($i,$j) * [dict get $supply VERTICAL]}]
      set demand(H,$i,$j) 0.0
      set demand(V,$i,$j) 0.0
    }
  }
  foreach entry $macros {
    set master [[lindex $entry 0] getMaster]
    set blocked_layers {}
    foreach obstruction [$master getObstructions] {
      lappend blocked_layers [[$obstruction getTechLayer] getName]
    }
    lassign [lindex $entry 1] x0 y0 x1 y1
    for {set i [expr {int(($x0 - $die_x0) / $tile)}]} {$i <= min($tile_columns - 1, int(($x1 - $die_x0) / $tile))} {incr i} {
      for {set j [expr {int(($y0 - $die_y0) / $tile)}]} {$j <= min($tile_rows - 1, int(($y1 - $die_y0) / $tile))} {incr j} {
        set covered [area [clip [lindex $entry 1] [tile_box $i $j]]]
        set open($i,$j) [expr {$open($i,$j) - $covered}]
        foreach name [lsort -unique $blocked_layers] {
          if {[dict exists $layer_supply $name]} {
            lassign [dict get $layer_supply $name] direction tracks
            set key [expr {$direction eq "HORIZONTAL" ? "H" : "V"}]
            set capacity($key,$i,$j) [expr {max(0.0, $capacity($key,$i,$j) - $covered * $tracks)}]
          }
        }
      }
    }
  }
  set wire_length 0.0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {$found} {
        lappend xs [um $x]
        lappend ys [um $y]
      }
    }
    foreach term [$net getBTerms] {
      lassign [box_um [$term getBBox]] x0 y0 x1 y1
      lappend xs [expr {0.5 * ($x0 + $x1)}]
      lappend ys [expr {0.5 * ($y0 + $y1)}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set wire_length [expr {$wire_length + $width + $height}]
    set spread [list [expr {min($x0, 0.5 * ($x0 + $x1) - 0.5)}] [expr {min($y0, 0.5 * ($y0 + $y1) - 0.5)}] \
                     [expr {max($x1, 0.5 * ($x0 + $x1) + 0.5)}] [expr {max($y1, 0.5 * ($y0 + $y1) + 0.5)}]]
    set spread_area [area $spread]
    lassign $spread sx0 sy0 sx1 sy1
    for {set i [expr {max(0, int(($sx0 - $die_x0) / $tile))}]} {$i <= min($tile_columns - 1, int(($sx1 - $die_x0) / $tile))} {incr i} {
      for {set j [expr {max(0, int(($sy0 - $die_y0) / $tile))}]} {$j <= min($tile_rows - 1, int(($sy1 - $die_y0) / $tile))} {incr j} {
        set share [expr {[area [clip $spread [tile_box $i $j]]] / $spread_area}]
        set demand(H,$i,$j) [expr {$demand(H,$i,$j) + $share * $width}]
        set demand(V,$i,$j) [expr {$demand(V,$i,$j) + $share * $height}]
      }
    }
  }
  puts [format "Congestion    estimate from pin boxes (RUDY) on a %.1f um grid, no routing run; %.0f um of half-perimeter wire" \
    $tile $wire_length]
  puts [format "              supply: %s, %.0f%% held back, macro blockages taken off" \
    [join $signal_layers ", "] [expr {100 * $layer_adjustment}]]

  # Only tiles at least half in the core and clear of macros are judged: over a macro, RUDY spreads
  # wire evenly that the router takes around it.
  set usage {}
  foreach key {H V} direction {horizontal vertical} {
    set ratios {}
    set worst 0.0
    set worst_at {}
    set over_80 0
    set over_100 0
    for {set i 0} {$i < $tile_columns} {incr i} {
      for {set j 0} {$j < $tile_rows} {incr j} {
        if {$open($i,$j) < 0.5 * $tile * $tile} {
          continue
        }
        set ratio [expr {100.0 * $demand($key,$i,$j) / $capacity($key,$i,$j)}]
        lappend ratios $ratio
        dict lappend usage "$i,$j" $ratio
        if {$ratio > 80.0} {
          incr over_80
        }
        if {$ratio > 100.0} {
          incr over_100
        }
        if {$ratio > $worst} {
          set worst $ratio
          set worst_at [list [expr {$die_x0 + ($i + 0.5) * $tile}] [expr {$die_y0 + ($j + 0.5) * $tile}]]
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
    puts [format "              %-10s mean %5.1f%%, 95th percentile %5.1f%%, worst %5.1f%% at (%.1f, %.1f); %d of %d tiles over 80%%, %d over 100%%" \
      $direction $mean [percentile $ratios 0.95] $worst {*}$worst_at $over_80 [llength $ratios] $over_100]
  }
  foreach {name parts} $regions {
    set ratios {}
    dict for {position values} $usage {
      lassign [split $position ,] i j
      if {[inside [expr {$die_x0 + ($i + 0.5) * $tile}] [expr {$die_y0 + ($j + 0.5) * $tile}] $parts]} {
        lappend ratios [tcl::mathfunc::max {*}$values]
      }
    }
    if {[llength $ratios]} {
      puts [format "              %-24s busier direction: mean %5.1f%%, 95th percentile %5.1f%%, worst %5.1f%%" $name \
        [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}] [percentile $ratios 0.95] [tcl::mathfunc::max {*}$ratios]]
    }
  }
} message]} {
  puts "Placement figures could not be made: $message"
  exit 1
}
exit 0
