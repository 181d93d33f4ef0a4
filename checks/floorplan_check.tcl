# Holds a placed DEF and the layout settings to the floorplan targets
# Run from the project root: openroad -no_init -exit checks/floorplan_check.tcl
# with FLOORPLAN_DEF set to the placed DEF and SCAN_CHAIN_FILE to the stitch's chain list;
# FLOW_CONFIG may name another settings file.

set failures {}

proc check {name ok detail} {
  global failures
  puts [format "%-6s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend failures $name
  }
}

# Reads "export NAME = value" settings that hold no make references.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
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

if {[catch {
  set settings [read_settings [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]]
  set target [dict get $settings L_UTILIZATION]
  set keep_out [dict get $settings PLL_KEEP_OUT]
  set def $::env(FLOORPLAN_DEF)
  if {![file exists $def]} {
    error "no placed DEF at $def"
  }

  # Views
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro [dict get $settings MEMORY_MACROS] {
    read_lef $platform/$macro.lef
  }
  read_lef macros/frc_pll.lef
  read_def $def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Outline, as the DEF's DIEAREA gives it
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {DIEAREA([^;]*);} $text -> points]} {
    error "no DIEAREA in $def"
  }
  set xs {}
  set ys {}
  foreach {x y} [regexp -all -inline {[-0-9]+} $points] {
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set die_x0 [tcl::mathfunc::min {*}$xs]
  set die_x1 [tcl::mathfunc::max {*}$xs]
  set die_y0 [tcl::mathfunc::min {*}$ys]
  set die_y1 [tcl::mathfunc::max {*}$ys]
  set notch_x $die_x1
  set notch_y $die_y1
  foreach x $xs y $ys {
    if {$x > $die_x0 && $x < $die_x1} {
      set notch_x $x
    }
    if {$y > $die_y0 && $y < $die_y1} {
      set notch_y $y
    }
  }
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set notch_width [expr {($die_x1 - $notch_x) / $width}]
  set notch_height [expr {($die_y1 - $notch_y) / $height}]
  check outline [expr {[llength $xs] == 6 && abs($width / $height - 1.5) < 0.01
                       && abs($notch_width - 0.40) < 0.005 && abs($notch_height - 0.45) < 0.005}] \
    [format "box %.3f x %.3f um, notch %.1f%% of width by %.1f%% of height" $width $height \
       [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

  # Core L: the die moved in by the margin, which the lowest and leftmost rows show. The DEF
  # holds no core area of its own.
  set row_x0 {}
  set row_y0 {}
  foreach row [$block getRows] {
    lappend row_x0 [um [[$row getBBox] xMin]]
    lappend row_y0 [um [[$row getBBox] yMin]]
  }
  set margin_x [expr {[tcl::mathfunc::min {*}$row_x0] - $die_x0}]
  set margin_y [expr {[tcl::mathfunc::min {*}$row_y0] - $die_y0}]
  set core_x0 [expr {$die_x0 + $margin_x}]
  set core_y0 [expr {$die_y0 + $margin_y}]
  set core_x1 [expr {$die_x1 - $margin_x}]
  set core_y1 [expr {$die_y1 - $margin_y}]
  set core_notch_x [expr {$notch_x - $margin_x}]
  set core_notch_y [expr {$notch_y - $margin_y}]
  set lower_band [list $core_x0 $core_y0 $core_x1 $core_notch_y]
  set upper_arm [list $core_x0 $core_notch_y $core_notch_x $core_y1]
  set core_area [expr {[area $lower_band] + [area $upper_arm]}]
  puts [format "       core L area %.1f um2" $core_area]

  # Instances inside the L
  set outside {}
  set cell_area 0.0
  set macro_area 0.0
  set instances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match {*FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    lappend instances [list $inst $box]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $box]}]
    } else {
      set cell_area [expr {$cell_area + [area $box]}]
    }
    lassign $box x0 y0 x1 y1
    set in_band [expr {$x0 >= $core_x0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y0 >= $core_y0 - 1e-3 && $y1 <= $core_notch_y + 1e-3}]
    set in_arm [expr {$x0 >= $core_x0 - 1e-3 && $x1 <= $core_notch_x + 1e-3 && $y0 >= $core_y0 - 1e-3 && $y1 <= $core_y1 + 1e-3}]
    if {!$in_band && !$in_arm} {
      lappend outside [$inst getName]
    }
  }
  check "inside the L" [expr {[llength $outside] == 0}] "[llength $outside] instances outside the core L [lrange $outside 0 2]"

  # Utilization over the L, counted as cells, taps and macros
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  check utilization [expr {abs($utilization - $target) <= 5.0}] \
    [format "%.1f%% (target %s%%): cells and taps %.1f um2, macros %.1f um2" $utilization $target $cell_area $macro_area]

  # Utilization by region: the lower band split where the transform begins, the upper arm, and
  # the inside corner
  set split_x [expr {$core_x0 + 0.37 * ($core_x1 - $core_x0)}]
  set corner_size 30.0
  set regions [list \
    "lower left" [list $core_x0 $core_y0 $split_x $core_notch_y] \
    "lower right" [list $split_x $core_y0 $core_x1 $core_notch_y] \
    "upper arm" $upper_arm \
    "inside corner" [list [expr {$core_notch_x - $corner_size}] [expr {$core_notch_y - $corner_size}] $core_notch_x [expr {$core_notch_y + $corner_size}]]]
  foreach {name region} $regions {
    set used 0.0
    foreach entry $instances {
      set used [expr {$used + [area [clip [lindex $entry 1] $region]]}]
    }
    puts [format "       %-13s %5.1f%% of %.0f um2" $name [expr {100 * $used / [area $region]}] [area $region]]
  }

  # PLL and its keep-out
  set pll {}
  foreach entry $instances {
    if {[[[lindex $entry 0] getMaster] getName] eq "frc_pll"} {
      set pll $entry
    }
  }
  if {$pll eq ""} {
    error "no instance of frc_pll"
  }
  lassign [lindex $pll 1] pll_x0 pll_y0 pll_x1 pll_y1
  check "PLL corner" [expr {abs($pll_x1 - $core_x1) < 0.2 && abs($pll_y0 - $core_y0) < 0.2}] \
    [format "PLL at (%.3f, %.3f) to (%.3f, %.3f)" $pll_x0 $pll_y0 $pll_x1 $pll_y1]
  set keep_box [clip [list [expr {$pll_x0 - $keep_out}] [expr {$pll_y0 - $keep_out}] \
                           [expr {$pll_x1 + $keep_out}] [expr {$pll_y1 + $keep_out}]] [list $core_x0 $core_y0 $core_x1 $core_y1]]
  set intruders {}
  foreach entry $instances {
    if {[lindex $entry 0] ne [lindex $pll 0] && [overlap [lindex $entry 1] $keep_box]} {
      lappend intruders [[lindex $entry 0] getName]
    }
  }
  set rows_in 0
  foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $keep_box]} {
      incr rows_in
    }
  }
  check "keep-out" [expr {[llength $intruders] == 0 && $rows_in == 0}] \
    "[llength $intruders] instances and $rows_in rows in the $keep_out um keep-out [lrange $intruders 0 2]"

  # The PLL's view must block every signal layer over its whole area.
  set pll_master [[lindex $pll 0] getMaster]
  set blocked {}
  foreach obstruction [$pll_master getObstructions] {
    if {[$obstruction xMin] == 0 && [$obstruction yMin] == 0
        && [$obstruction xMax] == [$pll_master getWidth] && [$obstruction yMax] == [$pll_master getHeight]} {
      lappend blocked [[$obstruction getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      lappend open_layers $layer
    }
  }
  check "PLL blockage" [expr {[llength $open_layers] == 0}] "signal layers open over the PLL: [expr {[llength $open_layers] ? $open_layers : {none}}]"

  # Pin sides
  # Each port group must sit on its edge: lsi, spo and the fabric clock and reset on the left edge
  # of the lower band, cand on the top edge, vec on the notch wall, ring and test on the bottom
  # edge, and ref_clk on the bottom edge within 5 um left of the keep-out.
  set misplaced {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
      lappend misplaced "$name (no pin)"
      continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
    set on_left [expr {abs($x0 - $die_x0) < 1e-3 && $y1 <= $notch_y}]
    set on_top [expr {abs($y1 - $die_y1) < 1e-3 && $x1 <= $notch_x}]
    set on_wall [expr {abs($x1 - $notch_x) < 1e-3 && $y0 >= $notch_y}]
    set on_bottom [expr {abs($y0 - $die_y0) < 1e-3}]
    switch -glob -- $name {
      lsi_* - spo_* - fab_clk - fab_rst_n { set ok $on_left }
      cand_* { set ok $on_top }
      vec_* { set ok $on_wall }
      ref_clk { set ok [expr {$on_bottom && $x1 <= [lindex $keep_box 0] && $x0 >= [lindex $keep_box 0] - 5.0}] }
      ring_* - test_* - core_rst_n { set ok $on_bottom }
      default { set ok 0 }
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  check "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

  # Macro orientation
  # A memory's signal pins lie on one edge of its view. The strip beside that edge must lie in
  # the core and stay clear of other macros, so the pins face their logic or a channel to it.
  set macros {}
  foreach entry $instances {
    if {[[[lindex $entry 0] getMaster] isBlock]} {
      lappend macros $entry
    }
  }
  set facing_away {}
  foreach entry $macros {
    set inst [lindex $entry 0]
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {$inst eq [lindex $pll 0]} {
      set strips [list [list [expr {$x0 - 1.0}] $y0 $x0 $y1] [list $x0 $y1 $x1 [expr {$y1 + 1.0}]]]
    } else {
      set pin_x 0.0
      set count 0
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin_x [expr {$pin_x + [um [[$term getBBox] xMin]]}]
        incr count
      }
      set left [expr {$pin_x / $count < 0.5 * ($x0 + $x1)}]
      set strips [list [expr {$left ? [list [expr {$x0 - 1.0}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + 1.0}] $y1]}]]
    }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      # Coordinates come from database units, so edges are compared within a nanometre.
      set in_core [expr {$sx0 >= $core_x0 - 1e-3 && $sx1 <= $core_x1 + 1e-3 && $sy0 >= $core_y0 - 1e-3
                         && $sy1 <= $core_y1 + 1e-3
                         && ($sx1 <= $core_notch_x + 1e-3 || $sy1 <= $core_notch_y + 1e-3)}]
      set blocked_by {}
      foreach other $macros {
        if {[lindex $other 0] ne $inst && [overlap [lindex $other 1] $strip]} {
          lappend blocked_by [[lindex $other 0] getName]
        }
      }
      if {!$in_core || [llength $blocked_by]} {
        lappend facing_away "[$inst getName] ([$inst getOrient])"
      }
    }
  }
  check "macro orientation" [expr {[llength $facing_away] == 0}] \
    "[llength $macros] macros, [llength $facing_away] with pins against an edge or a macro [lrange $facing_away 0 1]"

  # Routing layers
  # Signals use M1 to M7 and power uses M8 and M9, so the flow's layer range, the pins and any
  # signal wiring must stay at or below M7, and supply straps must be M8 and M9 alone, with only
  # rails on M1 and M2 and the pads of via stacks between.
  set top_signal [dict get $settings MAX_ROUTING_LAYER]
  set bottom_signal [dict get $settings MIN_ROUTING_LAYER]
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set high {}
  foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni $signal_layers} {
          lappend high [$term getName]
        }
      }
    }
  }
  # A routed net's wire is walked path by path. Each path and each of its shapes carries the
  # layer it is on, or for a via the layer it lands on, so a via up to M8 counts as well.
  set routed 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set layers {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      lappend layers [[$path cget -layer] getName]
      while {[$path_itr getNextShape $path_shape]} {
        lappend layers [[$path_shape cget -layer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {$layer ni $signal_layers} {
        lappend high "[$net getName] ($layer)"
        break
      }
    }
  }
  set bad_supply {}
  set supply_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([um [$shape getDX]], [um [$shape getDY]])}]
        set type [$shape getWireShapeType]
        if {$layer in {M8 M9}} {
          continue
        }
        if {$type eq "FOLLOWPIN" && $layer in {M1 M2}} {
          continue
        }
        if {$length > 2.0} {
          lappend bad_supply "[$net getName] $layer $type"
        }
      }
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_pin_layers [lsort -unique $supply_pins]
  check "routing layers" [expr {$top_signal eq "M7" && $bottom_signal in $signal_layers && [llength $high] == 0
                                && [llength $bad_supply] == 0 && $supply_pin_layers eq "M9"}] \
    "signals $bottom_signal to $top_signal, $routed routed nets, [llength $high] signal pins or wires above M7[expr {[llength $high] ? " ([join [lrange $high 0 2] {, }])" : ""}], [llength $bad_supply] supply straps off M8 and M9, supply pins on [expr {[llength $supply_pin_layers] ? $supply_pin_layers : {nothing}}]"

  # Macro legality
  # Every macro is placed, lies on the manufacturing grid and overlaps no other macro; the
  # outline items above hold it inside the L.
  set grid [$tech getManufacturingGrid]
  set illegal {}
  foreach entry $macros {
    set inst [lindex $entry 0]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        || ($grid > 0 && ($x % $grid || $y % $grid))} {
      lappend illegal [$inst getName]
    }
    foreach other $macros {
      if {[lindex $other 0] ne $inst && [overlap [lindex $other 1] [lindex $entry 1]]} {
        lappend illegal [$inst getName]
      }
    }
  }
  set illegal [lsort -unique $illegal]
  check "macros legal" [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] unplaced, off grid or overlapping [lrange $illegal 0 2]"

  # Supply connections
  # Every supply pin of every instance sits on a supply net.
  set supply_pins 0
  set open_supply {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend open_supply "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  check "supply pins" [expr {$supply_pins > 0 && [llength $open_supply] == 0}] \
    "[llength $open_supply] of $supply_pins supply pins on no supply net [lrange $open_supply 0 2]"

  # Scan chains
  # The stitch writes the chains it made. There must be eight, each inside one clock root, that
  # hold every scan flop of the DEF once, and none may end on a synchronizer stage.
  set chain_file $::env(SCAN_CHAIN_FILE)
  if {![file exists $chain_file]} {
    error "no scan chain list at $chain_file"
  }
  set file [open $chain_file]
  set chains {}
  set chained {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> index root length]} {
      dict set chains $index [list $root $length]
      set current $index
    } elseif {[string length [string trim $line]] && ![string match "#*" $line]} {
      dict lappend chained $current [string map {\\ {}} [string trim $line]]
    }
  }
  close $file
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      lappend scan_flops [string map {\\ {}} [$inst getName]]
    }
  }
  set listed [concat {*}[dict values $chained]]
  set short_chains {}
  set bad_ends {}
  dict for {index entry} $chains {
    lassign $entry root length
    set members [expr {[dict exists $chained $index] ? [dict get $chained $index] : {}}]
    if {[llength $members] != $length || $length == 0} {
      lappend short_chains $index
    }
    if {[regexp {first_stage|chain\[0\]} [lindex $members end]]} {
      lappend bad_ends $index
    }
  }
  set roots [lsort -unique [lmap {index entry} $chains {lindex $entry 0}]]
  check "scan chains" [expr {[dict size $chains] == 8 && [llength $short_chains] == 0 && [llength $bad_ends] == 0
                             && [llength $listed] == [llength [lsort -unique $listed]]
                             && [lsort $listed] eq [lsort $scan_flops]}] \
    "[dict size $chains] chains over [llength $roots] clock roots, [llength $listed] of [llength $scan_flops] scan flops listed, [llength $short_chains] chains of wrong length, [llength $bad_ends] ending on a synchronizer"
} message]} {
  puts "FAIL   floorplan check could not run: $message"
  exit 1
}

if {[llength $failures]} {
  puts "Floorplan check FAILED: [join $failures {, }]"
  exit 1
}
puts "Floorplan check passed"
exit 0
