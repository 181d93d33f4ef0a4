# Port buffers of the test inputs, after scan stitching

# The flow's port buffering leaves out test_mode and test_se, which the functional constraints
# hold constant, and the scan inputs, which have no loads until the chains are stitched. Each
# gets a buffer of its own here in front of all its loads, so that none meets logic directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_inputs {test_mode test_se}
foreach bterm [$block getBTerms] {
  if {[string match {test_si\[*\]} [$bterm getName]]} {
    lappend test_inputs [$bterm getName]
  }
}

foreach port $test_inputs {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    error "test port buffers: $port has no loads"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_net]
  # test_mode selects the root muxes, which the clock tree step moves beside their sources, and
  # it builds the distribution then. Buffers that repairs put in before would stand at the
  # muxes' old places, and no later repair sees this constant net's edges.
  if {$port eq "test_mode"} {
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "test port buffers: [llength $test_inputs] inserted"
