# Timing, clock trees and the reference clock of the routed block, on extracted parasitics

source [file join [file dirname [info script]] clock_net.tcl]
source [file join [file dirname [info script]] test_clock.tcl]

# Clock trees
# The clock figures come before the test modes join, since the timer's arrival at a pin is
# then the latest over all modes.
clock_net::report_trees {core_clk fab_clk ring_clk}

# Registers at the fabric ports against the mean arrival of fab_clk
set fabric_ports {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[regexp {^(lsi|spo|cand|vec)_} [$term getName]] && [$term getSigType] eq "SIGNAL"} {
    lappend fabric_ports [$term getName]
  }
}
set registers [clock_net::port_registers $fabric_ports]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set mean [clock_net::mean_latency fab_clk $property]
  set furthest 0.0
  foreach inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    set furthest [expr {max($furthest, abs([get_property $pin $property] - $mean))}]
  }
  puts [format "port registers: %d at the fabric ports, at most %.1f ps from the mean arrival of fab_clk, %s" \
    [llength $registers] $furthest $corner]
}

# Test clock at the root muxes
test_clock::report_balance [test_clock::inputs]

# Reference clock at the PLL pin
set pll_pin [get_pins u_pll/ref_clk]
puts [format "reference clock: transition at u_pll/ref_clk %.1f ps rising, %.1f ps falling, worst corner" \
  [get_property $pll_pin slew_max_rise] [get_property $pll_pin slew_max_fall]]

# Setup and hold in every mode at each corner
source [file join [file dirname [info script]] test_modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef
clock_net::report_scenes
report_tns -max
report_tns -min
