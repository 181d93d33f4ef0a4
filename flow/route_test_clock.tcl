# Test clock legs balanced again on the routed layout, ahead of the routed hold repair
#
# The legs were balanced at the clock tree stage on estimates. Once routed, every domain's mean
# test_clk arrival at its registers is measured on extracted parasitics at both corners, and
# the delay cells before each root mux are taken out, added or changed in flavour until every
# domain meets the reference domain. The reference is the domain that is latest with its own
# leg emptied, so no domain waits for another that could be made earlier. Only the delay cells
# at the end of each leg change, and the repeaters of the leg keep their flavour.

source [file join [file dirname [info script]] clock_net.tcl]
source [file join [file dirname [info script]] test_clock.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scenes [lmap corner $::env(CORNERS) {string cat bypass_ $corner}]
set flavours $test_clock::delay_cells
set masters [lmap name $flavours {[ord::get_db] findMaster $name}]
set tolerance 2.0
set most_rounds 4

# Domains and their registers
set inputs [test_clock::inputs]
dict for {name test_input} $inputs {
  set registers($name) [clock_net::leaf_registers [clock_net::output_net [$test_input getInst]]]
  if {![llength $registers($name)]} {
    error "routed test clock: no registers behind [[$test_input getInst] getName]"
  }
}
if {[dict size $inputs] != 3} {
  error "routed test clock: test_clk reaches [dict size $inputs] root muxes, not 3"
}

# Each domain's mean arrival, its leg's cells and the delay of the leg, at both corners
proc measure_legs {inputs scenes registers_name} {
  upvar 1 $registers_name registers
  set legs {}
  dict for {name test_input} $inputs {
    set cells [test_clock::leg_cells $test_input]
    set at_mux [test_clock::test_arrivals $test_input $scenes]
    set leg_start [expr {[llength $cells] ? [test_clock::test_arrivals [[lindex $cells end] findITerm A] $scenes] : $at_mux}]
    set means [lmap scene $scenes {clock_net::mean_middle $registers($name) test_clk $scene}]
    dict set legs $name [dict create cells $cells means $means at_mux $at_mux \
      base [lmap mean $means at $at_mux start $leg_start {expr {$mean - ($at - $start)}}]]
  }
  return $legs
}

# Master of every delay cell by name
proc delay_masters {legs} {
  set found {}
  dict for {name leg} $legs {
    foreach cell [dict get $leg cells] {
      dict set found [$cell getName] [[$cell getMaster] getName]
    }
  }
  return $found
}

proc report_legs {legs label} {
  dict for {name leg} $legs {
    set counts {}
    foreach cell [dict get $leg cells] {
      dict incr counts [[$cell getMaster] getName]
    }
    puts [format "routed test clock: %s %-8s mean arrival %6.1f slow %6.1f fast, %s" $label $name \
      {*}[dict get $leg means] \
      [expr {[dict size $counts] ? [join [lmap {master count} $counts {expr {"$count $master"}}] {, }] : "no delay cells"}]]
  }
}

# Delay that one cell of each flavour adds, with its output wire, at both corners
# The cell beside the mux of each leg that has one takes every flavour in turn; flavours
# share a footprint, so the wires stay and only the timing is redone.
proc flavour_delays {legs inputs scenes masters} {
  set sums {}
  set count 0
  dict for {name leg} $legs {
    set cells [dict get $leg cells]
    if {![llength $cells]} {
      continue
    }
    set cell [lindex $cells 0]
    set test_input [dict get $inputs $name]
    set own [$cell getMaster]
    set at_mux [dict get $leg at_mux]
    set own_delay [lmap at $at_mux start [test_clock::test_arrivals [$cell findITerm A] $scenes] {expr {$at - $start}}]
    set index 0
    foreach master $masters {
      $cell swapMaster $master
      set delay [lmap value [test_clock::test_arrivals $test_input $scenes] at $at_mux own_value $own_delay \
        {expr {$own_value + $value - $at}}]
      dict lappend sums $index $delay
      incr index
    }
    $cell swapMaster $own
    incr count
  }
  if {!$count} {
    return ""
  }
  set delays {}
  dict for {index values} $sums {
    lappend delays [lmap corner {0 1} {expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value $corner}]] / [llength $values]}}]
  }
  return $delays
}

# Reference: the latest domain with its leg emptied
proc reference_of {legs} {
  set reference ""
  dict for {name leg} $legs {
    if {$reference eq "" || [lindex [dict get $leg base] 0] > [lindex [dict get $legs $reference base] 0]} {
      set reference $name
    }
  }
  return $reference
}

proc worst_miss {legs reference} {
  set worst 0.0
  dict for {name leg} $legs {
    foreach mean [dict get $leg means] goal [dict get $legs $reference base] {
      set worst [expr {max($worst, abs($mean - $goal))}]
    }
  }
  return $worst
}

