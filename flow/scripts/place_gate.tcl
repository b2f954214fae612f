# ----------------------------------------------------------------------
# place_gate.tcl
# Constraint, placement and supply checks after placement
# ----------------------------------------------------------------------

set mode     [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set failures {}

proc fail {what} {
    upvar #0 failures failures
    lappend failures $what
    puts "FAIL: $what"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every warning while the SDC is read counts as an error: a name that
# matches nothing is only a warning to the timer.
set ::sdc_mode $mode
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CONSTRAINTS_FILE)} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$read_error} {
    fail "SDC: $message"
}
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "SDC: $line"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# In shift mode every clock gate's SE is held at 1, and OpenSTA then passes
# no clock edge through the gate, so the registers behind it show up as
# unconstrained endpoints. That count is taken from mode func alone.
set setup_checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "func"} {
    lappend setup_checks -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup -verbose {*}$setup_checks
set setup_log [sta::redirect_string_end]
if {[string trim $setup_log] ne ""} {
    puts $setup_log
    fail "check_setup in mode $mode"
}

# ----------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getBTerms]]} {
        fail "supply net [$net getName] has no pins"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "check_power_grid [$net getName]: $message"
    }
}

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[llength $failures]} {
    error "place_gate: [llength $failures] failures in mode $mode"
}
puts "place_gate: mode $mode passed"
