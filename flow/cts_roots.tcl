# Clock roots, memory clock pins and wire model before the clock trees are built

source [file join [file dirname [info script]] l_shape.tcl]
source [file join [file dirname [info script]] clock_net.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire model
# The trees are routed on M4 to M7, mostly M5, whose resistance is well under half of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

# Edge rate at the clock pins
# Aimed at the slow corner, so that the typical corner stays within 60 ps.
set_max_transition $::env(CLOCK_SLEW_LIMIT) -clock_path [all_clocks]

# Core clock root beside the PLL
# The PLL's clk_out pin is on its top edge, so the clock gate, the root mux and the lock
# synchronizers on the PLL's own clock stand just above the keep-out under that pin.
set pll [$block findInst u_pll]
set pll_clock [[$pll findITerm clk_out] getNet]
lassign [clock_net::pin_center [$pll findITerm clk_out]] pll_pin_x pll_pin_y
set root_y [expr {[[$pll getBBox] yMax] + round($::env(PLL_KEEP_OUT) * $dbu) + round(0.6 * $dbu)}]

set pll_gate ""
set root_cells {}
foreach load [clock_net::loads $pll_clock] {
  set inst [$load getInst]
  if {[clock_net::is_gate $inst]} {
    set pll_gate $inst
  }
  lappend root_cells $inst
}
if {$pll_gate eq ""} {
  error "clock roots: no clock gate on the PLL clock"
}
set core_mux [clock_net::mux_after $pll_gate]
set enable_driver [[clock_net::driver [[$pll_gate findITerm ENA] getNet]] getInst]
lappend root_cells $core_mux $enable_driver {*}[clock_net::select_cells $core_mux]
clock_net::gather $root_cells $pll_pin_x $root_y

# Fabric and ring clock roots beside their ports
# test_clk is the other input of all three root muxes.
set test_net [[$block findBTerm test_clk] getNet]
foreach port {fab_clk ring_clk} {
  set term [$block findBTerm $port]
  set mux [clock_net::mux_after_net [$term getNet]]
  lassign [clock_net::port_inside $term 1.5] x y
  clock_net::gather [list $mux {*}[clock_net::select_cells $mux]] $x $y
  set ::clock_roots($port) $mux
}
set ::clock_roots(core_clk) $core_mux
set ::clock_roots(pll_gate) $pll_gate

detailed_placement
foreach inst [concat $root_cells $::clock_roots(fab_clk) $::clock_roots(ring_clk)] {
  $inst setPlacementStatus FIRM
}
foreach name {core_clk fab_clk ring_clk} {
  puts "clock roots: $name mux [$::clock_roots($name) getName] at [clock_net::location $::clock_roots($name)]"
}

# test_mode distribution
# Its loads are the selects of the three root muxes, which only now stand at their sources, and
# a few reset gates. The net behind the port buffer is left whole until here.
source [file join [file dirname [info script]] test_mode_tree.tcl]
test_mode_tree::build

# Memory clock pins
# The tree builder gives the SRAMs and register files a macro tree of their own, which
# clocks them well ahead of the registers around them. Each memory clock pin hangs on a root
# net either directly or behind a clock gate of its own. The pin, or the gate's clock input,
# is taken off the root net here and joined to a leaf net of the register trees once these
# are built. Left on the root net, a gate would be a sink of the tree, and its small cell would
# drive the macro pin alone with an edge several times the clock slew limit.
set ::memory_clock_pins {}
set memory_pin_count 0
foreach name {core_clk fab_clk ring_clk} {
  set root_net [clock_net::output_net $::clock_roots($name)]
  foreach iterm [clock_net::loads $root_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set gate ""
      set pins [list $iterm]
    } elseif {[clock_net::is_gate $inst] && [llength [clock_net::memory_pins_behind $inst]]} {
      set gate $inst
      set pins [clock_net::memory_pins_behind $inst]
    } else {
      continue
    }
    lappend ::memory_clock_pins [list $iterm $name $gate $pins]
    incr memory_pin_count [llength $pins]
    $iterm disconnect
  }
}
set gated_count 0
foreach entry $::memory_clock_pins {
  if {[lindex $entry 2] ne ""} {
    incr gated_count [llength [lindex $entry 3]]
  }
}
puts "clock roots: $memory_pin_count memory clock pins taken off their nets, $gated_count of them behind clock gates"
if {$memory_pin_count < $::env(MEMORY_CLOCK_PINS)} {
  error "clock roots: $memory_pin_count memory clock pins found, $::env(MEMORY_CLOCK_PINS) expected"
}

# Reference clock
# ref_clk reaches only the PLL, through the buffer placed with the macros, and gets no tree.
set reference_nets [list ref_clk [[[$pll findITerm ref_clk] getNet] getName]]
set_cts_config -skip_nets $reference_nets
