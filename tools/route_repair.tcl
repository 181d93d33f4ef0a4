# Routed timing repair with laypnr's own command, run after detailed routing

# The clock trees and the test clock's balance were built on estimated wires, so after routing a
# few port and scan paths lose their hold margin, mostly in the test modes at the fast corner.
# All three modes are loaded, and laypnr repairs them on extracted parasitics, routing again
# only what changes.
# The flow clears HOLD_SLACK_MARGIN before this stage, so its value (ps) is repeated here.
source [file join [file dirname [info script]] .. flow test_modes.tcl]
repair_routed_timing -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::all_args
