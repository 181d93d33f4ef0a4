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
  # The routed repair's hold margin (ps)
  variable margin 10.0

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
set plans {}
foreach cells $chains {
  incr cell_count [llength $cells]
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
  if {$fits} {
    lappend plans $cells
    incr whole
    continue
  }

  # A single line loses its quickest cells while every budget covers them.
  if {!$line} {
    if {$port_chain} {
      lappend port_kept [list $names {*}$binding]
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
    lappend port_kept [list $staying {*}$binding]
  }
}
set going_count [llength [concat {*}$plans]]
puts [format "hold trim: %d hold cells in %d chains, %d cells to go: %d whole chains, %d chains shortened" \
  $cell_count [llength $chains] $going_count $whole $shortened]

# Cells kept at output ports, each with the check that needs it
foreach entry $port_kept {
  lassign $entry names room scene port
  puts [format "hold trim: kept at output port %s for hold in %s, which leaves %.1f ps over the margin for the chain: %s" \
    $port $scene $room [join $names {, }]]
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
foreach scene $scenes {
  set slack [hold_trim::worst_slack max $scene]
  puts [format "hold trim: %-12s setup slack %s, %s before" [get_name $scene] \
    [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [dict get $before [get_name $scene],max]]
  if {$slack ne "" && $slack < 0} {
    lappend misses "[get_name $scene] setup $slack"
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
  error "hold trim: timing fails after the trim: [join $misses {, }]"
}