# Extracted parasitics
route_eco::extract
set legs [measure_legs $inputs $scenes registers]
report_legs $legs before
set first_legs $legs
set first_masters [delay_masters $legs]
set best ""

for {set round 1} {1} {incr round} {
  set reference [reference_of $legs]
  set target [dict get $legs $reference base]
  set worst [worst_miss $legs $reference]
  puts [format "routed test clock: round %d, reference %s, worst miss %.1f ps" $round $reference $worst]

  # A round of flavour changes that made the balance worse is taken back.
  if {$round > 2 && $worst > [lindex $best 0]} {
    foreach {cell master} [lindex $best 1] {
      $cell swapMaster $master
    }
    set legs [measure_legs $inputs $scenes registers]
    break
  }
  if {$round > 1} {
    set best [list $worst [concat {*}[lmap cell [concat {*}[lmap {name leg} $legs {dict get $leg cells}]] \
      {list $cell [$cell getMaster]}]]]
  }
  if {$worst <= $tolerance || $round > $most_rounds} {
    break
  }

  # Counts of each flavour for every leg
  # The first round may change the number of cells, the later ones only their flavours, which
  # need no new wires.
  set delays [flavour_delays $legs $inputs $scenes $masters]
  if {$delays eq ""} {
    error "routed test clock: no delay cell on any leg to measure"
  }
  set edits {}
  dict for {name leg} $legs {
    set cells [dict get $leg cells]
    set modelled [lmap corner {0 1} {
      set sum 0.0
      foreach cell $cells {
        set sum [expr {$sum + [lindex $delays [lsearch $flavours [[$cell getMaster] getName]] $corner]}]
      }
      set sum
    }]
    set wanted [lmap now $modelled mean [dict get $leg means] goal $target {expr {max(0.0, $now - ($mean - $goal))}}]
    if {$round == 1} {
      set plan [test_clock::plan_chain $wanted $delays 0 $test_clock::most_delay_cells]
    } else {
      set plan [test_clock::plan_chain $wanted $delays [llength $cells] [llength $cells]]
    }
    dict set edits $name $plan
  }

  # Cells that keep their flavour stay, others change flavour, and what is left over goes
  # Flavour changes come before the routing session, which would count them as new pins and
  # take the wires of their nets.
  set removals {}
  set insertions {}
  dict for {name plan} $edits {
    set test_input [dict get $inputs $name]
    set left [dict create]
    foreach master $masters count $plan {
      dict set left [$master getName] $count
    }
    set spare {}
    foreach cell [dict get $legs $name cells] {
      set own [[$cell getMaster] getName]
      if {[dict get $left $own] > 0} {
        dict incr left $own -1
      } else {
        lappend spare $cell
      }
    }
    foreach cell $spare {
      set master ""
      foreach candidate $masters {
        if {[dict get $left [$candidate getName]] > 0} {
          set master $candidate
          break
        }
      }
      if {$master ne ""} {
        $cell swapMaster $master
        dict incr left [$master getName] -1
      } else {
        lappend removals $cell
      }
    }
    dict for {master count} $left {
      for {set k 0} {$k < $count} {incr k} {
        lappend insertions [list $test_input $master]
      }
    }
  }
  if {[llength $removals] || [llength $insertions]} {
    route_eco::begin
    foreach cell $removals {
      route_eco::remove_buffer $cell
    }
    foreach entry $insertions {
      lassign $entry test_input master
      lassign [clock_net::pin_center $test_input] x y
      route_eco::touch [$test_input getNet]
      insert_buffer -buffer_cell $master -load_pins [test_clock::sta_pin $test_input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name test_clock_delay -net_name test_clock_net
    }
    route_eco::finish
    route_eco::extract
  }
  set legs [measure_legs $inputs $scenes registers]
}

report_legs $legs after

# Delay cell changes for the census
set last_masters [delay_masters $legs]
dict for {cell master} $last_masters {
  if {![dict exists $first_masters $cell]} {
    puts "routed test clock: delay cell added $cell $master"
  } elseif {[dict get $first_masters $cell] ne $master} {
    puts "routed test clock: flavour change $cell [dict get $first_masters $cell] $master"
  }
}
dict for {cell master} $first_masters {
  if {![dict exists $last_masters $cell]} {
    puts "routed test clock: delay cell removed $cell $master"
  }
}
dict for {name leg} $legs {
  set before [dict get $first_legs $name means]
  set after [dict get $leg means]
  puts [format "routed test clock: %-8s moved %+.1f ps slow %+.1f ps fast" $name \
    [expr {[lindex $after 0] - [lindex $before 0]}] [expr {[lindex $after 1] - [lindex $before 1]}]]
}
