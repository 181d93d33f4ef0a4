# Routing capacity for global routing

source [file join [file dirname [info script]] route_keep_out.tcl]

# The pin channels of the transform RAM pairs open upwards into the rows above them, and
# their wires leave there on M2 to M4. The upper layers carry little but the port buses and
# long nets, so they keep more of their tracks and take the rest of the crowd.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Test modes, for the repairs after global routing
source [file join [file dirname [info script]] test_modes.tcl]
