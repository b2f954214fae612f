# ----------------------------------------------------------------------
# slvt_swapped_cells.tcl
# Partition with cells swapped to SLVT
# ----------------------------------------------------------------------

# Logic cells are swapped to their SLVT twins in instance order until 40%
# of the standard cells are SLVT, above the specification's 32%.

read_db $::env(CASE_SOURCE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# Standard cells and those already SLVT
set cells {}
set slvt  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} {
        continue
    }
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

# Swaps
set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
foreach inst $cells {
    if {$slvt >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
if {$slvt < $wanted} {
    error "only $slvt of [llength $cells] cells could be made SLVT"
}
puts "slvt case: $slvt of [llength $cells] cells are SLVT"

write_db $::env(CASE_DB)
