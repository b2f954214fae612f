# ----------------------------------------------------------------------
# scan_swap.tcl
# Flip-flops replaced by their scan twins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan_replace fails on ASAP7, so each flip-flop is rebuilt on its twin:
# the twin takes the old instance's name and nets, and SE joins scan_en.
# SI stays open until the chains are stitched after global placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
        lappend missing "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

if {[llength $missing]} {
    error "scan_swap: flip-flops without a scan twin: [join [lrange $missing 0 9] {, }]"
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
