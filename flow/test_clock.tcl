# Test clock to the three root muxes
#
# In the test modes test_clk drives every root mux, and the domains are timed against each
# other. Each mux's test input gets a repeater chain from the port and then the delay that
# makes up for the difference between the trees behind the muxes, so that every domain's
# registers see test_clk at the same mean time. The functional clocks are not touched.

namespace eval test_clock {
  variable repeater BUFx4_ASAP7_75t_L
  variable delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
  variable step 60.0
  variable leg_rise 8.0
  variable tolerance 3.0
  variable most_delay_cells 40
  variable directory [file dirname [file normalize [info script]]]

  proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }

  proc arrival {pin {property arrival_max_rise}} {
    get_property $pin $property
  }

  # Arrival of the test clock at a root's registers less the target, at both corners
  proc misses {pin slow_tree fast_tree slow_target fast_target} {
    list [expr {[get_property $pin arrival_max_rise] + $slow_tree - $slow_target}] \
      [expr {[get_property $pin arrival_min_rise] + $fast_tree - $fast_target}]
  }

  # Counts of each flavour, one at least and most in all, that leave the least miss at
  # the worse corner, from the misses and each flavour's delay at both corners
  proc plan_mix {miss delays most} {
    lassign $delays delay_a delay_b delay_c
    set best ""
    for {set a 0} {$a <= $most} {incr a} {
      for {set b 0} {$a + $b <= $most} {incr b} {
        for {set c [expr {$a + $b ? 0 : 1}]} {$a + $b + $c <= $most} {incr c} {
          set worst 0.0
          foreach index {0 1} {
            set left [expr {[lindex $miss $index] + $a * [lindex $delay_a $index] \
              + $b * [lindex $delay_b $index] + $c * [lindex $delay_c $index]}]
            set worst [expr {max($worst, abs($left))}]
          }
          if {$best eq "" || $worst < $best} {
            set best $worst
            set plan [list $a $b $c]
          }
        }
      }
    }
    return $plan
  }

  # Counts of each flavour, from least to most cells in all, whose summed delays come nearest
  # the wanted delay at the worse of the two corners
  proc plan_chain {wanted delays least most} {
    lassign $delays delay_a delay_b delay_c
    set best ""
    for {set a 0} {$a <= $most} {incr a} {
      for {set b 0} {$a + $b <= $most} {incr b} {
        for {set c [expr {max(0, $least - $a - $b)}]} {$a + $b + $c <= $most} {incr c} {
          set worst 0.0
          foreach index {0 1} {
            set sum [expr {$a * [lindex $delay_a $index] + $b * [lindex $delay_b $index] \
              + $c * [lindex $delay_c $index]}]
            set worst [expr {max($worst, abs($sum - [lindex $wanted $index]))}]
          }
          if {$best eq "" || $worst < $best - 1e-9} {
            set best $worst
            set plan [list $a $b $c]
          }
        }
      }
    }
    return $plan
  }

  # Delay cells ahead of a mux's test input, the one beside the mux first
  proc leg_cells {test_input} {
    set cells {}
    set net [$test_input getNet]
    while {1} {
      set source [clock_net::driver $net]
      if {$source eq "NULL" || ![string match test_clock_delay* [[$source getInst] getName]]} {
        return $cells
      }
      lappend cells [$source getInst]
      set net [[[$source getInst] findITerm A] getNet]
    }
  }

  # Middle arrival of test_clk at a pin in the given scenes of a test mode
  proc test_arrivals {iterm scenes} {
    lmap scene $scenes {clock_net::middle_arrival [sta_pin $iterm] test_clk $scene}
  }

  # Repeaters from the mux back towards the port, the first beside the mux. The way runs up
  # from the port, across a few rows above the mux and down to it, so that the repeaters
  # keep off the row just above the bottom RAMs, where their pin channels open.
  proc chain {mux_pin port_x port_y} {
    variable repeater
    variable step
    variable leg_rise
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [clock_net::pin_center $mux_pin] mux_x mux_y
    set mux_x [expr {double($mux_x) / $dbu}]
    set mux_y [expr {double($mux_y) / $dbu}]
    set leg_y [expr {$mux_y + $leg_rise}]
    set corners [list [list $mux_x $mux_y] [list $mux_x $leg_y] [list $port_x $leg_y] [list $port_x $port_y]]
    set length 0.0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set load [sta_pin $mux_pin]
    for {set k 0} {$k < $count} {incr k} {
      set back [expr {$length * $k / $count}]
      foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set part [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$back <= $part} {
          set share [expr {$part > 0 ? $back / $part : 0.0}]
          set x [expr {$ax + ($bx - $ax) * $share}]
          set y [expr {$ay + ($by - $ay) * $share}]
          break
        }
        set back [expr {$back - $part}]
      }
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $load -location [list $x $y] \
        -buffer_name test_clock_repeater -net_name test_clock_net]
      set load [get_pins [get_full_name $buffer]/A]
    }
    return $count
  }

  proc run {} {
    variable delay_cells
    variable tolerance
    variable most_delay_cells
    variable directory
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set term [$block findBTerm test_clk]
    set test_net [$term getNet]
    lassign [clock_net::pin_center [lindex [$term getBPins] 0]] port_x port_y
    set port_x [expr {double($port_x) / $dbu}]
    set port_y [expr {double($port_y) / $dbu}]

    # Test input of each root mux, and the clock input of the other AND pair
    set roots {core_clk fab_clk ring_clk}
    foreach name $roots {
      set mux $::clock_roots($name)
      foreach iterm [$mux getITerms] {
        if {[$iterm getNet] eq $test_net} {
          set test_pin($name) $iterm
        }
      }
      set other [dict get {A1 B A2 B B1 A B2 A} [[$test_pin($name) getMTerm] getName]]
      foreach index {1 2} {
        set iterm [$mux findITerm $other$index]
        if {[llength [get_property [sta_pin $iterm] clocks]]} {
          set functional_pin($name) $iterm
        }
      }
    }

    # Parasitics for balancing
    # On the flow's layer values the core domain of the 1.2 layout read 617 ps of mean test_clk
    # arrival at the slow corner against 571 ps extracted, and the other domains lost less, so
    # that they came 38 to 47 ps after it once routed. The legs are therefore balanced on the
    # estimates from the extraction rules, as the memory buffers are.
    source [file join $directory .. tools clock_parasitics.tcl]

    # Tree behind each root, as the functional clock sees it
    foreach name $roots {
      foreach property {arrival_max_rise arrival_min_rise} {
        set tree($name,$property) [expr {[clock_net::mean_latency $name $property] \
          - [arrival [sta_pin $functional_pin($name)] $property]}]
      }
    }

    # Repeaters
    foreach name $roots {
      set count [chain $test_pin($name) $port_x $port_y]
      puts "test clock: $count repeaters towards [$::clock_roots($name) getName]"
    }
    detailed_placement
    estimate_parasitics -placement

    # A clock on the port lets the timer give the arrival at the muxes, while the
    # constraints hold test_clk at 0.
    unset_case_analysis [get_ports test_clk]
    create_clock -name test_clock_probe -period 10000 [get_ports test_clk]
    set_propagated_clock [get_clocks test_clock_probe]
    estimate_parasitics -placement

    # Delay cells before each mux, to bring its domain to the latest one at both corners
    # Wire and cells of each flavour scale apart between the corners, so one flavour alone
    # matches only one corner. A first cell gives the delay of each flavour, the mix that
    # misses least at the worse corner is put in, and what a chain of them leaves is made up
    # the same way in a further round.
    set corners {arrival_max_rise arrival_min_rise}
    foreach property $corners {
      set target($property) 0.0
      foreach name $roots {
        set reach [expr {[arrival [sta_pin $test_pin($name)] $property] + $tree($name,$property)}]
        set target($property) [expr {max($target($property), $reach)}]
      }
    }
    foreach name $roots {
      set pin [sta_pin $test_pin($name)]
      lassign [clock_net::pin_center $test_pin($name)] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set measure [list misses $pin $tree($name,arrival_max_rise) $tree($name,arrival_min_rise) \
        $target(arrival_max_rise) $target(arrival_min_rise)]
      set miss [{*}$measure]
      set counts {}
      set left $most_delay_cells
      for {set round 0} {$round < 3 && $left > 0 && [lindex $miss 0] < -$tolerance} {incr round} {
        set first [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
          -location $location -buffer_name test_clock_delay -net_name test_clock_net]
        set delays {}
        foreach master $delay_cells {
          replace_cell $first $master
          estimate_parasitics -placement
          lappend delays [lmap value [{*}$measure] before $miss {expr {$value - $before}}]
        }
        set plan [plan_mix $miss $delays $left]
        set masters {}
        foreach master $delay_cells count $plan {
          if {$count} {
            lappend masters {*}[lrepeat $count $master]
            dict incr counts $master $count
          }
        }
        replace_cell $first [lindex $masters 0]
        foreach master [lrange $masters 1 end] {
          insert_buffer -buffer_cell $master -load_pins $pin -location $location \
            -buffer_name test_clock_delay -net_name test_clock_net
        }
        estimate_parasitics -placement
        set miss [{*}$measure]
        incr left [expr {-[llength $masters]}]
      }
      puts [format "test clock: %s before %s, %+.1f ps slow %+.1f ps fast from the latest domain" \
        [expr {[dict size $counts] ? [join [lmap {master count} $counts {expr {"$count $master"}}] {, }] : "no delay cells"}] \
        [$::clock_roots($name) getName] {*}$miss]
    }
    detailed_placement
    estimate_parasitics -placement

    delete_clock [get_clocks test_clock_probe]
    set_case_analysis 0 [get_ports test_clk]

    set inputs {}
    foreach name $roots {
      dict set inputs $name $test_pin($name)
    }
    report_balance $inputs

    # The flow's own estimates again
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # Root muxes that test_clk reaches through repeaters, by the functional clock at their
  # output: {clock test_input_iterm}
  proc inputs {} {
    set found {}
    set front [list [[[ord::get_db_block] findBTerm test_clk] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach load [clock_net::loads $net] {
          set inst [$load getInst]
          if {[clock_net::is_repeater $inst]} {
            lappend next [clock_net::output_net $inst]
          } elseif {[string match AO22* [[$inst getMaster] getName]]} {
            set clocks [get_property [sta_pin [$inst findITerm Y]] clocks]
            dict set found [get_name [lindex $clocks 0]] $load
          }
        }
      }
      set front $next
    }
    return $found
  }

  # Mean arrival of test_clk at each domain's registers, at both corners: the timer's
  # arrival at the mux's test input, through a clock on the port, plus the functional
  # clock's latency from the mux's other clock input to the registers
  proc report_balance {inputs} {
    set corners {arrival_max_rise arrival_min_rise}
    dict for {name test_input} $inputs {
      set mux [$test_input getInst]
      set other [dict get {A1 B A2 B B1 A B2 A} [[$test_input getMTerm] getName]]
      foreach index {1 2} {
        set pin [sta_pin [$mux findITerm $other$index]]
        if {[llength [get_property $pin clocks]]} {
          foreach property $corners {
            set tree($name,$property) [expr {[clock_net::mean_latency $name $property] - [arrival $pin $property]}]
          }
        }
      }
    }
    unset_case_analysis [get_ports test_clk]
    create_clock -name test_clock_probe -period 10000 [get_ports test_clk]
    set_propagated_clock [get_clocks test_clock_probe]
    dict for {name test_input} $inputs {
      set pin [sta_pin $test_input]
      puts [format "test clock: %-8s at the mux %6.1f slow %6.1f fast, tree %6.1f slow %6.1f fast, mean arrival %6.1f slow %6.1f fast" \
        $name [arrival $pin] [arrival $pin arrival_min_rise] $tree($name,arrival_max_rise) $tree($name,arrival_min_rise) \
        [expr {[arrival $pin] + $tree($name,arrival_max_rise)}] \
        [expr {[arrival $pin arrival_min_rise] + $tree($name,arrival_min_rise)}]]
    }
    delete_clock [get_clocks test_clock_probe]
    set_case_analysis 0 [get_ports test_clk]
  }
}
