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

  # Register clock pins of a clock, macros left out
  proc register_pins {clock} {
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master isBlock]} {
          lappend macros [$master getName]
        }
      }
    }
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[[[$pin instance] cell] name] ni $macros} {
        lappend pins $pin
      }
    }
    return $pins
  }

  # Latency of a clock at its registers' clock pins: the late arrival at the slow corner
  # (arrival_max_rise) or the early one at the fast corner (arrival_min_rise)
  proc latencies {clock property} {
    set values {}
    foreach pin [register_pins $clock] {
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

  proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }

  # Middle of the early and late arrival of a clock's rising edge at a pin in one scene, which
  # is how the clock tree check takes latency
  proc middle_arrival {pin clock scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string first "($clock ^)" $line] >= 0 && [regexp {(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
    error "no arrival of $clock at [get_full_name $pin] in scene $scene"
  }

  proc mean_middle {pins clock scene} {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [middle_arrival $pin $clock $scene]}]
    }
    expr {$sum / [llength $pins]}
  }

  # Clock pins of memories behind a clock gate, or nothing where the gate also clocks other cells
  proc memory_pins_behind {gate} {
    set net [output_net $gate]
    if {$net eq "NULL"} {
      return {}
    }
    set pins [loads $net]
    foreach iterm $pins {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        return {}
      }
    }
    return $pins
  }

  # A memory entry is {buffer load clock gate pins}: the buffer from the tree, the pin that it
  # drives (a memory clock pin, or the clock input of the memory's gate), the clock, the gate
  # or nothing, and the memory clock pins behind it. Its figures are the mean arrival at the
  # memory pins less a mean, and the slowest edge at any of its pins.
  proc entry_figures {entry scene mean} {
    lassign $entry buffer load clock gate pins
    set sum 0.0
    set slew [get_property [sta_pin $load] slew_max_rise]
    foreach iterm $pins {
      set pin [sta_pin $iterm]
      set sum [expr {$sum + [middle_arrival $pin $clock $scene]}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    list [expr {$sum / [llength $pins] - $mean}] $slew
  }

  proc offset {entry scene mean} {
    lindex [entry_figures $entry $scene $mean] 0
  }

  # Sizes to try: {buffer_master gate_size}, every buffer master with every gate size
  proc sizes {masters gate_sizes} {
    set found {}
    foreach size $gate_sizes {
      foreach master $masters {
        lappend found [list $master $size]
      }
    }
    return $found
  }

  proc apply_size {entry size} {
    lassign $entry buffer load clock gate
    lassign $size master gate_size
    $buffer swapMaster $master
    if {$gate ne ""} {
      set name [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx$gate_size]
      set gate_master [[ord::get_db] findMaster $name]
      if {$gate_master eq "NULL"} {
        error "no clock gate $name"
      }
      $gate swapMaster $gate_master
    }
  }

  proc current_size {entry} {
    lassign $entry buffer load clock gate
    set gate_size ""
    if {$gate ne ""} {
      regexp {^ICGx([0-9]+)} [[$gate getMaster] getName] -> gate_size
    }
    list [$buffer getMaster] $gate_size
  }

  # Each entry takes the size that brings its memory pins nearest its clock's mean with every
  # edge within the limit. All entries change at once, since a buffer's size hardly changes
  # the load on its feed. Returns the entries that no size keeps within the limit, which are
  # left with the fastest edge.
  proc best_sizes {entries sizes scene means limit} {
    foreach entry $entries {
      set best($entry) ""
      set sharpest($entry) ""
    }
    foreach size $sizes {
      foreach entry $entries {
        apply_size $entry $size
      }
      estimate_parasitics -placement
      foreach entry $entries {
        lassign [entry_figures $entry $scene [dict get $means [lindex $entry 2]]] value slew
        if {$slew <= $limit && ($best($entry) eq "" || abs($value) < abs([lindex $best($entry) 1]))} {
          set best($entry) [list $size $value]
        }
        if {$sharpest($entry) eq "" || $slew < [lindex $sharpest($entry) 1]} {
          set sharpest($entry) [list $size $slew]
        }
      }
    }
    set too_slow {}
    foreach entry $entries {
      if {$best($entry) eq ""} {
        apply_size $entry [lindex $sharpest($entry) 0]
        lappend too_slow $entry
      } else {
        apply_size $entry [lindex $best($entry) 0]
      }
    }
    estimate_parasitics -placement
    return $too_slow
  }

  # The same for one entry alone: the best size and its offset, or nothing, with the last
  # size tried left in place. The buffer masters are tried with the gate as it is, and then the
  # gate sizes with the best of them.
  proc best_size {entry masters gate_sizes scene mean limit} {
    lassign [current_size $entry] master gate_size
    set best ""
    set sharpest ""
    foreach stage {buffer gate} {
      if {$stage eq "buffer"} {
        set sizes [lmap master $masters {list $master $gate_size}]
      } elseif {$gate_size ne ""} {
        set master [lindex [expr {$best ne "" ? $best : $sharpest} ] 0 0]
        set sizes [lmap size $gate_sizes {list $master $size}]
      } else {
        break
      }
      foreach size $sizes {
        apply_size $entry $size
        estimate_parasitics -placement
        lassign [entry_figures $entry $scene $mean] value slew
        if {$slew <= $limit && ($best eq "" || abs($value) < abs([lindex $best 1]))} {
          set best [list $size $value]
        }
        if {$sharpest eq "" || $slew < [lindex $sharpest 1]} {
          set sharpest [list $size $slew]
        }
      }
    }
    return $best
  }

  # Places a buffer just right of the cell that drives its input
  proc place_by_driver {buffer} {
    set box [[[driver [[$buffer findITerm A] getNet]] getInst] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
  }

  # Register clock pins on the leaf nets of a root
  proc leaf_registers {root} {
    set pins {}
    foreach net [leaf_nets $root] {
      foreach load [loads $net] {
        if {[is_register [$load getInst]]} {
          lappend pins [sta_pin $load]
        }
      }
    }
    return $pins
  }

  # Masters of the buffers below a root
  proc tree_masters {root} {
    set masters {}
    set front [list $root]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach load [loads $net] {
          set inst [$load getInst]
          if {[is_repeater $inst] && ![is_inverter $inst]} {
            dict set masters [[$inst getMaster] getName] [$inst getMaster]
            lappend next [output_net $inst]
          }
        }
      }
      set front $next
    }
    dict values $masters
  }

  # Line of single buffers from a root to the first branch: the buffers whose output drives
  # exactly one other buffer, and the last buffer of the line, which drives the branch
  proc line_stages {root} {
    set stages {}
    set last ""
    set net $root
    while {$net ne "NULL"} {
      set next {}
      foreach load [loads $net] {
        set inst [$load getInst]
        if {[is_repeater $inst] && ![is_inverter $inst]} {
          lappend next $inst
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set last [lindex $next 0]
      set net [output_net $last]
      set after [loads $net]
      if {[llength $after] == 1 && [is_repeater [[lindex $after 0] getInst]] \
        && ![is_inverter [[lindex $after 0] getInst]]} {
        lappend stages $last
      }
    }
    list $stages $last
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
