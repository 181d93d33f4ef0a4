# Distribution of test_mode from its port buffer to the root mux selects and the reset gates

# Repeaters stand 50 um apart, and loads within 15 um of each other share a buffer. Every mode
# holds test_mode constant, so no later repair sees the edges on these nets, and they are kept
# to 120 ps on the placement's estimates, well inside the 320 ps limit.
namespace eval test_mode_tree {
  variable repeater BUFx4_ASAP7_75t_R
  variable step 50.0
  variable reach 15.0
  variable slew_target 120.0

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  proc center_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  # Repeaters in front of a load pin, back along an L from the pin towards a point, one a step
  proc chain {load from to} {
    variable repeater
    variable step
    lassign $from x0 y0
    lassign $to x1 y1
    set corners [list $from [list $x1 $y0] $to]
    set length [distance $from $to]
    set count [expr {int(ceil($length / $step)) - 1}]
    set added {}
    for {set k 1} {$k <= $count} {incr k} {
      set back [expr {$length * $k / ($count + 1)}]
      foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set part [distance $a $b]
        if {$back <= $part} {
          set share [expr {$part > 0 ? $back / $part : 0.0}]
          set x [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $share}]
          set y [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $share}]
          break
        }
        set back [expr {$back - $part}]
      }
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $load -location [list $x $y] \
        -buffer_name test_mode_repeater -net_name test_mode_net]
      set load [get_pins [get_full_name $buffer]/A]
      lappend added [[ord::get_db_block] findInst [get_full_name $buffer]]
    }
    return $added
  }

  proc build {} {
    variable repeater
    variable reach
    variable slew_target
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Port buffer and loads
    set port_loads [clock_net::loads [[$block findBTerm test_mode] getNet]]
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || ![clock_net::is_repeater $port_buffer]} {
      error "test mode: the port drives [llength $port_loads] pins, not its buffer alone"
    }
    set net [clock_net::output_net $port_buffer]
    $net setDoNotTouch 0

    # Buffers that placement put in before the port buffer came go, so that the loads are the
    # real ones. Inverters stay as loads.
    set strays {}
    set front [list $net]
    while {[llength $front]} {
      set next {}
      foreach stray_net $front {
        foreach iterm [clock_net::loads $stray_net] {
          set inst [$iterm getInst]
          if {[clock_net::is_repeater $inst] && ![clock_net::is_inverter $inst]} {
            lappend strays [$inst getName]
            lappend next [clock_net::output_net $inst]
          }
        }
      }
      set front [lsearch -all -inline -not $next NULL]
    }
    if {[llength $strays]} {
      remove_buffers [get_cells $strays]
    }
    set loads [clock_net::loads $net]

    # Loads within reach of a group's first load share a buffer
    set groups {}
    foreach iterm $loads {
      lassign [clock_net::pin_center $iterm] x y
      set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set index [lsearch -exact [lmap group $groups {
        expr {[distance [lindex $group 0] $point] <= $reach}
      }] 1]
      if {$index < 0} {
        lappend groups [list $point [list $iterm]]
      } else {
        lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
      }
    }

    # A buffer for each group, at the middle of its loads
    set leaves {}
    foreach group $groups {
      set pins [lmap iterm [lindex $group 1] {clock_net::sta_pin $iterm}]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm [lindex $group 1] {
        lassign [clock_net::pin_center $iterm] x y
        set sum_x [expr {$sum_x + double($x) / $dbu}]
        set sum_y [expr {$sum_y + double($y) / $dbu}]
      }
      set count [llength [lindex $group 1]]
      set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $pins -location $middle \
        -buffer_name test_mode_buffer -net_name test_mode_net]
      lappend leaves [list [$block findInst [get_full_name $buffer]] $middle]
    }

    # Each group buffer, nearest to the port first, is fed from the nearest cell of the
    # distribution so far, with repeaters a step apart on the way.
    set origin [center_um $port_buffer]
    set leaves [lsort -real -index 2 [lmap leaf $leaves {
      list {*}$leaf [distance [lindex $leaf 1] $origin]
    }]]
    set taps [list [list $port_buffer $origin]]
    set cells [list $port_buffer]
    foreach leaf $leaves {
      lassign $leaf buffer middle
      set nearest ""
      foreach tap $taps {
        set gap [distance [lindex $tap 1] $middle]
        if {$nearest eq "" || $gap < $nearest_gap} {
          set nearest $tap
          set nearest_gap $gap
        }
      }
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [clock_net::output_net [lindex $nearest 0]]
      set added [chain [get_pins [$buffer getName]/A] $middle [lindex $nearest 1]]
      foreach cell [concat $added [list $buffer]] {
        lappend taps [list $cell [center_um $cell]]
        lappend cells $cell
      }
    }
    detailed_placement

    # Edges with the functional constraints' case analysis lifted, since the timer gives a
    # constant net no edge and no repair sees it. The repairs may not touch the distribution.
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -placement
    set worst 0.0
    set worst_pin ""
    foreach cell $cells {
      foreach iterm [clock_net::loads [clock_net::output_net $cell]] {
        set pin [clock_net::sta_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      $cell setDoNotTouch 1
      [clock_net::output_net $cell] setDoNotTouch 1
    }
    set_case_analysis 0 [get_ports test_mode]
    estimate_parasitics -placement
    puts [format "test mode: %d loads in %d groups, %d cells, %d buffers of earlier steps taken out, slowest edge %.1f ps at %s" \
      [llength $loads] [llength $groups] [llength $cells] [llength $strays] $worst $worst_pin]
    if {$worst > $slew_target} {
      error "test mode: the slowest edge of the distribution is over $slew_target ps"
    }
  }
}
