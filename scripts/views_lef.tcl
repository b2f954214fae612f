# ----------------------------------------------------------------------
# views_lef.tcl
# Top abstract LEF with M9 left to the supply pins
# ----------------------------------------------------------------------

# Run as: tclsh views_lef.tcl abstract.lef views.lef

# write_abstract_lef -bloat_occupied_layers obstructs the whole outline on
# every layer that holds a shape, M9 too, where the only shapes are the
# VDD and VSS straps. That obstruction would cover the supply pins on
# which the bumps land, so it is dropped. M1 to M8 stay obstructed.
lassign $argv source target

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set kept {}
set in_obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [expr {$layer eq "M9"}]
    }
    if {$skipping} {
        incr dropped
        continue
    }
    lappend kept $line
}

set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "Written $target, [expr {$dropped ? $dropped - 1 : 0}] M9 obstruction shapes dropped"
