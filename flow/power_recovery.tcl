# Power recovery on the global routes: thresholds raised where setup slack allows

# SLVT cells become LVT, and then LVT cells RVT, wherever every path through them keeps
# RECOVERY_SETUP_MARGIN of setup slack in every mode and corner. The flavours share their
# footprints, so no cell moves and the global routes stand.
# The repair's own power recovery was tried here first and changed no cell.

source [file join [file dirname [info script]] clock_net.tcl]

set margin $::env(RECOVERY_SETUP_MARGIN)
set block [ord::get_db_block]
set db [ord::get_db]

proc flavour_share {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  format "%d SLVT, %d LVT, %d RVT cells, SLVT %.1f%%" [dict get $counts SL] [dict get $counts L] \
    [dict get $counts R] [expr {100.0 * [dict get $counts SL] / $total}]
}

# Worst setup slack of the paths through a cell, all of which pass its outputs
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [clock_net::sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins over their slew or capacitance limit
proc limit_violators {} {
  set found {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string match "*(VIOLATED)*" $line]} {
        dict set found [lindex $line 0] 1
      }
    }
  }
  dict keys $found
}

# Worst slack over every scene, of setup (max) or hold (min), and its endpoint
proc worst_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Cells left out
# Registers, clock gates and clock cells keep their flavour, since a slower register or clock
# cell can break hold. So do the repeaters that carry an input port onwards: the test inputs are
# constant in every mode, so the timer gives their nets no edge, and neither does any repair.
set fixed {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} {
    continue
  }
  set front [list [$term getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [clock_net::loads $net] {
        set inst [$load getInst]
        if {[clock_net::is_repeater $inst] && ![dict exists $fixed [$inst getName]]} {
          dict set fixed [$inst getName] 1
          lappend next [clock_net::output_net $inst]
        }
      }
    }
    set front [lsearch -all -inline -not $next NULL]
  }
}
proc candidates {flavour fixed} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_$flavour [$master getName]] || [$inst isDoNotTouch]
        || [dict exists $fixed [$inst getName]] || [clock_net::is_register $inst] || [clock_net::is_gate $inst]} {
      continue
    }
    set net [clock_net::output_net $inst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [sta::is_clock [clock_net::sta_pin [clock_net::driver $net]]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

lassign [worst_slack max] start_setup start_endpoint
lassign [worst_slack min] start_hold
set start_violators [limit_violators]
puts [format "power recovery: before, %s, worst setup %.1f ps at %s, hold %.1f ps, %d pins over limits" \
  [flavour_share] $start_setup $start_endpoint $start_hold [llength $start_violators]]
sta::redirect_string_begin
report_power -scene [lindex $::env(CORNERS) 0]
set power_before [sta::redirect_string_end]

# Swaps in rounds of falling slack
# Each round takes the cells whose paths have at least the round's headroom over the margin
# and swaps them together. A cell whose paths then fall under the margin goes back and is not
# tried again. Cells on one path share its slack, so the high rounds are safe and the low ones
# come last.
set original [dict create]
foreach {from to} {SL L L R} {
  set left {}
  foreach inst [candidates $from $fixed] {
    set master [$db findMaster [regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to"]]
    if {$master ne "NULL" && [$master getWidth] == [[$inst getMaster] getWidth]} {
      lappend left [list $inst $master]
    }
  }
  foreach headroom {200 100 60 40 25 15 8} {
    set chosen {}
    set waiting {}
    foreach entry $left {
      if {[cell_slack [lindex $entry 0]] < $margin + $headroom} {
        lappend waiting $entry
      } else {
        lappend chosen $entry
      }
    }
    set left $waiting
    set round {}
    foreach entry $chosen {
      lassign $entry inst master
      lappend round [list $inst [$inst getMaster]]
      $inst swapMaster $master
    }
    set late {}
    foreach entry $round {
      lassign $entry inst old
      if {[cell_slack $inst] < $margin} {
        lappend late $entry
      } elseif {![dict exists $original [$inst getName]]} {
        dict set original [$inst getName] [list $inst $old]
      }
    }
    foreach entry $late {
      lassign $entry inst old
      $inst swapMaster $old
    }
    set back [llength $late]
    puts [format "power recovery: %-2s to %s with %3d ps over the margin, %5d swapped, %4d taken back" \
      $from $to $headroom [expr {[llength $round] - $back}] $back]
  }
}

# Limits and setup after the swaps
# A swapped cell that now drives a pin over its slew or capacitance limit goes back, and so does
# one whose paths fell under the margin through the load of cells swapped later.
set undone 0
foreach pin [limit_violators] {
  if {$pin in $start_violators} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $original $name]} {
      lassign [dict get $original $name] inst old
      $inst swapMaster $old
      dict unset original $name
      incr undone
    }
  }
}
set late {}
dict for {name entry} $original {
  if {[cell_slack [lindex $entry 0]] < $margin} {
    lappend late $name
  }
}
foreach name $late {
  lassign [dict get $original $name] inst old
  $inst swapMaster $old
  dict unset original $name
  incr undone
}

# A path that fell under the lower of the margin and the slack before, through the load of
# swapped cells on its nets, has those cells put back. The estimates of the nets at a swapped
# cell move a little, so the worst path may lose a fraction of a picosecond without any swap on
# it. The passes go on while they find swapped cells to put back.
set floor [expr {min($start_setup, $margin) - 0.05}]
for {set pass 0} {$pass < 20} {incr pass} {
  set late [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $floor]
  if {![llength $late]} {
    break
  }
  set undone_before $undone
  set names {}
  foreach path $late {
    foreach point [get_property $path points] {
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_property $point pin]]] {
        foreach cell [get_cells -quiet -of_objects $pin] {
          dict set names [get_full_name $cell] 1
        }
      }
    }
  }
  foreach name [dict keys $names] {
    if {[dict exists $original $name]} {
      lassign [dict get $original $name] inst old
      $inst swapMaster $old
      dict unset original $name
      incr undone
    }
  }
  if {$undone == $undone_before} {
    break
  }
}

# Where the paths under the floor hold no swapped cell any more and the worst path still lost
# more than 1 ps, every swap goes back, and the run goes on without recovery.
if {[lindex [worst_slack max] 0] < $floor - 1.0} {
  dict for {name entry} $original {
    lassign $entry inst old
    $inst swapMaster $old
    incr undone
  }
  set original [dict create]
  puts "power recovery: every swap taken back, since the worst setup still fell by more than 1 ps"
}
lassign [worst_slack max] end_setup end_endpoint
lassign [worst_slack min] end_hold
set end_violators [limit_violators]
puts [format "power recovery: after, %s, worst setup %.1f ps at %s, hold %.1f ps, %d pins over limits, %d cells taken back at the end" \
  [flavour_share] $end_setup $end_endpoint $end_hold [llength $end_violators] $undone]
puts "power recovery: power at the slow corner before and after"
puts $power_before
report_power -scene [lindex $::env(CORNERS) 0]
if {$end_setup < $floor - 1.0} {
  error [format "power recovery: worst setup fell from %.1f to %.1f ps" $start_setup $end_setup]
}
if {[llength $end_violators] > [llength $start_violators]} {
  error "power recovery: [llength $end_violators] pins over limits, [llength $start_violators] before"
}
