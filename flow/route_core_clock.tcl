# Core clock spread trimmed on the routed layout, ahead of the routed hold repair
#
# The register tree is built on estimated wires. Once routed, its spread at the slow corner
# came out at 32.4 and 47.6 ps on two layouts that differed only in the scan order. The sinks
# that bound the spread are moved towards the others by a change of threshold flavour on a
# buffer or gate of their path, the one nearest to the sink that narrows the spread. Flavours
# share a footprint, so the wires stay as routed.

source [file join [file dirname [info script]] clock_net.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

namespace eval route_core_clock {
  variable scenes $::env(CORNERS)
  variable flavours {R L SL}
  variable sink_names {}
  variable sink_pin
  variable arrival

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

  # Widest spread over the scenes, with its scene, latest and earliest sink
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
        set worst [list [expr {$high - $low}] $scene \
          [lindex $sink_names [lsearch -exact -real $values $high]] \
          [lindex $sink_names [lsearch -exact -real $values $low]]]
      }
    }
    return $worst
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
    set widest_branch 600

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

    # Buffers and gates above each sink, up to the root mux or the PLL
    set sink_names {}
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
        lappend path $inst
        lappend below($inst) $name
        set net [$input getNet]
      }
      set path_of($name) $path
    }

    route_eco::extract
    measure $sink_names
    set first [spread]
    puts [format "routed core clock: %d sinks, spread %.1f ps at %s, latest %s, earliest %s" \
      [llength $sink_names] {*}$first]

    set swaps {}
    for {set round 0} {$round < $most_swaps} {incr round} {
      lassign [spread] width scene latest earliest
      set accepted 0
      foreach {name step} [list $latest -1 $earliest 1] {
        foreach inst $path_of($name) {
          if {[llength $below($inst)] > $widest_branch} {
            break
          }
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
          if {[lindex [spread] 0] < $width - 0.2} {
            lappend swaps [list [$inst getName] [$own getName] [$master getName]]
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
    foreach swap $swaps {
      puts "routed core clock: [lindex $swap 0] [lindex $swap 1] to [lindex $swap 2]"
    }
    puts [format "routed core clock: %d flavour changes, spread %.1f ps at %s (%.1f ps before)" \
      [llength $swaps] [lindex $last 0] [lindex $last 1] [lindex $first 0]]
  }
}

route_core_clock::run
