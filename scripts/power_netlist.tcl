# ----------------------------------------------------------------------
# power_netlist.tcl
# Simulation netlist and master list from a database
# ----------------------------------------------------------------------

# Run by power_ratio.sh, which sets the POWER_* variables

set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(POWER_TOP)
}
set block [ord::get_db_block]

# Physical-only cells are removed in memory before writing. The database
# on disk is never saved.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        odb::dbInst_destroy $inst
    } else {
        dict set masters [$master getName] 1
    }
}

set channel [open $::env(POWER_MASTERS) w]
puts $channel [join [lsort [dict keys $masters]] \n]
close $channel

write_verilog $::env(POWER_NETLIST)
puts "netlist [$block getName] [llength [$block getInsts]] instances"
