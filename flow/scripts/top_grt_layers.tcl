# ----------------------------------------------------------------------
# top_grt_layers.tcl
# Global routing layer range of the top
# ----------------------------------------------------------------------

# Sourced before the top's global routing (top_channel_block.tcl) and
# before the ECO's incremental global routing (top_eco.tcl), so that the
# ECO routes its nets on the same layers as the flow did. (The ECO session
# of R24, which kept the flow's M2 to M7, stopped with GRT-0116; with this
# range it stopped the same way in a test, on one overflow of 1 on M2, so
# the range was not that stop's cause.)
#
# The global router blocks the top layer of the routing range over a macro
# whose abstract obstructs the layer below it, since one layer alone cannot
# uncross wires. With M7 the top signal layer and M1 to M6 obstructed in
# every partition, no top wire ever crossed a partition's interior on M7
# (R20: every long M7 piece lay within 1 um of a partition edge or in a
# channel), and with the channels blocked four south-strip nets overflowed
# over the south row on M3 (R21, first attempt). The range is taken to M8
# for global routing only, with no capacity on M8, so that M7 keeps its
# tracks over the partitions; detailed routing gets M7 back as its top
# layer (top_route_layers.tcl).
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0
puts "top_grt_layers: global routing range M2 to M8, M8 without capacity"
