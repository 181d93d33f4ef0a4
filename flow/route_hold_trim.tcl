# Hold cells that no check of the extracted layout needs, taken out after the routed repair
#
# The repairs of the clock tree and global route stages add hold cells on estimated wires, and
# the routed test clock balance takes away much of the skew that the test modes' cells were
# for. Every chain of hold cells is judged in all six scenes on extracted parasitics: a chain
# goes when every path through it keeps the margin without it, and a single line of cells
# loses the cells that the margin does not need.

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

  # Worst hold path through a pin in one scene: its slack, and the delay of each hold cell on
  # it from input to output
  proc worst_path {pin scene} {
    set path [lindex [find_timing_paths -path_delay min -through $pin -scenes $scene -sort_by_slack] 0]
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
    list [get_property $path slack] $delays
  }
}

set block [ord::get_db_block]
set scenes [get_scenes]
route_eco::extract
set before {}
foreach scene $scenes {
  foreach side {max min} {
    set slack [hold_trim::worst_slack $side $scene]
    dict set before [get_name $scene],$side [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
}

# Budget of each chain
# For every scene and every pin where the chain hands over to other cells, the worst path's
# slack less the margin and less the delay of the hold cells of other chains on that path is
# what the chain's own cells may give up. A cell's delay is the largest it shows on those paths.
set chains [hold_trim::chains $block]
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
      lassign $found slack delays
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
    }
    lappend budget $room
    incr index
  }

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
}
set going_count [llength [concat {*}$plans]]
puts [format "hold trim: %d hold cells in %d chains, %d cells to go: %d whole chains, %d chains shortened" \
  $cell_count [llength $chains] $going_count $whole $shortened]

# Removal and new wires
route_eco::begin
foreach cell [concat {*}$plans] {
  route_eco::remove_buffer $cell
}
route_eco::finish
route_eco::extract

# Timing again in all six scenes
set misses {}
foreach scene $scenes {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set slack [hold_trim::worst_slack $side $scene]
    puts [format "hold trim: %-12s %s slack %s, %s before" [get_name $scene] $check \
      [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [dict get $before [get_name $scene],$side]]
    if {$slack ne "" && $slack < 0} {
      lappend misses "[get_name $scene] $check $slack"
    }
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
