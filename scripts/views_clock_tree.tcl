# ----------------------------------------------------------------------
# views_clock_tree.tcl
# Clock insertion delay of the top's Liberty view
# ----------------------------------------------------------------------

# Run as: VIEWS_CORNER=fast VIEWS_DB=6_final.odb VIEWS_SDC=6_final.sdc
#         VIEWS_SPEF=kenton_hre_fast.spef VIEWS_PORT_DIR=build/views/hre_port
#         VIEWS_LIBERTY=kenton_hre_fast.lib openroad -exit -no_init views_clock_tree.tcl

# write_timing_model takes the maximum clock tree path from the network
# delay of the latest sink and leaves out that sink's own internal latency.
# At the top the latest sinks are the partitions' clock pins, so on R20
# the maximum came out below the minimum at the typical and fast corners
# (344 against 433 ps, fast). Both paths are replaced here with the
# latency that the timer reports over every register, those inside the
# partitions included, without derates like the model's other arcs.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_libraries.tcl

set corner  $::env(VIEWS_CORNER)
set liberty $::env(VIEWS_LIBERTY)

suppress_msg 1212
foreach file [views_libraries $corner $::env(VIEWS_PORT_DIR)] {
    read_liberty $file
}
unsuppress_msg 1212

read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# As the flow's abstract step times the block
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------
# Latency of each clock pin
# ----------------------------------------------------------------------

# {pin {rise {min max} fall {min max}}} in ps
set latency {}
foreach clock [all_clocks] {
    set pins [get_property $clock sources]
    if {[llength $pins] != 1} {
        error "views_clock_tree: clock [get_name $clock] has [llength $pins] sources"
    }
    set pin [get_full_name [lindex $pins 0]]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 3 -clock $clock
    set report [sta::redirect_string_end]

    set edge ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge $from
        } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
            dict set latency $pin $edge [list $early $late]
            set edge ""
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $latency $pin $edge]} {
            error "views_clock_tree: no $edge latency for clock [get_name $clock]"
        }
    }
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

set channel [open $liberty]
set lines [split [read $channel] \n]
close $channel

set pin ""
set type ""
set table ""
set replaced 0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table
    if {[dict exists $latency $pin]
              && $type in {min_clock_tree_path max_clock_tree_path}
              && [regexp {^(\s*values\s*\(\s*")[-0-9.eE+]+("\s*\);?\s*)$} $line -> head tail]} {
        set edge  [dict get {cell_rise rise cell_fall fall} $table]
        set index [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
        set line  [format "%s%.5f%s" $head [lindex [dict get $latency $pin $edge] $index] $tail]
        incr replaced
    }
    lappend output $line
}

if {$replaced != 4 * [dict size $latency]} {
    error "views_clock_tree: replaced $replaced clock tree path values in $liberty, expected [expr {4 * [dict size $latency]}]"
}

set channel [open $liberty w]
puts -nonewline $channel [join $output \n]
close $channel

dict for {pin edges} $latency {
    puts [format "Clock tree path %s, %s: rise %.1f to %.1f ps, fall %.1f to %.1f ps" \
              $pin $corner {*}[dict get $edges rise] {*}[dict get $edges fall]]
}
