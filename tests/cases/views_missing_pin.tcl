# ----------------------------------------------------------------------
# views_missing_pin.tcl
# Top LEF with one signal pin removed
# ----------------------------------------------------------------------

# Run as: tclsh views_missing_pin.tcl kenton_hre.lef PIN case.lef

lassign $argv source pin target

set channel [open $source]
set text [read $channel]
close $channel

set pattern "\n  PIN [string map {[ \\[ ] \\]} $pin]\n.*?\n  END [string map {[ \\[ ] \\]} $pin]\n"
if {![regsub $pattern $text "\n" text]} {
    puts stderr "views_missing_pin: no pin $pin in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "Written $target without the pin $pin"
