# Core clock spread trimmed on the routed layout, ahead of the routed hold repair
#
# The register tree is built on estimated wires. Once routed, its spread at the slow corner
# came out at 32.4 and 47.6 ps on two layouts that differed only in the scan order. The sinks
# that bound the spread are moved towards the others by a change of threshold flavour on a
# leaf buffer or gate of their path, the one nearest to the sink that narrows the spread.
# Flavours share a footprint, so the wires stay as routed. The root and trunk keep the one
# flavour that the tree was built in, because a trunk buffer moves hundreds of sinks at once
# and a tree of mixed flavours drifts apart between the corners.
#
# The leaf stage is every buffer and gate whose loads are sinks or leaf-stage cells, with at
# most LEAF_STAGE_SINKS sinks below it. The tree builder strings up to three leaf buffers
# between a trunk buffer and a gate, with 30 to 160 sinks below each, so a late sink whose
# last buffer and gate are already fastest still has the buffers above them to step.

source [file join [file dirname [info script]] clock_net.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

namespace eval route_core_clock {
  variable scenes $::env(CORNERS)
  variable flavours {R L SL}
  variable sink_names {}
  variable sink_pin
  variable arrival
  variable leaf_stage_sinks 160
  variable sinks_below [dict create]

  proc measure {names} {
    variable scenes
    variable sink_pin
    variable arrival
    foreach scene $scenes {
      foreach name $names {
        set arrival($scene,$name) [clock_net::middle_arrival $sink_pin($name) core_clk $scene]
      }
    }
  }

  # Widest spread over the scenes, with its scene, latest and earliest sink, and the count of
  # sinks within 1 ps of either end there
  proc spread {} {
    variable scenes
    variable sink_names
    variable arrival
    set worst ""
    foreach scene $scenes {
      set values [lmap name $sink_names {set arrival($scene,$name)}]
      set high [tcl::mathfunc::max {*}$values]
      set low [tcl::mathfunc::min {*}$values]
      if {$worst eq "" || $high - $low > [lindex $worst 0]} {
        set ends 0
        foreach value $values {
          if {$value > $high - 1.0 || $value < $low + 1.0} {
            incr ends
          }
        }
        set worst [list [expr {$high - $low}] $scene \
          [lindex $sink_names [lsearch -exact -real $values $high]] \
          [lindex $sink_names [lsearch -exact -real $values $low]] $ends]
      }
    }
    return $worst
  }

  # Leaf buffers and gates: a buffer whose loads are all sinks or such gates, and every clock
  # gate but one that drives a root mux, as the PLL clock gate does
  proc is_sink {iterm} {
    set inst [$iterm getInst]
    expr {[clock_net::is_register $inst] || [[$inst getMaster] isBlock]}
  }

  proc is_leaf {inst} {
    variable leaf_stage_sinks
    set gate [clock_net::is_gate $inst]
    if {!$gate && (![clock_net::is_repeater $inst] || [clock_net::is_inverter $inst])} {
      return 0
    }
    set net [clock_net::output_net $inst]
    if {$net eq "NULL" || [sink_count $inst] > $leaf_stage_sinks} {
      return 0
    }
    foreach load [clock_net::loads $net] {
      set below [$load getInst]
      if {[is_sink $load]} {
        continue
      } elseif {$gate && [clock_net::is_repeater $below]} {
        continue
      } elseif {([clock_net::is_gate $below] || [clock_net::is_repeater $below]) && [is_leaf $below]} {
        continue
      }
      return 0
    }
    return 1
  }

  # Sinks below a clock cell, through buffers, inverters and gates
  proc sink_count {inst} {
    variable sinks_below
    if {[dict exists $sinks_below $inst]} {
      return [dict get $sinks_below $inst]
    }
    set count 0
    set net [clock_net::output_net $inst]
    if {$net ne "NULL"} {
      foreach load [clock_net::loads $net] {
        set below [$load getInst]
        if {[is_sink $load]} {
          incr count
        } elseif {[clock_net::is_gate $below] || [clock_net::is_repeater $below]} {
          incr count [sink_count $below]
        }
      }
    }
    dict set sinks_below $inst $count
    return $count
  }

  # Flavour one step slower (1) or faster (-1), or empty
  proc next_master {inst step} {
    variable flavours
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_)(R|L|SL)$} $name -> stem flavour]} {
      return ""
    }
    set index [expr {[lsearch $flavours $flavour] - $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
      return ""
    }
    [ord::get_db] findMaster $stem[lindex $flavours $index]
  }

  proc run {} {
    variable scenes
    variable sink_names
    variable sink_pin
    variable arrival
    set most_swaps 80

    # Sinks: the registers and memory clock pins on core_clk
    set sinks [clock_net::register_pins core_clk]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_pll"} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin] && ![catch {clock_net::middle_arrival $pin core_clk [lindex $scenes 0]}]} {
          lappend sinks $pin
        }
      }
    }

    # Leaf buffers and gates above each sink
    # The walk goes up to the root mux or the PLL, and only the cells of the leaf stage are kept.
    set sink_names {}
    set leaves {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      lappend sink_names $name
      set sink_pin($name) $pin
      set net [[sta::sta_to_db_pin $pin] getNet]
      set path {}
      while {$net ne "NULL"} {
        set driver [clock_net::driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[clock_net::is_repeater $inst]} {
          set input [$inst findITerm A]
        } elseif {[clock_net::is_gate $inst]} {
          set input [$inst findITerm CLK]
        } else {
          break
        }
        if {![dict exists $leaves $inst]} {
          dict set leaves $inst [is_leaf $inst]
        }
        if {[dict get $leaves $inst]} {
          lappend path $inst
          lappend below($inst) $name
        }
        set net [$input getNet]
      }
      set path_of($name) $path
    }
    set first_masters {}
    dict for {inst leaf} $leaves {
      if {$leaf} {
        dict set first_masters $inst [$inst getMaster]
      }
    }

    route_eco::extract
    measure $sink_names
    set first [spread]
    puts [format "routed core clock: %d sinks, spread %.1f ps at %s, latest %s, earliest %s" \
      [llength $sink_names] {*}$first]
    puts [format "routed core clock: %d leaf buffers and gates may change flavour, %d root and trunk cells keep theirs" \
      [dict size $first_masters] [expr {[dict size $leaves] - [dict size $first_masters]}]]

    # A step is kept when it narrows the spread, or when it leaves the spread as it is and fewer
    # sinks at its ends. Several gated banks of one branch often end within a fraction of a
    # picosecond of each other, and no single step then narrows the spread.
    set swaps 0
    for {set round 0} {$round < $most_swaps} {incr round} {
      lassign [spread] width scene latest earliest ends
      set accepted 0
      foreach {name step} [list $latest -1 $earliest 1] {
        foreach inst $path_of($name) {
          set master [next_master $inst $step]
          if {$master eq ""} {
            continue
          }
          set own [$inst getMaster]
          set saved {}
          foreach sink $below($inst) {
            foreach each $scenes {
              lappend saved $each,$sink $arrival($each,$sink)
            }
          }
          $inst swapMaster $master
          measure $below($inst)
          lassign [spread] new_width new_scene new_latest new_earliest new_ends
          if {$new_width < $width - 0.2 || ($new_width < $width + 0.05 && $new_ends < $ends)} {
            incr swaps
            set accepted 1
            break
          }
          $inst swapMaster $own
          array set arrival $saved
        }
        if {$accepted} {
          break
        }
      }
      if {!$accepted} {
        break
      }
    }

    measure $sink_names
    set last [spread]

    # Flavour changes for the census
    # A cell stepped twice counts once, from its first flavour to its last.
    set changes 0
    dict for {inst master} $first_masters {
      if {[$inst getMaster] ne $master} {
        puts "routed core clock: flavour change [$inst getName] [$master getName] [[$inst getMaster] getName]"
        incr changes
      }
    }
    puts [format "routed core clock: %d flavour changes in %d steps, spread %.1f ps at %s (%.1f ps before)" \
      $changes $swaps [lindex $last 0] [lindex $last 1] [lindex $first 0]]
  }
}

route_core_clock::run
