# ----------------------------------------------------------------------
# utilization.tcl
# Partition utilization against the specification's sizing
# ----------------------------------------------------------------------

# Run as: UTILIZATION_DB=x.odb UTILIZATION_MODE=floorplan|report openroad -exit -no_init -threads 2 utilization.tcl

# The floorplan database is held to the specification's 47% within half a
# point. Later stages add buffers, resized cells and hold cells on purpose,
# so mode report prints their figure without a bar.
set target    47.0
set tolerance 0.5

proc fail {message} {
    puts "utilization: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

foreach name {UTILIZATION_DB UTILIZATION_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(UTILIZATION_MODE)
if {$mode ni {floorplan report}} {
    fail "UTILIZATION_MODE is $mode, not floorplan or report"
}
if {![file readable $::env(UTILIZATION_DB)]} {
    fail "cannot read $::env(UTILIZATION_DB)"
}
if {[catch {read_db $::env(UTILIZATION_DB)} message]} {
    fail "read_db: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(UTILIZATION_DB)"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    fail "the core area is empty"
}

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

# Physical-only cells (taps, end caps, fill and decap) are left out, as the
# specification counts. The tap area is printed apart.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set taps       0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[string match FILL* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
        set tap_area [expr {$tap_area + $area}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macros == 0} {
    fail "$cells standard cells and $macros macros in $::env(UTILIZATION_DB)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps   [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "database          $::env(UTILIZATION_DB)"
puts [format "%-17s %8d  %10.1f um2" "standard cells" $cells $cell_area]
puts [format "%-17s %8d  %10.1f um2" "taps and end caps" $taps $tap_area]
puts [format "%-17s %8d  %10.1f um2" "macros" $macros $macro_area]
puts [format "%-17s %8s  %10.1f um2  (%.3f x %.3f um)" "core" "" $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%-17s %8s  %10.2f %%" "utilization" "" $utilization]
puts [format "%-17s %8s  %10.2f %%" "with taps" "" $with_taps]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$mode eq "report"} {
    puts [format "UTILIZATION REPORT %.2f %% (no limit after the floorplan)" $utilization]
    exit 0
}
if {abs($utilization - $target) > $tolerance} {
    puts [format "utilization %.2f %% lies outside %.1f +- %.1f %%" $utilization $target $tolerance]
    puts "UTILIZATION FAIL"
    exit 1
}
puts [format "UTILIZATION PASS %.2f %% (%.1f +- %.1f %%)" $utilization $target $tolerance]
