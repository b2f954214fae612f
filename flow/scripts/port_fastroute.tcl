# ----------------------------------------------------------------------
# port_fastroute.tcl
# Global routing capacity before routing
# ----------------------------------------------------------------------

# The feedthrough pins above and below the SRAM groups escape along the
# narrow strip between the core edge and the macros. M4 to M6 run at 10 to
# 30% of their tracks, so less of their capacity is held back there.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
