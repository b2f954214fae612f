# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with all partitions
# ----------------------------------------------------------------------

# One mode and corner a session:
#   FLAT_MODE=func FLAT_CORNER=slow sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

set flat(root) [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flat(mode)        [setting FLAT_MODE func]
set flat(corner)      [setting FLAT_CORNER slow]
set flat(development) [setting FLAT_DEVELOPMENT 0]
set flat(propagated)  [setting FLAT_PROPAGATED [expr {!$flat(development)}]]
set flat(work)        [setting FLAT_WORK $flat(root)/build/flat]
set flat(paths)       [setting FLAT_PATHS 10]
set flat(skew_bar)    [setting FLAT_SKEW_BAR_PS 30]
set flat(platform)    [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

proc fail {reason} {
    puts "FLAT FAIL $::flat(mode) $::flat(corner): $reason"
    exit 1
}

if {$flat(mode) ni {func shift}} {
    fail "unknown mode $flat(mode)"
}
if {$flat(corner) ni {slow typical fast}} {
    fail "unknown corner $flat(corner)"
}
if {!$flat(development) && !$flat(propagated)} {
    fail "a sign-off run propagates its clocks"
}
if {$flat(development)} {
    set clocks [expr {$flat(propagated) ? "PROPAGATED" : "IDEAL"}]
    puts "FLAT DEVELOPMENT RUN: NO PARASITICS, $clocks CLOCKS, NOT A SIGN-OFF RESULT"
}

# Runs one read step, echoes its messages and fails on any warning
proc checked {step body} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        fail "$step: $message"
    }
    set count [regexp -all -line {^(Warning|Error)} $output]
    if {$count} {
        fail "$step: $count warnings or errors"
    }
}

