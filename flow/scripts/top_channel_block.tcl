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

source [file join [file dirname [info script]] top_grt_layers.tcl]
