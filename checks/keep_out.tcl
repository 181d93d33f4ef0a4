# PLL keep-out: no instance in it, and no signal wiring on M1 to M7 in it or over the PLL

source [file join [file dirname [info script]] common.tcl]

set keep_out [check::setting KEEP_OUT_UM 5]

check::run keep_out 0 {
  set signal_layers {M1 M2 M3 M4 M5 M6 M7}
  set block [check::read_layout [check::setting CHECK_DEF]]
  set pll [check::pll $block]
  set pll_box [check::box_um [$pll getBBox]]
  set zone [check::grow $pll_box $keep_out]
  puts [format "PLL at (%.3f, %.3f) to (%.3f, %.3f) um, keep-out %g um" {*}$pll_box $keep_out]

  # Instances
  # Fill, taps and decap count like any other cell.
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst ne $pll && [check::overlaps [check::box_um [$inst getBBox]] $zone]} {
      lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  puts "instances in the keep-out or over the PLL: [llength $intruders] [lrange $intruders 0 4]"

  # PLL nets and their pin shapes
  # The PLL's own nets must cross the keep-out to reach its edge pins, so they may stand there,
  # and over the PLL only on their pin shapes.
  set pll_nets {}
  foreach iterm [$pll getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict lappend pll_nets [$net getName] [check::grow [check::box_um [$iterm getBBox]] 0.2]
  }

  # Signal wiring
  set routed 0
  set wrong {}
  set crossing [dict create]
  set supply_shapes 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply} {
      incr routed
      $path_itr begin $wire
      while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$shape getTechLayer] getName]
          }
          if {$layer in $signal_layers} {
            lappend boxes [list $layer [list [check::um [$shape xMin]] [check::um [$shape yMin]] \
              [check::um [$shape xMax]] [check::um [$shape yMax]]]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        if {$layer ni $signal_layers || ![check::overlaps [check::box_um $sbox] $zone]} {
          continue
        }
        if {$supply} {
          incr supply_shapes
        } else {
          lappend boxes [list $layer [check::box_um $sbox]]
        }
      }
    }
    foreach entry $boxes {
      lassign $entry layer box
      if {![check::overlaps $box $zone]} {
        continue
      }
      set name [$net getName]
      if {[dict exists $pll_nets $name]} {
        set on_pin 0
        foreach pin [dict get $pll_nets $name] {
          lassign [check::clip $box $pll_box] x0 y0 x1 y1
          lassign $pin px0 py0 px1 py1
          if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
            set on_pin 1
          }
        }
        if {$on_pin || ![check::overlaps $box $pll_box]} {
          dict incr crossing $name
          continue
        }
      }
      lappend wrong "$name $layer [format {(%.3f, %.3f) to (%.3f, %.3f)} {*}$box]"
    }
  }

  if {$routed == 0} {
    puts "no signal wiring in this DEF (placed, not routed): instances checked only"
  } else {
    puts "signal nets with wiring: $routed"
    dict for {name count} $crossing {
      puts "PLL net $name: $count shapes in the keep-out on the way to its pin"
    }
    puts "supply shapes on M1 to M7 in the keep-out (allowed): $supply_shapes"
    puts "signal shapes on M1 to M7 in the keep-out or over the PLL: [llength $wrong]"
    foreach line [lrange $wrong 0 9] {
      puts "  $line"
    }
  }
  set found [expr {[llength $intruders] + [llength $wrong]}]
  check::result [expr {$found == 0}] [expr {$routed ? $found : "${found}(instances)"}]
}
