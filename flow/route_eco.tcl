# Edits on the routed database, shared by the routed test clock balance and the hold trim

namespace eval route_eco {
  variable touched {}
  variable placed {}
  variable corner_defined 0

  # Nets whose pins change lose their wires at the end of the edits and are routed again.
  proc begin {} {
    variable touched
    variable placed
    set touched {}
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] 1
      }
    }
    global_route -start_incremental
  }

  proc touch {net} {
    variable touched
    dict set touched [$net getName] 1
  }

  proc changed {} {
    variable touched
    expr {[dict size $touched] > 0}
  }

  # A buffer goes, and its loads move to the net that fed it. Where only its output net holds
  # a port, the feeding net's pins move instead, so that the port keeps its net.
  proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [clock_net::output_net $inst]
    if {[llength [$output getBTerms]]} {
      if {[llength [$input getBTerms]]} {
        error "route eco: [$inst getName] lies between two ports"
      }
      set kept $output
      set gone $input
    } else {
      set kept $input
      set gone $output
    }
    foreach iterm [$gone getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $kept
      }
    }
    touch $kept
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
    return $kept
  }

  # New cells are legalized around the others, which keep their places and wires.
  proc finish {} {
    variable touched
    variable placed
    set block [ord::get_db_block]
    if {[changed]} {
      set held {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
        }
      }
      detailed_placement
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    if {[llength [unwired]]} {
      detailed_route {*}$::all_args
    }

    # A violation that the router leaves on signal wires alone has its nets routed once more
    # from scratch. A hold trim left one V6 cut spacing marker this way, which the router's
    # own passes did not mend. Markers against a port or fixed metal at the die's notch are
    # known and no wire mends them.
    for {set pass 0} {$pass < 3} {incr pass} {
      set nets [drc_nets]
      if {![llength $nets]} {
        break
      }
      puts "route eco: [llength $nets] nets with violations routed again: [lrange $nets 0 9]"
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$::all_args
    }
    if {[llength [drc_nets]]} {
      error "route eco: violations left on nets [lrange [drc_nets] 0 9]"
    }
    if {[llength [unwired]]} {
      error "route eco: nets left without wires: [lrange [unwired] 0 9]"
    }
    set placed {}
  }

  # Nets of the router's violations that involve signal wires only, from its report
  proc drc_nets {} {
    set index [lsearch -exact $::all_args -output_drc]
    if {$index < 0} {
      error "route eco: the router writes no violation report"
    }
    set report [lindex $::all_args [expr {$index + 1}]]
    set found {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources] && [string first "obstruction" $sources] < 0
          && [string first "PIN/" $sources] < 0} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            dict set found $name 1
          }
        }
      }
    }
    close $channel
    dict keys $found
  }

  # Signal nets with pins on two or more cells or ports and no wires
  proc unwired {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend found [$net getName]
      }
    }
    return $found
  }

  # Parasitics extracted from the routed wires with the platform's rules, for every scene
  proc extract {} {
    variable corner_defined
    if {!$corner_defined} {
      define_process_corner -ext_model_index 0 X
      set corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(OBJECTS_DIR) route_eco.spef]
    write_spef $spef
    read_spef $spef
  }
}
