# ----------------------------------------------------------------------
# scan_top_broken_chain.tcl
# Bad placed top for the scan shift simulation
# ----------------------------------------------------------------------

# Top chain 33 is cut at its middle flip-flop, whose SI pin is tied low.

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# Next SI pin on a chain net, looking through buffers
proc next_scan_input {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match BUF* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan_top_broken_chain: chain ends at [$net getName]"
}

# Middle of chain 33
set net [[$block findBTerm "scan_in\[33\]"] getNet]
set chain {}
while {![catch {next_scan_input $net} pin]} {
    lappend chain $pin
    set net [[[$pin getInst] findITerm QN] getNet]
}
set length [llength $chain]
if {$length < 2} {
    error "scan_top_broken_chain: chain 33 holds $length flip-flops"
}
set victim [lindex $chain [expr {$length / 2}]]

# Tie low
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_case_tie]
$tie setLocation {*}[[$victim getInst] getLocation]
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $tie_net
$victim disconnect
$victim connect $tie_net
puts "scan_top_broken_chain: SI of [[$victim getInst] getName] (stage [expr {$length / 2}] of $length) tied low"

write_db $::env(CASE_DB)
