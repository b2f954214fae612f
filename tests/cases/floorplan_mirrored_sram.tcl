# ----------------------------------------------------------------------
# floorplan_mirrored_sram.tcl
# Bad placed partition for the floorplan check
# ----------------------------------------------------------------------

# One SRAM turned to MY (pins east) and ft_in[0] one M5 track off its mirror position.

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

set pin [lindex [[$block findBTerm {ft_in[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] - 48}] [$box yMin] [expr {[$box xMax] - 48}] [$box yMax]]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus FIRM

write_db $::env(CASE_DB)
