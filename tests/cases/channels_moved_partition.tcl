# ----------------------------------------------------------------------
# channels_moved_partition.tcl
# Top with one partition moved north
# ----------------------------------------------------------------------

# u_port0 moves 5 um north, which widens the row channel of column 0 to
# about 17 um, beyond the specification's 12 um.

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set inst  [$block findInst u_port0]
if {$inst eq "NULL"} {
    error "no instance u_port0 in $::env(CASE_SOURCE_DB)"
}

set shift [expr {5 * [$block getDbUnitsPerMicron]}]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $shift}]
$inst setPlacementStatus FIRM

write_db $::env(CASE_DB)
