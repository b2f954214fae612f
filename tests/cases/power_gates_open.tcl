# ----------------------------------------------------------------------
# power_gates_open.tcl
# Partition with every clock gate held open
# ----------------------------------------------------------------------

# The enable of each clock gate is tied high, so that no gated clock
# stops when the ports are idle.

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]

set count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set tie [odb::dbInst_create $block $tie_master power_case_tie_$count]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block power_case_high_$count]
    [$tie findITerm H] connect $tie_net
    set enable [$inst findITerm ENA]
    $enable disconnect
    $enable connect $tie_net
    incr count
}
if {$count == 0} {
    error "power_gates_open: no clock gate found"
}
puts "power_gates_open: $count clock gate enables tied high"

write_db $::env(CASE_DB)
