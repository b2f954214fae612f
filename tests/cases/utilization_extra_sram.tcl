# ----------------------------------------------------------------------
# utilization_extra_sram.tcl
# Partition floorplan with a seventh SRAM
# ----------------------------------------------------------------------

# A 256x64 SRAM is added at the south-west core corner, which adds
# 702 um2 and lifts the utilization about four points above the floorplan.

read_db $::env(CASE_SOURCE_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x64]
if {$master eq "NULL"} {
    error "no fakeram_256x64 master in $::env(CASE_SOURCE_DB)"
}

set core [$block getCoreArea]
set sram [odb::dbInst_create $block $master extra_sram]
$sram setLocation [$core xMin] [$core yMin]
$sram setOrient R0
$sram setPlacementStatus FIRM

write_db $::env(CASE_DB)
