# Clock network queries and moves shared by the clock tree steps

namespace eval clock_net {
  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend found $iterm
      }
    }
    return $found
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return $iterm
      }
    }
    return "NULL"
  }

  proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
  }

  proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
  }

  proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
  }

  proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  # The root mux is the AND-OR cell that a clock net feeds.
  proc mux_after_net {net} {
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[string match AO22* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
    error "clock net [$net getName] feeds no root mux"
  }

  proc mux_after {inst} {
    mux_after_net [output_net $inst]
  }

  # The inverter of a root mux's select, which only that mux reads
  proc select_cells {mux} {
    set found {}
    foreach pin {A2 B2} {
      set net [[$mux findITerm $pin] getNet]
      set source [driver $net]
      if {$source ne "NULL" && [is_inverter [$source getInst]] && [llength [loads $net]] == 1} {
        lappend found [$source getInst]
      }
    }
    return $found
  }

  proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    format "(%.1f, %.1f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]
  }

  # A point the given distance inside the core from a port's pin, in database units
  proc port_inside {term distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [expr {round($distance * $dbu)}]
    set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
    set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    list $x $y
  }

  # Puts cells side by side from a point, in database units, for the legalizer to settle.
  proc gather {insts x y} {
    set offset 0
    foreach inst $insts {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $offset}] $y
      incr offset [[$inst getMaster] getWidth]
    }
  }

  # Leaf nets of a tree: the nets below the root, through buffers and an even count of
  # inverters, that reach registers
  proc leaf_nets {root} {
    set found {}
    set front [list [list $root 0]]
    while {[llength $front]} {
      set next {}
      foreach entry $front {
        lassign $entry net inverted
        set has_register 0
        foreach load [loads $net] {
          set inst [$load getInst]
          if {[is_register $inst]} {
            set has_register 1
          } elseif {[is_repeater $inst]} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
              lappend next [list $out [expr {$inverted ^ [is_inverter $inst]}]]
            }
          }
        }
        if {$has_register && !$inverted} {
          lappend found $net
        }
      }
      set front $next
    }
    return $found
  }

  # Latency of a clock at its registers' clock pins, macros left out: the late arrival at the
  # slow corner (arrival_max_rise) or the early one at the fast corner (arrival_min_rise)
  proc latencies {clock property} {
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master isBlock]} {
          lappend macros [$master getName]
        }
      }
    }
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[[[$pin instance] cell] name] in $macros} {
        continue
      }
      set value [get_property $pin $property]
      if {$value ne "" && abs($value) < 1e6} {
        lappend values $value
      }
    }
    return $values
  }

  proc mean_latency {clock property} {
    set values [latencies $clock $property]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }

  proc report_trees {clocks} {
    foreach clock $clocks {
      foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set values [latencies $clock $property]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock tree: %-8s %-4s %6d registers, latency mean %6.1f min %6.1f max %6.1f, spread %5.1f" \
          $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
      }
    }
  }

  # A new buffer of the given master from a net to a load pin that is on no net
  proc add_buffer {master input load name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $load connect $output
    return $buffer
  }

  # A point just outside a macro, level with one of its pins on the left or right edge
  proc beside_pin {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    lassign [pin_center $iterm] x y
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set x [expr {[$box xMin] - round(1.5 * $dbu)}]
    } else {
      set x [expr {[$box xMax] + round(0.5 * $dbu)}]
    }
    list $x $y
  }

  # Registers that the given ports reach, or that reach them, through logic alone
  proc port_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    set seen {}
    foreach port $ports {
      set term [$block findBTerm $port]
      set front [list [list [$term getNet] [$term getIoType]]]
      while {[llength $front]} {
        set next {}
        foreach entry $front {
          lassign $entry net direction
          if {$net eq "NULL" || [dict exists $seen [$net getName],$direction]} {
            continue
          }
          dict set seen [$net getName],$direction 1
          set iterms [expr {$direction eq "INPUT" ? [loads $net] : [list [driver $net]]}]
          foreach iterm $iterms {
            if {$iterm eq "NULL"} {
              continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
              dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isBlock]} {
              foreach other [$inst getITerms] {
                set wanted [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
                if {[$other getIoType] eq $wanted && [$other isInputSignal] == ($wanted eq "INPUT")} {
                  lappend next [list [$other getNet] $direction]
                }
              }
            }
          }
        }
        set front $next
      }
    }
    dict values $found
  }

  # Worst setup and hold slack of each path group in every scene
  proc report_scenes {} {
    foreach scene [get_scenes] {
      foreach side {max min} {
        puts "scene [get_name $scene] [dict get {max setup min hold} $side]:"
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format slack_only
      }
    }
  }
}
