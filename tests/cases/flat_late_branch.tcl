# ----------------------------------------------------------------------
# flat_late_branch.tcl
# Partition netlist with a late feedthrough clock branch
# ----------------------------------------------------------------------

# Four buffers go between the feedthrough clock gate and its tree, so
# that every F1 register is clocked about 110 ps late at the slow corner.

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Feedthrough clock gate
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"
        && [string match "u_feedthrough.*" [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 1} {
    error "flat_late_branch: [llength $gates] feedthrough clock gates, not one"
}
set gate   [lindex $gates 0]
set output [$gate findITerm GCLK]
set tree   [$output getNet]

# Buffer chain from the gate to the tree
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set net [odb::dbNet_create $block late_branch_0]
$output disconnect
$output connect $net
for {set stage 1} {$stage <= 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_branch_buffer_$stage]
    [$buffer findITerm A] connect $net
    set net [expr {$stage == 4 ? $tree : [odb::dbNet_create $block late_branch_$stage]}]
    [$buffer findITerm Y] connect $net
}

write_verilog $::env(CASE_NETLIST)
