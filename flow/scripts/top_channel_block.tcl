# ----------------------------------------------------------------------
# top_channel_block.tcl
# Routing blockages over the column channels of kenton_hre
# ----------------------------------------------------------------------

# The column channels between the partitions have no rows, so a wire there
# can get no repeater. In R19 and R20 the router ran the climbs of the
# partitions' clock tree and up to 63 signal nets a channel through them
# between the north strip and the row channel, 140 to 190 um each, with no
# repeater. Each channel is blocked on M2 to M7 from the bottom to the top
# of its row, together with the strip inside each partition's edge that its
# abstract leaves free (1.08 um on one side, 0.47 um on the other, the
# side depending on the orientation). A net that joins two bands then
# crosses a partition on M7, or runs through the east column, which has
# rows. Sourced before global routing; the blockages stay in the database
# through detailed routing.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set inside [expr {round(1.08 * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
    }
}

set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "top_channel_block: no layer $name"
    }
    lappend layers $layer
}

set channels 0
foreach west $boxes {
    foreach east $boxes {
        if {[$west yMin] != [$east yMin] || [$east xMin] <= [$west xMax]
            || [$east xMin] - [$west xMax] > 5 * $dbu} {
            continue
        }
        set x0 [expr {[$west xMax] - $inside}]
        set x1 [expr {[$east xMin] + $inside}]
        foreach layer $layers {
            odb::dbObstruction_create $block $layer $x0 [$west yMin] $x1 [$west yMax]
        }
        incr channels
        puts [format "top_channel_block: column channel %.3f to %.3f um, %.3f to %.3f um blocked on M2 to M7" \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
            [expr {[$west yMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
    }
}
if {$channels != 6} {
    error "top_channel_block: $channels column channels found, expected 6"
}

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
puts "top_channel_block: global routing range M2 to M8, M8 without capacity"
