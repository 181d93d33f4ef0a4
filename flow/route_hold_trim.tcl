# Hold cells that no check of the extracted layout needs, taken out after the routed repair
#
# The repairs of the clock tree and global route stages add hold cells on estimated wires, and
# the routed test clock balance takes away much of the skew that the test modes' cells were
# for. Every chain of hold cells is judged in all six scenes on extracted parasitics: a chain
# goes when every path through it keeps the margin without it, and a single line of cells
# loses the cells that the margin does not need.
#
# A hold check at an output port counts from the clock at the port budget's reference register.
# The router's timer takes the late arrival there and sign-off's timer the early one, so the
# router reads such checks short by the spread between the two, about a tenth of the latency
# under the derates. Port checks are judged here with that spread given back, and every chain
# kept at an output port is named with the check that needs it.

source [file join [file dirname [info script]] clock_net.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

namespace eval hold_trim {
  # The routed repair's hold margin (ps), and the setup slack (ps) under which a chain's driver
  # keeps the chain
  variable margin 10.0
  variable setup_guard 15.0

  proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
  }

  # Loads of a net that are not hold cells, ports included
  proc exits {net} {
    set found {}
    foreach load [clock_net::loads $net] {
      if {![is_hold [$load getInst]]} {
        lappend found $load
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    return $found
  }

  # Chains by the first cell: each cell with the hold cells its output feeds
  proc chains {block} {
    set found {}
    foreach inst [$block getInsts] {
      if {![is_hold $inst]} {
        continue
      }
      set source [clock_net::driver [[$inst findITerm A] getNet]]
      if {$source ne "NULL" && [is_hold [$source getInst]]} {
        continue
      }
      set cells {}
      set front [list $inst]
      while {[llength $front]} {
        set next {}
        foreach cell $front {
          lappend cells $cell
          foreach load [clock_net::loads [clock_net::output_net $cell]] {
            if {[is_hold [$load getInst]]} {
              lappend next [$load getInst]
            }
          }
        }
        set front $next
      }
      lappend found $cells
    }
    return $found
  }

  proc worst_slack {side scene} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
    expr {$path eq "" ? "" : [get_property $path slack]}
  }

  # Spread between the late and the early arrival of the rising clock edge at the reference
  # register of a hold path that ends at an output port, and 0 for any other path
  proc port_credit {path scene} {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[[ord::get_db_block] findBTerm $endpoint] eq "NULL"} {
      return 0.0
    }
    set clock [get_name [get_property $path endpoint_clock]]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 [get_property $path endpoint_clock_pin]
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string first "($clock ^)" $line] >= 0 && [regexp {(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        return [expr {max(0.0, $late - $early)}]
      }
    }
    error "hold trim: no arrival of $clock at the reference register of $endpoint in [get_name $scene]"
  }

  # Hold slack of a path as sign-off reads it
  proc slack_of {path scene} {
    expr {[get_property $path slack] + [port_credit $path $scene]}
  }

  # Worst hold slack in one scene as sign-off reads it, and its endpoint. Each path group gives
  # one more endpoint than there are output ports, so its worst path to a register is among them.
  proc worst_hold {scene} {
    set outputs 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    set worst ""
    foreach path [find_timing_paths -path_delay min -scenes $scene -sort_by_slack \
        -group_path_count [expr {$outputs + 1}] -endpoint_path_count 1] {
      set slack [slack_of $path $scene]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    return $worst
  }

  # Output port that a chain drives, directly or through the port's buffer, or nothing
  proc output_port {cells} {
    foreach cell $cells {
      set nets [list [clock_net::output_net $cell]]
      foreach load [clock_net::loads [lindex $nets 0]] {
        if {[clock_net::is_repeater [$load getInst]]} {
          lappend nets [clock_net::output_net [$load getInst]]
        }
      }
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            return [$bterm getName]
          }
        }
      }
    }
    return ""
  }

  # Worst hold path through a pin in one scene as sign-off reads it: its slack, the delay of
  # each hold cell on it from input to output, and its endpoint
  proc worst_path {pin scene} {
    set path ""
    foreach candidate [find_timing_paths -path_delay min -through $pin -scenes $scene -sort_by_slack \
        -group_path_count 2 -endpoint_path_count 1] {
      set slack [slack_of $candidate $scene]
      if {$path eq "" || $slack < $worst} {
        set path $candidate
        set worst $slack
      }
    }
    if {$path eq ""} {
      return ""
    }
    set delays {}
    set entered {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set cell [file dirname $name]
      if {![regexp {^hold[0-9]+$} $cell]} {
        continue
      }
      set arrival [get_property $point arrival]
      if {[file tail $name] eq "A"} {
        dict set entered $cell $arrival
      } elseif {[dict exists $entered $cell]} {
        dict set delays $cell [expr {$arrival - [dict get $entered $cell]}]
      }
    }
    list $worst $delays [get_full_name [get_property $path endpoint]]
  }
}

