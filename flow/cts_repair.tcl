# Memory clock pins and the test clock onto the built trees, then repair against them

source [file join [file dirname [info script]] clock_net.tcl]

set block [ord::get_db_block]

# Memory clock pins
# A macro clock pin loads as much as 40 register clock pins, so each gets a buffer of its
# own beside it, like the leaf buffer nearest to it and fed from the same net, which gives
# it about the latency of the registers there.
set dbu [$block getDbUnitsPerMicron]
foreach name {core_clk fab_clk ring_clk} {
  set leaves($name) [clock_net::leaf_nets [clock_net::output_net $::clock_roots($name)]]
}
set index 0
set memory_buffers {}
foreach entry $::memory_clock_pins {
  lassign $entry iterm name
  lassign [clock_net::pin_center $iterm] x y
  set nearest ""
  foreach net $leaves($name) {
    lassign [clock_net::pin_center [clock_net::driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set leaf_buffer [[clock_net::driver $nearest] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [clock_net::add_buffer [$leaf_buffer getMaster] $feed $iterm clkbuf_memory_$index]
  lassign [clock_net::beside_pin $iterm] buffer_x buffer_y
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer $iterm $name]
  incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Where a pin faces a channel that is kept clear of cells, its buffer stands at the channel's
# end and the wire along the channel makes the pin late. Such a buffer is fed from higher up
# the tree as long as that brings the pin nearer the registers' mean arrival.
foreach name {core_clk fab_clk ring_clk} {
  set mean($name) [clock_net::mean_latency $name arrival_max_rise]
}
foreach entry $memory_buffers {
  lassign $entry buffer iterm name
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set input [$buffer findITerm A]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean($name)}]
  while {1} {
    set feed [$input getNet]
    set source [clock_net::driver $feed]
    if {$source eq "NULL" || ![clock_net::is_repeater [$source getInst]] || [clock_net::is_inverter [$source getInst]]} {
      break
    }
    set higher [[[$source getInst] findITerm A] getNet]
    $input disconnect
    $input connect $higher
    estimate_parasitics -placement
    set new_offset [expr {[get_property $pin arrival_max_rise] - $mean($name)}]
    if {abs($new_offset) >= abs($offset)} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set offset $new_offset
  }
  puts [format "clock repair: %s by %s from %s, %+.1f ps from the mean of %s" [get_full_name $pin] \
    [$buffer getName] [[$input getNet] getName] $offset $name]
}

# Test clock
source [file join [file dirname [info script]] test_clock.tcl]
test_clock::run

clock_net::report_trees {core_clk fab_clk ring_clk}

# Port budgets from the built trees, and the test modes
# The constraints set port delays against the mean clock arrival at the registers, which
# exists only now, so they are read again.
source [file join [file dirname [info script]] test_modes.tcl]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock_net::report_scenes
