# Routed timing repair with laypnr's own command, run after detailed routing

set flow_dir [file join [file dirname [info script]] .. flow]

# All three modes are loaded, so that the balance, the repair and the trim see the test modes.
source [file join $flow_dir test_modes.tcl]

# Test clock legs balanced again on the routed wires, so that the repair sees only the skew
# that is left
source [file join $flow_dir route_test_clock.tcl]

# Core clock spread narrowed on the routed wires, for the same reason
source [file join $flow_dir route_core_clock.tcl]

# The clock trees were built on estimated wires, so after routing a few port and scan paths
# lose their hold margin, mostly in the test modes at the fast corner. laypnr repairs them on
# extracted parasitics, routing again only what changes.
# The flow clears HOLD_SLACK_MARGIN before this stage, so its value (ps) is repeated here.
repair_routed_timing -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::all_args

# Hold cells that no check needs go last, since the repair would put them back.
# A trim that leaves a check failing is taken back, wires and parasitics too, by laypnr's
# trials. The trim names the chains whose drivers or endpoints failed, and the next try keeps
# them.
set ::hold_trim_keep {}
for {set try 1} {1} {incr try} {
  begin_trial
  if {![catch {source [file join $flow_dir route_hold_trim.tcl]} message]} {
    end_trial -keep
    break
  }
  end_trial -undo
  puts "route repair: hold trim $try taken back, [llength $::hold_trim_keep] chains to keep: $message"
  if {$try == 3} {
    error "route repair: three hold trims left a check failing"
  }
}