set block [ord::get_db_block]
set scenes [get_scenes]
route_eco::extract
set before {}
foreach scene $scenes {
  set slack [hold_trim::worst_slack max $scene]
  dict set before [get_name $scene],max [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  set worst [hold_trim::worst_hold $scene]
  dict set before [get_name $scene],min [expr {$worst eq "" ? "none" : [format %.1f [lindex $worst 0]]}]
}

# Budget of each chain
# For every scene and every pin where the chain hands over to other cells, the worst path's
# slack less the margin and less the delay of the hold cells of other chains on that path is
# what the chain's own cells may give up. A cell's delay is the largest it shows on those paths.
set chains [hold_trim::chains $block]
set port_kept {}
set cell_count 0
set whole 0
set shortened 0
set guarded 0
set plans {}
set planned {}
set chain_driver {}
set chain_ends {}
foreach cells $chains {
  incr cell_count [llength $cells]

  # The driver takes the chain's loads and wires once the chain goes. At 740.74 ps that slowed
  # an AOI21x1 with 33 ps of setup slack by 49 ps and its path by 71 ps. A chain stays where
  # its driver has less setup slack than the guard, or where a trim taken back had a check fail
  # through its driver or at one of its endpoints (::hold_trim_keep, first cells by name).
  set source [clock_net::driver [[[lindex $cells 0] findITerm A] getNet]]
  if {[info exists ::hold_trim_keep] && [[lindex $cells 0] getName] in $::hold_trim_keep} {
    incr guarded
    continue
  }
  if {$source ne "NULL"} {
    set setup [get_property [clock_net::sta_pin $source] slack_max]
    if {$setup < $hold_trim::setup_guard} {
      incr guarded
      set port [hold_trim::output_port $cells]
      if {$port ne ""} {
        lappend port_kept [list [lmap cell $cells {$cell getName}] $port \
          [format "the setup of its driver %s (%.1f ps)" [[$source getInst] getName] $setup]]
      }
      continue
    }
  }
  set names [lmap cell $cells {$cell getName}]
  set line [expr {[llength [hold_trim::exits [clock_net::output_net [lindex $cells end]]]] > 0}]
  foreach cell [lrange $cells 0 end-1] {
    if {[llength [clock_net::loads [clock_net::output_net $cell]]] != 1 || [llength [hold_trim::exits [clock_net::output_net $cell]]]} {
      set line 0
    }
  }
  set budget {}
  set own {}
  foreach name $names {
    dict set own $name [lrepeat [llength $scenes] 0.0]
  }
  set index 0
  set binding ""
  set ends {}
  foreach scene $scenes {
    set room ""
    foreach cell $cells {
      if {![llength [hold_trim::exits [clock_net::output_net $cell]]]} {
        continue
      }
      set found [hold_trim::worst_path [get_pins [$cell getName]/Y] $scene]
      if {$found eq ""} {
        continue
      }
      lassign $found slack delays endpoint
      lappend ends $endpoint
      set others 0.0
      dict for {name delay} $delays {
        if {$name in $names} {
          dict set own $name [lreplace [dict get $own $name] $index $index \
            [expr {max([lindex [dict get $own $name] $index], $delay)}]]
        } else {
          set others [expr {$others + $delay}]
        }
      }
      set left [expr {$slack - $others - $hold_trim::margin}]
      set room [expr {$room eq "" ? $left : min($room, $left)}]
      if {$binding eq "" || $left < [lindex $binding 0]} {
        set binding [list $left [get_name $scene] $endpoint]
      }
    }
    lappend budget $room
    incr index
  }
  set port_chain [expr {$binding ne "" && [$block findBTerm [lindex $binding 2]] ne "NULL"}]

  # The whole chain goes where every budget covers all its cells
  set fits 1
  set index 0
  foreach room $budget {
    set sum [tcl::mathop::+ 0.0 {*}[lmap name $names {lindex [dict get $own $name] $index}]]
    if {$room ne "" && $sum > $room} {
      set fits 0
    }
    incr index
  }
  dict set chain_driver [lindex $names 0] [expr {$source eq "NULL" ? "" : [[$source getInst] getName]}]
  dict set chain_ends [lindex $names 0] $ends
  if {$fits} {
    lappend plans $cells
    lappend planned [lindex $names 0]
    incr whole
    continue
  }

  # A single line loses its quickest cells while every budget covers them.
  if {!$line} {
    if {$port_chain} {
      lappend port_kept [list $names [lindex $binding 2] [format "hold in %s (%.1f ps over the margin for the chain)" \
        [lindex $binding 1] [lindex $binding 0]]]
    }
    continue
  }
  set order [lsort -real -index 1 [lmap name $names {list $name [tcl::mathfunc::max {*}[dict get $own $name]]}]]
  set used [lrepeat [llength $scenes] 0.0]
  set going {}
  foreach entry $order {
    set name [lindex $entry 0]
    set after [lmap spent $used delay [dict get $own $name] {expr {$spent + $delay}}]
    set fits 1
    foreach spent $after room $budget {
      if {$room ne "" && $spent > $room} {
        set fits 0
      }
    }
    if {!$fits} {
      break
    }
    set used $after
    lappend going [$block findInst $name]
  }
  if {[llength $going]} {
    lappend plans $going
    lappend planned [lindex $names 0]
    incr shortened
  }
  if {$port_chain} {
    set gone [lmap cell $going {$cell getName}]
    set staying {}
    foreach name $names {
      if {$name ni $gone} {
        lappend staying $name
      }
    }
    lappend port_kept [list $staying [lindex $binding 2] [format "hold in %s (%.1f ps over the margin for the chain)" \
      [lindex $binding 1] [lindex $binding 0]]]
  }
}
set going_count [llength [concat {*}$plans]]
puts [format "hold trim: %d hold cells in %d chains, %d cells to go: %d whole chains, %d chains shortened, %d chains kept for their drivers' setup under %.0f ps" \
  $cell_count [llength $chains] $going_count $whole $shortened $guarded $hold_trim::setup_guard]

# Cells kept at output ports, each with the check that needs it
foreach entry $port_kept {
  lassign $entry names port reason
  puts "hold trim: kept at output port $port for $reason: [join $names {, }]"
}
puts "hold trim: [llength [concat {*}[lmap entry $port_kept {lindex $entry 0}]]] hold cells kept at output ports"

# Removal and new wires
route_eco::begin
foreach cell [concat {*}$plans] {
  route_eco::remove_buffer $cell
}
route_eco::finish
route_eco::extract

# Timing again in all six scenes, hold as sign-off reads it
set misses {}
set failing_cells {}
set failing_ends {}
foreach scene $scenes {
  set slack [hold_trim::worst_slack max $scene]
  puts [format "hold trim: %-12s setup slack %s, %s before" [get_name $scene] \
    [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [dict get $before [get_name $scene],max]]
  if {$slack ne "" && $slack < 0} {
    lappend misses "[get_name $scene] setup $slack"
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        dict set failing_cells [file dirname [get_full_name [get_property $point pin]]] 1
      }
    }
  }
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    if {[hold_trim::slack_of $path $scene] < 0} {
      dict set failing_ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  set worst [hold_trim::worst_hold $scene]
  set router [hold_trim::worst_slack min $scene]
  puts [format "hold trim: %-12s hold slack %s at %s, %s before (router's own reading %s)" [get_name $scene] \
    [expr {$worst eq "" ? "none" : [format %.1f [lindex $worst 0]]}] [lindex $worst 1] \
    [dict get $before [get_name $scene],min] [expr {$router eq "" ? "none" : [format %.1f $router]}]]
  if {$worst ne "" && [lindex $worst 0] < 0} {
    lappend misses "[get_name $scene] hold [lindex $worst 0] at [lindex $worst 1]"
  }
}
set left 0
foreach inst [$block getInsts] {
  if {[hold_trim::is_hold $inst]} {
    incr left
  }
}
puts "hold trim: $left hold cells left"
if {[llength $misses]} {
  foreach first $planned {
    set blamed [dict exists $failing_cells [dict get $chain_driver $first]]
    foreach end [dict get $chain_ends $first] {
      if {[dict exists $failing_ends $end]} {
        set blamed 1
      }
    }
    if {$blamed} {
      lappend ::hold_trim_keep $first
    }
  }
  error "hold trim: timing fails after the trim: [join $misses {, }]"
}