# The partition that holds a pin or instance, or top
proc level_of {name} {
    if {[regexp {^(u_port\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set flat(top_run)  [setting FLAT_TOP_RUN  $flat(root)/build/signoff/kenton_hre]
set flat(port_run) [setting FLAT_PORT_RUN $flat(root)/build/signoff/hre_port]
set flat(top_netlist)  [setting FLAT_TOP_NETLIST  $flat(top_run)/layout/final.v]
set flat(port_netlist) [setting FLAT_PORT_NETLIST $flat(port_run)/layout/final.v]

# Sign-off names the ASAP7 corners after the Liberty files, SS, TT and
# FF, or WC and BC where the flow used those names
proc corner_spef {run} {
    set names [dict get {slow {SS WC} typical {TT} fast {FF BC}} $::flat(corner)]
    foreach name $names {
        if {[file exists $run/parasitics/$name.spef]} {
            return $run/parasitics/$name.spef
        }
    }
    return $run/parasitics/[lindex $names 0].spef
}
set flat(top_spef)  [corner_spef $flat(top_run)]
set flat(port_spef) [setting FLAT_PORT_SPEF [corner_spef $flat(port_run)]]

foreach file [list $flat(top_netlist) $flat(port_netlist)] {
    if {![file readable $file]} {
        fail "missing netlist $file"
    }
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The SRAM views are typical only and serve every corner
set process [dict get {slow SS typical TT fast FF} $flat(corner)]
set libraries {}
foreach vt {R L SL} {
    lappend libraries asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
                      asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                      asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
                      asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
                      asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
}
lappend libraries fakeram7_256x32.lib fakeram_256x64.lib

# The kit's libraries put timing groups on some output pins (message
# 1212), which the reader skips
suppress_msg 1212
foreach library $libraries {
    set file $flat(platform)/lib/NLDM/$library
    if {![file readable $file]} {
        fail "missing library $file"
    }
    checked "library $library" { read_liberty $file }
}
unsuppress_msg 1212

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

puts "Partition netlist $flat(port_netlist)"
puts "Top netlist       $flat(top_netlist)"
checked "partition netlist" { read_verilog $flat(port_netlist) }
checked "top netlist" { read_verilog $flat(top_netlist) }

# Tap, filler and decap cells have no Liberty view and no signal pin,
# so they alone may link as black boxes
sta::redirect_string_begin
set failed [catch {link_design kenton_hre} message]
set output [sta::redirect_string_end]
if {$failed} {
    puts -nonewline $output
    fail "link: $message"
}
set physical {}
foreach line [split $output \n] {
    if {[regexp {^Warning 198: .* module (\S+) not found\. Creating black box} $line -> cell]
        && [regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $cell]} {
        dict incr physical $cell
        continue
    }
    if {$line ne ""} {
        puts $line
    }
    if {[regexp {^(Warning|Error)} $line]} {
        fail "link: $line"
    }
}
foreach cell [dict keys $physical] {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
    if {[llength [get_pins -quiet -of_objects $instances]]} {
        fail "link: black box $cell has pins"
    }
    puts "Linked $cell as a black box without pins"
}

set flat(instances) {}
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "hre_port"} {
        lappend flat(instances) [get_full_name $cell]
    }
}
set flat(instances) [lsort -dictionary $flat(instances)]
if {$flat(instances) ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
    fail "the top holds hre_port as {$flat(instances)}, not u_port0 to u_port7"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The parasitics are read ahead of the constraints, in the order that
# sign-off reads them: the SDC takes the register nearest the clock's mean
# arrival as the reference of its port budgets, and that choice needs the
# extracted clock wires. Read the other way round, the partition's own
# budgets counted from a register 2.6 ps earlier than in sign-off, so that
# its feedthrough inputs read +2.6 ps of hold at the fast corner against
# sign-off's +5.2 ps (run R34).
#
# Every level needs its own SPEF. FLAT_SPEF_top or FLAT_SPEF_u_port3,
# for example, replaces one level's file, and a development run reads
# only those.
set spefs {}
foreach level [concat top $flat(instances)] {
    set design [expr {$level eq "top" ? "kenton_hre" : "hre_port"}]
    if {[info exists ::env(FLAT_SPEF_$level)]} {
        lappend spefs $level $design $::env(FLAT_SPEF_$level)
    } elseif {!$flat(development)} {
        lappend spefs $level $design [expr {$level eq "top" ? $flat(top_spef) : $flat(port_spef)}]
    }
}

proc spef_design {file} {
    set channel [open $file]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set design ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
    }
    close $channel
    return $design
}

set problems {}
foreach {level design file} $spefs {
    puts "Parasitics of $level: $file"
    if {![file readable $file]} {
        lappend problems "missing SPEF of $level, $file"
        continue
    }
    set found [spef_design $file]
    if {$found ne $design} {
        lappend problems "SPEF of $level is for design '$found', not $design"
    }
    set path [expr {$level eq "top" ? {} : [list -path $level]}]
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$path $file} message]
    set output [sta::redirect_string_end]
    set lines [split [string trimright $output \n] \n]
    foreach line [lrange $lines 0 19] {
        puts $line
    }
    if {[llength $lines] > 20} {
        puts "... [expr {[llength $lines] - 20}] more lines"
    }
    if {$failed} {
        lappend problems "SPEF of $level does not read: $message"
    }
    set count [regexp -all -line {^(Warning|Error)} $output]
    if {$count} {
        lappend problems "SPEF of $level gives $count warnings or errors"
    }
}

proc driver_has_loads {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
    return [expr {[llength $loads] + [llength $ports] > 0}]
}

# Every driver is annotated in full. A development run checks only the
# levels that were given a SPEF.
if {[llength $spefs]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set counts {}
    foreach kind {unannotated {partially unannotated}} {
        if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
            fail "report_parasitic_annotation gave no $kind count"
        }
        lappend counts $count
    }
    set checked_levels [lmap {level design file} $spefs {set level}]
    # A driver with no load has no wire in the SPEF: the tree builder's
    # dummy loads and inputs that nothing reads
    set unannotated {}
    set loadless 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> pin]} continue
        if {[level_of $pin] ni $checked_levels} continue
        if {![driver_has_loads $pin]} {
            incr loadless
            continue
        }
        lappend unannotated $pin
    }
    puts "Drivers without loads, not counted: $loadless"
    puts "Unannotated drivers [lindex $counts 0], partially unannotated [lindex $counts 1]"
    if {[llength $unannotated]} {
        foreach pin [lrange $unannotated 0 9] {
            puts "  not annotated: $pin"
        }
        lappend problems "[llength $unannotated] drivers in [join $checked_levels {, }] not fully annotated"
    }
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "Parasitics: $problem"
    }
    fail "parasitics: [join $problems {; }]"
}
puts [format "Elapsed %.0f s" [elapsed_run_time]]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The SDC propagates the clocks when told that the tree is built
set ::sdc_mode $flat(mode)
set ::clock_tree_built $flat(propagated)
checked "constraints" { read_sdc $flat(root)/constraints/kenton_hre.sdc }

