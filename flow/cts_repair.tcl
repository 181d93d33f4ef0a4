# Memory clock pins and the test clock onto the built trees, branches balanced, then repair

source [file join [file dirname [info script]] clock_net.tcl]

set block [ord::get_db_block]

# Memory clock pins
# A macro clock pin loads as much as 40 register clock pins, so each gets a buffer of its
# own, like the leaf buffer nearest to it and fed from the same net, which gives it about the
# latency of the registers there. The buffer stands beside the driver of that net, so that the
# wire to the macro hangs on the buffer and not on the tree: hung on one trunk, the wires of
# six memory buffers made the registers below it 10 ps late. A pin behind a clock gate has the
# gate beside it, and the buffer drives the gate's clock input.
set dbu [$block getDbUnitsPerMicron]
foreach name {core_clk fab_clk ring_clk} {
  set leaves($name) [clock_net::leaf_nets [clock_net::output_net $::clock_roots($name)]]
}
set index 0
set memory_buffers {}
foreach entry $::memory_clock_pins {
  lassign $entry load name gate pins
  lassign [clock_net::pin_center [lindex $pins 0]] x y
  set nearest ""
  foreach net $leaves($name) {
    lassign [clock_net::pin_center [clock_net::driver $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$gate ne ""} {
    $gate setLocation {*}[clock_net::beside_pin [lindex $pins 0]]
    $gate setPlacementStatus PLACED
  }
  set leaf_buffer [[clock_net::driver $nearest] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [clock_net::add_buffer [$leaf_buffer getMaster] $feed $load clkbuf_memory_$index]
  clock_net::place_by_driver $buffer
  lappend memory_buffers [list $buffer $load $name $gate $pins]
  incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Parasitics for balancing
# On the flow's layer values the core tree's long trunks come out slower than extraction later
# gives (341 against 312 ps mean latency at the slow corner), while the line of buffers ahead
# of the PLL clock gate has almost no wire and keeps its time. Balanced on them, the lock
# registers were 25 ps after the core registers' mean once routed. The branches below are
# balanced at the slow corner, the flow's first, on estimates from the extraction rules that
# the tool include's script sets, and the flow's own values come back before the repairs.
source [file join [file dirname [info script]] .. tools clock_parasitics.tcl]
set slow_scene [lindex $::env(CORNERS) 0]

# Buffer sizes of the trees
set masters {}
foreach name {core_clk fab_clk ring_clk} {
  foreach master [clock_net::tree_masters [clock_net::output_net $::clock_roots($name)]] {
    if {$master ni $masters} {
      lappend masters $master
    }
  }
}

# Clock group of the peak list
# The list registers and the pair registers that launch into them close a one-cycle loop. The
# tree builder clustered them under leaves from different branches, and the skew between those
# branches cost the loop 34 ps at 1350 MHz. Their clock pins get leaves of their own here, all
# fed from one parent at the group, so that only the leaf stage is not common. The parent is
# fed from the net that fed the parent of the old leaf with the most of them, which keeps the
# depth of the tree. Registers of the pattern behind a clock gate of their own are outside the
# loop and stay where they are.
proc group_spread {pins scene} {
  set values [lmap pin $pins {clock_net::middle_arrival $pin core_clk $scene}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

# Clock pins in the given number of parts of near equal size, split across the wider side
proc split_pins {iterms parts} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[clock_net::pin_center $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set first [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $parts)}]
  concat [split_pins [lrange $sorted 0 $cut-1] $first] [split_pins [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# Leaves of equal load: the fewest parts within the cluster size and diameter
proc clusters {iterms size diameter} {
  for {set parts [expr {([llength $iterms] + $size - 1) / $size}]} {1} {incr parts} {
    set found [split_pins $iterms $parts]
    set fits 1
    foreach part $found {
      set centers [lmap iterm $part {clock_net::pin_center $iterm}]
      set xs [lmap center $centers {lindex $center 0}]
      set ys [lmap center $centers {lindex $center 1}]
      if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $diameter} {
        set fits 0
      }
    }
    if {$fits} {
      return $found
    }
  }
}

# Takes out a buffer that drives nothing, and then its driver if that is left with no load
proc prune {inst} {
  while {[clock_net::is_repeater $inst]} {
    set output [clock_net::output_net $inst]
    if {$output ne "NULL" && [llength [clock_net::loads $output]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set source [clock_net::driver $input]
    if {$source eq "NULL"} {
      return
    }
    set inst [$source getInst]
  }
}

set group_iterms {}
foreach inst [$block getInsts] {
  if {![clock_net::is_register $inst]} {
    continue
  }
  foreach pattern $::env(CLOCK_GROUP) {
    if {[string match $pattern [$inst getName]]} {
      lappend group_iterms [$inst findITerm CLK]
      break
    }
  }
}
set group_sources {}
foreach iterm $group_iterms {
  set net [$iterm getNet]
  set source [clock_net::driver $net]
  while {$source ne "NULL" && [clock_net::is_repeater [$source getInst]]} {
    set net [[[$source getInst] findITerm A] getNet]
    set source [clock_net::driver $net]
  }
  dict lappend group_sources [$net getName] $iterm
}
if {![dict size $group_sources]} {
  error "clock group: no register matches $::env(CLOCK_GROUP)"
}
set group_root [lindex [lsort -integer -decreasing -stride 2 -index 1 \
  [concat {*}[lmap {net iterms} $group_sources {list $net [llength $iterms]}]]] 0]
set group_iterms [dict get $group_sources $group_root]
set group_pins [lmap iterm $group_iterms {clock_net::sta_pin $iterm}]
set others [expr {[tcl::mathop::+ {*}[lmap {net iterms} $group_sources {llength $iterms}]] - [llength $group_iterms]}]

set core_pins [clock_net::register_pins core_clk]
set core_mean [clock_net::mean_middle $core_pins core_clk $slow_scene]
lassign [group_spread $group_pins $slow_scene] group_mean group_width
set group_first [list [expr {$group_mean - $core_mean}] $group_width]
set old_leaves {}
foreach iterm $group_iterms {
  set leaf [[clock_net::driver [$iterm getNet]] getInst]
  if {![clock_net::is_repeater $leaf]} {
    error "clock group: [[$iterm getInst] getName] hangs on [$leaf getName], not on a leaf buffer"
  }
  dict incr old_leaves $leaf
}
puts [format "clock group: %d registers of %s on %d leaves, %d behind other gates left alone, spread %.1f ps, %+.1f ps from the mean of core_clk" \
  [llength $group_iterms] $::env(CLOCK_GROUP) [dict size $old_leaves] $others $group_width [lindex $group_first 0]]

# The new parent takes its feed before the old leaves go, so that pruning stops below it.
set main_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $old_leaves] 0]
set leaf_master [$main_leaf getMaster]
set group_feed [[$main_leaf findITerm A] getNet]
set old_parent [[clock_net::driver $group_feed] getInst]
if {[clock_net::is_repeater $old_parent] && ![clock_net::is_inverter $old_parent]} {
  set group_feed [[$old_parent findITerm A] getNet]
}
set parent [odb::dbInst_create $block $leaf_master clkbuf_group]
set parent_net [odb::dbNet_create $block clkbuf_group_net]
$parent_net setSigType CLOCK
[$parent findITerm A] connect $group_feed
[$parent findITerm Y] connect $parent_net

# An old leaf left with under half a cluster would clock its last sinks early, so these join the
# group's leaves.
set adopted {}
dict for {leaf count} $old_leaves {
  set left [expr {[llength [clock_net::loads [clock_net::output_net $leaf]]] - $count}]
  if {$left < $::env(CTS_CLUSTER_SIZE) / 2} {
    foreach iterm [clock_net::loads [clock_net::output_net $leaf]] {
      if {$iterm ni $group_iterms} {
        lappend adopted $iterm
      }
    }
  }
}
foreach iterm [concat $group_iterms $adopted] {
  $iterm disconnect
}
dict for {leaf count} $old_leaves {
  prune $leaf
}
set group_leaves {}
set sum_x 0
set sum_y 0
foreach cluster [clusters [concat $group_iterms $adopted] $::env(CTS_CLUSTER_SIZE) [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]] {
  set leaf [clock_net::add_buffer $leaf_master $parent_net [lindex $cluster 0] clkbuf_group_leaf_[llength $group_leaves]]
  foreach iterm [lrange $cluster 1 end] {
    $iterm connect [clock_net::output_net $leaf]
  }
  set points [lmap iterm $cluster {clock_net::pin_center $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend group_leaves $leaf
  incr sum_x $x
  incr sum_y $y
}
$parent setLocation [expr {$sum_x / [llength $group_leaves]}] [expr {$sum_y / [llength $group_leaves]}]
$parent setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

# Parent and leaf sizes that bring the group nearest the mean of core_clk with every edge at
# the registers within the clock slew limit. The feed moves one level up while the group is
# still late by more than the tolerance and that brings it nearer.
set group_tolerance 5.0
set slew_pins [concat $group_pins [lmap leaf $group_leaves {clock_net::sta_pin [$leaf findITerm A]}]]
set best ""
while {1} {
  set level_best ""
  foreach parent_master $masters {
    $parent swapMaster $parent_master
    foreach master $masters {
      foreach leaf $group_leaves {
        $leaf swapMaster $master
      }
      estimate_parasitics -placement
      set slew [tcl::mathfunc::max {*}[lmap pin $slew_pins {get_property $pin slew_max_rise}]]
      set offset [expr {[clock_net::mean_middle $group_pins core_clk $slow_scene] - $core_mean}]
      if {$slew <= $::env(CLOCK_SLEW_LIMIT) && ($level_best eq "" || abs($offset) < abs([lindex $level_best 2]))} {
        set level_best [list $parent_master $master $offset [[$parent findITerm A] getNet]]
      }
    }
  }
  if {$level_best eq "" || ($best ne "" && abs([lindex $level_best 2]) >= abs([lindex $best 2]))} {
    break
  }
  set best $level_best
  set source [clock_net::driver [[$parent findITerm A] getNet]]
  if {[lindex $best 2] <= $group_tolerance || $source eq "NULL"
      || ![clock_net::is_repeater [$source getInst]] || [clock_net::is_inverter [$source getInst]]} {
    break
  }
  [$parent findITerm A] disconnect
  [$parent findITerm A] connect [[[$source getInst] findITerm A] getNet]
}
if {$best eq ""} {
  error "clock group: no size keeps the edges at the group's registers within $::env(CLOCK_SLEW_LIMIT) ps"
}
lassign $best parent_master master offset feed
$parent swapMaster $parent_master
foreach leaf $group_leaves {
  $leaf swapMaster $master
}
[$parent findITerm A] disconnect
[$parent findITerm A] connect $feed
estimate_parasitics -placement
lassign [group_spread $group_pins $slow_scene] group_mean group_width
puts [format "clock group: %d leaves %s under clkbuf_group %s from %s, with %d sinks of the old leaves, spread %.1f ps (%.1f before), %+.1f ps from the mean of core_clk (%+.1f before)" \
  [llength $group_leaves] [$master getName] [$parent_master getName] [$feed getName] [llength $adopted] $group_width \
  [lindex $group_first 1] [expr {$group_mean - $core_mean}] [lindex $group_first 0]]

# Registers ahead of the clock gate
# The lock synchronizers run on the PLL clock while the gate is still closed, so the tree
# builder gives them a line of buffers of their own to match the gated tree. Stages are taken
# out of the line, or added before its last buffer, as long as that brings these registers
# nearer the mean of the gated ones. The stages are then sized, from the end of the line,
# until the registers are within 1 ps of it.
set pll_net [[[$block findInst u_pll] findITerm clk_out] getNet]
set early_pins [clock_net::leaf_registers $pll_net]
set early_names [lmap pin $early_pins {get_full_name $pin}]
set gated_pins {}
foreach pin [clock_net::register_pins core_clk] {
  if {[get_full_name $pin] ni $early_names} {
    lappend gated_pins $pin
  }
}
set mean(core_clk) [clock_net::mean_middle $gated_pins core_clk $slow_scene]
set offset [expr {[clock_net::mean_middle $early_pins core_clk $slow_scene] - $mean(core_clk)}]
set first_offset $offset
set stage_count 0
while {1} {
  lassign [clock_net::line_stages $pll_net] stages last
  if {$offset > 0 && [llength $stages]} {
    set stage [lindex $stages end]
    set output [clock_net::output_net $stage]
    set load [lindex [clock_net::loads $output] 0]
    $load disconnect
    $load connect [[$stage findITerm A] getNet]
    set step -1
  } elseif {$offset < 0 && $last ne ""} {
    set load [$last findITerm A]
    set feed [$load getNet]
    $load disconnect
    set stage [clock_net::add_buffer [$last getMaster] $feed $load clkbuf_gate_line_$stage_count]
    $stage setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $stage setPlacementStatus PLACED
    set step 1
  } else {
    break
  }
  estimate_parasitics -placement
  set new_offset [expr {[clock_net::mean_middle $early_pins core_clk $slow_scene] - $mean(core_clk)}]
  if {abs($new_offset) >= abs($offset)} {
    if {$step < 0} {
      $load disconnect
      $load connect $output
    } else {
      set output [clock_net::output_net $stage]
      $load disconnect
      $load connect $feed
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    break
  }
  if {$step < 0} {
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
  incr stage_count $step
  set offset $new_offset
}
foreach stage [lreverse [lindex [clock_net::line_stages $pll_net] 0]] {
  if {abs($offset) < 1.0} {
    break
  }
  set chosen [list [$stage getMaster] $offset]
  foreach master $masters {
    $stage swapMaster $master
    estimate_parasitics -placement
    set value [expr {[clock_net::mean_middle $early_pins core_clk $slow_scene] - $mean(core_clk)}]
    if {abs($value) < abs([lindex $chosen 1])} {
      set chosen [list $master $value]
    }
  }
  $stage swapMaster [lindex $chosen 0]
  set offset [lindex $chosen 1]
}
estimate_parasitics -placement
puts [format "clock repair: %d registers ahead of the clock gate, %+d stages, %+.1f ps from the mean of core_clk (%+.1f ps before)" \
  [llength $early_pins] $stage_count $offset $first_offset]

# Gates away from their pins
# Some memory pins face a channel kept clear of cells, or the die's edge, and the legalizer
# puts their gates 40 um away at the nearest free row. Even ICGx5 in SLVT drives such a wire
# at over 100 ps, so a buffer of the trees' largest size stands beside the gate and drives
# the pin.
set strongest [lindex [lsort -integer -index 1 [lmap master $masters {list $master [$master getWidth]}]] end 0]
set pin_buffers {}
foreach entry $memory_buffers {
  lassign $entry buffer load name gate pins
  if {$gate eq ""} {
    continue
  }
  lassign [clock_net::pin_center [$gate findITerm GCLK]] gate_x gate_y
  lassign [clock_net::pin_center [lindex $pins 0]] pin_x pin_y
  if {abs($gate_x - $pin_x) + abs($gate_y - $pin_y) <= 10 * $dbu} {
    continue
  }
  set gated [clock_net::output_net $gate]
  foreach iterm $pins {
    $iterm disconnect
  }
  set pin_buffer [clock_net::add_buffer $strongest $gated [lindex $pins 0] clkbuf_memory_pin_[llength $pin_buffers]]
  foreach iterm [lrange $pins 1 end] {
    $iterm connect [clock_net::output_net $pin_buffer]
  }
  clock_net::place_by_driver $pin_buffer
  lappend pin_buffers $pin_buffer
}
if {[llength $pin_buffers]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "clock repair: [llength $pin_buffers] memory pins driven by a buffer behind their gate"

# Memory buffers
# Each buffer, and the gate behind it, takes the size that brings its pin nearest the mean of
# its clock's registers, with every edge on the way within the clock slew limit. A buffer that
# no size keeps within the limit stands beside its pin instead, or at the end of the channel
# that the pin faces where the channel is kept clear of cells.
# A pin still further from the mean than the tolerance is fed from higher up the tree, as long
# as that brings it nearer. Its buffer either stays or moves beside the new feed's driver,
# whichever brings the pin nearer with some size, since from there a far pin's edge is often
# too slow. A level up is about 25 ps earlier at the slow corner, so nearer pins are not
# tried. Feeds taken higher up move the pins already done, so the sizes are chosen again after
# each pass over the pins, and the passes repeat while a pin moves, three at most.
set memory_tolerance 10.0
set slew_limit $::env(CLOCK_SLEW_LIMIT)
# Clock gates take ICGx1 to ICGx5, the sizes that the cell list leaves free.
set gate_sizes {1 2 3 4 5}
foreach name {fab_clk ring_clk} {
  set pins [clock_net::register_pins $name]
  if {[llength $pins]} {
    set mean($name) [clock_net::mean_middle $pins $name $slow_scene]
  }
}
set all_sizes [clock_net::sizes $masters [list ""]]
if {[llength [lsearch -all -not -index 3 $memory_buffers ""]]} {
  set all_sizes [clock_net::sizes $masters $gate_sizes]
}
set beside_pins {}
foreach entry [clock_net::best_sizes $memory_buffers $all_sizes $slow_scene [array get mean] $slew_limit] {
  lassign $entry buffer load name gate pins
  if {$gate eq ""} {
    $buffer setLocation {*}[clock_net::beside_pin $load]
  } else {
    $buffer setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
  }
  lappend beside_pins $buffer
}
if {[llength $beside_pins]} {
  detailed_placement
  clock_net::best_sizes $memory_buffers $all_sizes $slow_scene [array get mean] $slew_limit
}
set moved 1
for {set pass 0} {$pass < 3 && $moved} {incr pass} {
  set moved 0
  foreach entry $memory_buffers {
    lassign $entry buffer load name gate pins
    set input [$buffer findITerm A]
    set offset [clock_net::offset $entry $slow_scene $mean($name)]
    while {abs($offset) > $memory_tolerance} {
      set feed [$input getNet]
      set size [clock_net::current_size $entry]
      set location [list [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]
      set source [clock_net::driver $feed]
      if {$source eq "NULL" || ![clock_net::is_repeater [$source getInst]] || [clock_net::is_inverter [$source getInst]]} {
        break
      }
      $input disconnect
      $input connect [[[$source getInst] findITerm A] getNet]
      set higher [clock_net::best_size $entry $masters $gate_sizes $slow_scene $mean($name) $slew_limit]
      if {$buffer ni $beside_pins} {
        clock_net::place_by_driver $buffer
        set moved_up [clock_net::best_size $entry $masters $gate_sizes $slow_scene $mean($name) $slew_limit]
        if {$moved_up ne "" && ($higher eq "" || abs([lindex $moved_up 1]) < abs([lindex $higher 1]))} {
          set higher $moved_up
        } else {
          $buffer setLocation {*}$location
        }
      }
      if {$higher eq "" || abs([lindex $higher 1]) >= abs($offset)} {
        $input disconnect
        $input connect $feed
        $buffer setLocation {*}$location
        clock_net::apply_size $entry $size
        estimate_parasitics -placement
        break
      }
      clock_net::apply_size $entry [lindex $higher 0]
      estimate_parasitics -placement
      set offset [lindex $higher 1]
      set moved 1
    }
  }
  clock_net::best_sizes $memory_buffers $all_sizes $slow_scene [array get mean] $slew_limit
}
foreach entry $memory_buffers {
  lassign $entry buffer load name gate pins
  lassign [clock_net::entry_figures $entry $slow_scene $mean($name)] offset slew
  set through [expr {$gate eq "" ? "" : " and [$gate getName] [[$gate getMaster] getName]"}]
  set last [[clock_net::driver [[lindex $pins 0] getNet]] getInst]
  if {$last in $pin_buffers} {
    append through " and [$last getName] [[$last getMaster] getName]"
  }
  puts [format "clock repair: %s by %s %s%s from %s%s, %+.1f ps from the mean of %s, slowest edge %.1f ps" \
    [join [lmap iterm $pins {get_full_name [clock_net::sta_pin $iterm]}] ", "] [$buffer getName] \
    [[$buffer getMaster] getName] $through [[[$buffer findITerm A] getNet] getName] \
    [expr {$buffer in $beside_pins ? " beside the pin" : ""}] $offset $name $slew]
}
detailed_placement

# The flow's own estimates again
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Test clock
source [file join [file dirname [info script]] test_clock.tcl]
test_clock::run

clock_net::report_trees {core_clk fab_clk ring_clk}

# Port budgets from the built trees, and the test modes
# The constraints set port delays against the mean clock arrival at the registers, which
# exists only now, so they are read again.
source [file join [file dirname [info script]] test_modes.tcl]
estimate_parasitics -placement

# Setup repair
# Hold is left to global routing and the routed layout. Repaired here on placement estimates, it
# put in 868 cells that the extracted 1.2 layout did not need (657 on SRAM inputs, 211 on port
# outputs), and the test clock's legs are balanced again once routed. The setup repair still
# mends some hold on its own (260 cells on the first 1.3 layout); the routed trim judges those
# with the rest.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
clock_net::report_scenes
