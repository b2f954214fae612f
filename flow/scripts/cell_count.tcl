# ----------------------------------------------------------------------
# cell_count.tcl
# Cell counts of a synthesized or placed netlist
# ----------------------------------------------------------------------

set stage [expr {[info exists ::env(COUNT_STAGE)] ? $::env(COUNT_STAGE) : "1_synth"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set counts [dict create standard 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 physical 0 macros 0 slvt 0]
set areas [dict create standard 0.0 macros 0.0]

proc count {key} {
    upvar counts counts
    dict incr counts $key
}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        count macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    count standard
    dict set areas standard [expr {[dict get $areas standard] + $area}]
    switch -glob $name {
        DFF* - SDF*           { count flops }
        ICG*                  { count clock_gates }
        BUF*                  { count buffers }
        INV*                  { count inverters }
        TIE*                  { count ties }
        TAP* - FILL* - DECAP* { count physical }
    }
    if {[string match *_SL $name]} {
        count slvt
    }
}

set standard [dict get $counts standard]
set lines {}
lappend lines [format "%-28s %8d" "standard cells" $standard]
lappend lines [format "%-28s %8d" "flip-flops" [dict get $counts flops]]
lappend lines [format "%-28s %8d" "clock gates" [dict get $counts clock_gates]]
lappend lines [format "%-28s %8d" "buffers" [dict get $counts buffers]]
lappend lines [format "%-28s %8d" "inverters" [dict get $counts inverters]]
lappend lines [format "%-28s %8d" "tie cells" [dict get $counts ties]]
lappend lines [format "%-28s %8d" "taps and endcaps" [dict get $counts physical]]
lappend lines [format "%-28s %8d" "cells without buffers, ties" \
    [expr {$standard - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts physical]}]]
lappend lines [format "%-28s %8d" "macros" [dict get $counts macros]]
lappend lines [format "%-28s %8.1f %%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / max($standard, 1)}]]
lappend lines [format "%-28s %8.1f um2" "standard cell area" [dict get $areas standard]]
lappend lines [format "%-28s %8.1f um2" "macro area" [dict get $areas macros]]

set report [open $::env(REPORTS_DIR)/${stage}_cells.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