foreach clock [all_clocks] {
    if {$flat(propagated) && ![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# The specification's derates come from the SDC itself, so they are
# read back from the constraints as the timer holds them
file mkdir $flat(work)
set flat(constraints) $flat(work)/constraints_$flat(mode)_$flat(corner).sdc
write_sdc -no_timestamp $flat(constraints)
set channel [open $flat(constraints)]
set derates {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_timing_derate((?:\s+-[a-z_]+)*?)\s+-(early|late)\s+([0-9.]+)\s*(.*)$} $line -> options side value objects]} continue
    set types [regexp -all -inline {\-(?:cell_delay|net_delay)} $options]
    if {![llength $types]} {
        set types {-cell_delay -net_delay}
    }
    if {[regexp {get_lib_cells \{?([^\s\}]+)} $objects -> cell]} {
        set objects [lindex [split $cell /] end]
    } else {
        set objects design
    }
    foreach type $types {
        dict set derates $objects $type $side [expr {double($value)}]
    }
}
close $channel
set expected {
    design          -cell_delay {early 0.95 late 1.05}
    design          -net_delay  {early 0.95 late 1.05}
    fakeram7_256x32 -cell_delay {early 0.90 late 1.10}
    fakeram_256x64  -cell_delay {early 0.90 late 1.10}
}
foreach {objects type sides} $expected {
    dict for {side value} $sides {
        if {![dict exists $derates $objects $type $side]
            || abs([dict get $derates $objects $type $side] - $value) > 1e-6} {
            fail "derate $side $type on $objects is not $value in the constraints as read"
        }
    }
}
puts "Derates: 5% on cells and nets, 10% on both SRAM cells"
puts [format "Elapsed %.0f s" [elapsed_run_time]]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------


proc path_table {title ends} {
    puts "\n$title"
    puts [format "  %10s  %-21s  %s" "slack ps" "levels" "startpoint, endpoint"]
    foreach end $ends {
        set start  [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set levels "[level_of [get_full_name $start]] > [level_of [get_full_name $finish]]"
        puts [format "  %10.1f  %-21s  %s" [get_property $end slack] $levels \
                  "[get_full_name $start], [get_full_name $finish]"]
    }
}

# Data pins at the partition boundaries
set boundary {}
foreach instance $flat(instances) {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin name] ne "clk"} {
            lappend boundary $pin
        }
    }
}

set flat(summary) {}
set flat(violations) {}
foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    if {abs($worst) > 1e9} {
        fail "$check: no constrained path"
    }
    lappend flat(summary) [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
    if {$worst < 0} {
        lappend flat(violations) [format "%s WNS %.1f ps" $check $worst]
    }

    puts "\n=== $check, mode $flat(mode), corner $flat(corner) ==="
    puts [format "WNS %.1f ps, TNS %.1f ps" $worst $total]

    # The count applies to each path group, so the list is cut after sorting
    set last [expr {$flat(paths) - 1}]
    set ends [find_timing_paths -path_delay $delay -group_path_count $flat(paths) \
                  -endpoint_path_count 1 -sort_by_slack]
    path_table "Worst $check paths" [lrange $ends 0 $last]

    # A later search frees these path ends, so only the pin is kept
    set worst_endpoint [get_property [lindex $ends 0] endpoint]

    set crossing [find_timing_paths -path_delay $delay -through $boundary \
                      -group_path_count $flat(paths) -endpoint_path_count 1 -sort_by_slack]
    if {![llength $crossing]} {
        fail "$check: no path crosses a partition boundary"
    }
    path_table "Worst $check paths across a partition boundary" [lrange $crossing 0 $last]
    set worst_crossing [get_property [lindex $crossing 0] slack]
    lappend flat(summary) [format "%s across partitions %.1f ps" $check $worst_crossing]

    puts "\nWorst $check path"
    report_checks -path_delay $delay -to $worst_endpoint \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    puts [format "Elapsed %.0f s" [elapsed_run_time]]
}

# ----------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_skew.tcl]

# ----------------------------------------------------------------------
# Interface groups and buses, on request
# ----------------------------------------------------------------------

if {[setting FLAT_INTERFACES 0]} {
    foreach interfaces(delay) {max min} {
        source [file join [file dirname [info script]] flat_interfaces.tcl]
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# A development run never passes, whatever its slack
set summary [join $flat(summary) ", "]
if {$flat(development)} {
    set verdict [expr {[llength $flat(violations)] ? "FAIL" : "NO PARASITICS"}]
    puts "FLAT $verdict $flat(mode) $flat(corner): development netlists without parasitics, not a sign-off result; $summary"
} elseif {[llength $flat(violations)]} {
    puts "FLAT FAIL $flat(mode) $flat(corner): [join $flat(violations) {, }]; $summary"
} else {
    puts "FLAT PASS $flat(mode) $flat(corner): $summary"
}
if {[llength $flat(violations)] || $skew_failed} {
    exit 1
}
