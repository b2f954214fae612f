# ----------------------------------------------------------------------
# top_route_layers.tcl
# Signal layers of kenton_hre for detailed routing
# ----------------------------------------------------------------------

# Global routing ran with M8 in its range at no capacity
# (top_channel_block.tcl); signals stay on M2 to M7, and M8 and M9 carry
# power only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "top_route_layers: signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
