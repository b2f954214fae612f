# ----------------------------------------------------------------------
# views_check.tcl
# Read-back of the hand-off views of one level
# ----------------------------------------------------------------------

# One level, mode and corner a session:
#   VIEWS_DESIGN=kenton_hre VIEWS_MODE=func VIEWS_CORNER=slow [VIEWS_ROOT=build/views]
#   openroad -exit -no_init -threads 2 views_check.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_libraries.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design [setting VIEWS_DESIGN kenton_hre]
set mode   [setting VIEWS_MODE func]
set corner [setting VIEWS_CORNER slow]
set views  [file normalize [setting VIEWS_ROOT $root/build/views]]
set folder $views/$design
set label  "$design $mode $corner"

proc fail {reason} {
    puts "VIEWS FAIL $::label: $reason"
    exit 1
}

set problems {}
proc problem {text} {
    puts "Problem: $text"
    lappend ::problems $text
}

if {$design ni {hre_port kenton_hre}} {
    fail "unknown level $design"
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
if {$corner ni {slow typical fast}} {
    fail "unknown corner $corner"
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

proc view_files {design} {
    set names [list $design.gds $design.lef $design.v]
    foreach corner {slow typical fast} {
        lappend names ${design}_$corner.lib ${design}_$corner.spef
    }
    foreach mode {func shift} {
        lappend names ${design}_$mode.sdc
    }
    return $names
}

set levels [expr {$design eq "kenton_hre" ? {hre_port kenton_hre} : {hre_port}}]
foreach level $levels {
    foreach name [view_files $level] {
        set file $views/$level/$name
        if {![file isfile $file] || [file size $file] == 0} {
            fail "missing or empty view $file"
        }
    }
}
puts "Views of [join $levels { and }] in $views: [llength [view_files $design]] files each"

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/fakeram7_256x32.lef $platform/fakeram_256x64.lef
foreach level $levels {
    lappend lefs $views/$level/$level.lef
}
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
        fail "read_lef $lef: $message"
    }
}

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    fail "$design.lef has no macro $design"
}
if {![$master isBlock]} {
    fail "$design is not a CLASS BLOCK macro"
}
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "LEF: %s %.3f x %.3f um" $design $width $height]

# Signal pins with their direction, and the shapes of each supply pin
set lef_pins {}
set supply_boxes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use  [$mterm getSigType]
    if {$use in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend supply_boxes $name [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
}

# The partition is obstructed on every layer up to its M6 supply pins.
# The top is obstructed up to M8 and leaves M9 to its supply pins, on
# which the bumps land. An obstruction leaves at most the core margin
# free (1.08 um of 133.224 um on the partition).
set supply_layer [dict get {hre_port M6 kenton_hre M9} $design]
set blocked      [dict get {hre_port {M1 M2 M3 M4 M5 M6} kenton_hre {M1 M2 M3 M4 M5 M6 M7 M8}} $design]
set free         [dict get {hre_port {M7 M8 M9} kenton_hre {M9}} $design]

# Largest obstruction on each layer
set obstruction {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {![dict exists $obstruction $name] || $area > [dict get $obstruction $name]} {
        dict set obstruction $name $area
    }
}
set outline [expr {double([$master getWidth]) * [$master getHeight]}]
foreach layer $blocked {
    set share [expr {[dict exists $obstruction $layer] ? [dict get $obstruction $layer] / $outline : 0.0}]
    if {$share < 0.95} {
        problem [format "LEF: %s obstruction on %s covers %.1f%% of the outline" $design $layer [expr {100 * $share}]]
    }
}
foreach layer $free {
    if {[dict exists $obstruction $layer]} {
        problem "LEF: $design has an obstruction on $layer"
    }
}

foreach rail {VDD VSS} {
    if {![dict exists $supply_boxes $rail]} {
        problem "LEF: $design has no $rail pin"
        continue
    }
    set layers [lsort -unique [lmap box [dict get $supply_boxes $rail] {lindex $box 0}]]
    if {$layers ne [list $supply_layer]} {
        problem "LEF: $design $rail pin on [join $layers {, }], not $supply_layer"
    }
    puts "LEF: $rail [llength [dict get $supply_boxes $rail]] shapes on [join $layers {, }]"
}

# Every bump feed point of the sign-off IR model lands on a supply pin
# of its own rail
if {$design eq "kenton_hre"} {
    set channel [open $root/signoff/kenton_hre_bumps.toml]
    set text [read $channel]
    close $channel
    foreach rail {VDD VSS} {
        set start [string first "sources.$rail = \[" $text]
        if {$start < 0} {
            problem "bumps: no $rail sources in signoff/kenton_hre_bumps.toml"
            continue
        }
        set body [string range $text $start [string first "\n\]" $text $start]]
        set points [regexp -all -inline {\["(M\d)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body]
        set missed 0
        set count 0
        foreach {-> layer x y} $points {
            incr count
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set landed 0
            if {[dict exists $supply_boxes $rail]} {
                foreach box [dict get $supply_boxes $rail] {
                    lassign $box pin_layer x_min y_min x_max y_max
                    if {$pin_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                        set landed 1
                        break
                    }
                }
            }
            if {!$landed} {
                incr missed
            }
        }
        if {!$count || $missed} {
            problem "bumps: $missed of $count $rail feed points lie on no $rail pin"
        } else {
            puts "Bumps: all $count $rail feed points on $rail pins"
        }
    }
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# Pins of a cell in a Liberty file, each with its direction, its timing
# types and, for clock pins, the clock tree path delays in ps
proc liberty_pins {file cell} {
    set channel [open $file]
    set pins {}
    set inside 0
    set pin ""
    set type ""
    set table ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set inside [expr {$name eq $cell}]
            set pin ""
            continue
        }
        if {!$inside} continue
        if {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set pins $pin direction ""
            dict set pins $pin types {}
            set type ""
            continue
        }
        if {$pin eq ""} continue
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend pins $pin types $type
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> found]} {
            set table $found
        } elseif {[string match *clock_tree_path $type]
                  && [regexp {^\s*values\s*\(\s*"([-0-9.eE+]+)"} $line -> value]} {
            dict set pins $pin $type $table $value
        }
    }
    close $channel
    return $pins
}

set liberty {}
foreach level $levels {
    set file $views/$level/${level}_$corner.lib
    dict set liberty $level [liberty_pins $file $level]
    if {![dict size [dict get $liberty $level]]} {
        fail "${level}_$corner.lib has no cell $level"
    }
}

# The views list the supplies as pins without timing, which the LEF
# gives as supply pins
foreach level $levels {
    dict set liberty $level [dict remove [dict get $liberty $level] VDD VSS]
}
set lib_pins [dict get $liberty $design]

# Clock pins and their insertion delay
set clocks [dict get {hre_port {clk} kenton_hre {clk axi_clk}} $design]
foreach clock $clocks {
    if {![dict exists $lib_pins $clock]} {
        problem "Liberty: $design has no pin $clock"
        continue
    }
    set pin [dict get $lib_pins $clock]
    set figures {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        foreach table {cell_rise cell_fall} {
            if {![dict exists $pin $type $table]} {
                problem "Liberty: $design $clock has no $type $table"
                continue
            }
            lappend figures [dict get $pin $type $table]
        }
    }
    if {[llength $figures] != 4} continue
    lassign $figures rise_min fall_min rise_max fall_max
    puts [format "Liberty: %s %s insertion, rise %.1f to %.1f ps, fall %.1f to %.1f ps" \
              $design $clock $rise_min $rise_max $fall_min $fall_max]
    if {$rise_min <= 0 || $rise_min > $rise_max || $fall_min <= 0 || $fall_min > $fall_max} {
        problem "Liberty: $design $clock clock tree path minimum above its maximum or not positive"
    }
}

# Every other pin has its timing. The exceptions are constant or unread by
# design (Kenton-HRE interface specification, sections 3, 5, 6 and 7): bit
# 0 of both responses, the address byte offsets, and bit 10 of the route
# fields, which the partition drives as a constant and the top ties at
# every core pin.
set untimed_allowed [dict get {
    hre_port   {core_route[10]}
    kenton_hre {s_axi_bresp[0] s_axi_rresp[0] s_axi_araddr[0] s_axi_araddr[1]
                s_axi_awaddr[0] s_axi_awaddr[1]
                core0_route[10] core1_route[10] core2_route[10] core3_route[10]
                core4_route[10] core5_route[10] core6_route[10] core7_route[10]}
} $design]
set untimed {}
set counts [dict create input 0 output 0]
dict for {name pin} $lib_pins {
    if {$name in $clocks} continue
    set direction [dict get $pin direction]
    set types [dict get $pin types]
    set timed [expr {$direction eq "input"
                     ? [llength [lsearch -all -regexp $types {^(setup|hold|recovery|removal)_}]] > 0
                     : [llength [lsearch -all -regexp $types {^(rising_edge|falling_edge|combinational)}]] > 0}]
    if {$timed} {
        dict incr counts $direction
        continue
    }
    if {$name ni $untimed_allowed} {
        lappend untimed $name
    }
}
puts "Liberty: [dict get $counts input] inputs with checks, [dict get $counts output] outputs with arcs"
if {[llength $untimed]} {
    problem "Liberty: [llength $untimed] pins of $design without timing, [lrange $untimed 0 7]"
}

# Two views give the same pins in the same directions
proc compare_pins {level first first_pins second second_pins} {
    set missing {}
    set changed {}
    dict for {name direction} $first_pins {
        if {![dict exists $second_pins $name]} {
            lappend missing $name
        } elseif {[dict get $second_pins $name] ne $direction} {
            lappend changed $name
        }
    }
    set extra [lmap name [dict keys $second_pins] {expr {[dict exists $first_pins $name] ? [continue] : $name}}]
    foreach {names text} [list $missing "in the $first, not in the $second" \
                               $extra "in the $second, not in the $first" \
                               $changed "with another direction in the $second than in the $first"] {
        if {[llength $names]} {
            problem "$level: pins $text ([llength $names]): [lrange $names 0 7]"
        }
    }
}

foreach level $levels {
    set lef_master [$db findMaster $level]
    set from_lef {}
    foreach mterm [$lef_master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set from_lef [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set from_liberty [dict map {name pin} [dict get $liberty $level] {dict get $pin direction}]
    compare_pins $level Liberty $from_liberty LEF $from_lef
    puts "Pins: $level [dict size $from_lef] in the LEF, [dict size $from_liberty] in the Liberty"
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

suppress_msg 1212
foreach file [views_libraries $corner [expr {$design eq "kenton_hre" ? "$views/hre_port" : ""}]] {
    if {[catch {read_liberty $file} message]} {
        fail "read_liberty $file: $message"
    }
}
unsuppress_msg 1212

if {[catch {read_verilog $folder/$design.v} message]} {
    fail "read_verilog $design.v: $message"
}
if {[catch {link_design $design} message]} {
    fail "link_design $design: $message"
}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
compare_pins $design netlist $ports LEF $lef_pins

puts "Netlist: [$block getName], [llength [$block getInsts]] instances, [dict size $ports] ports"

if {$design eq "kenton_hre"} {
    set partitions [lsort -dictionary [lmap inst [get_cells *] {
        expr {[get_property $inst ref_name] eq "hre_port" ? [get_full_name $inst] : [continue]}}]]
    if {$partitions ne {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}} {
        problem "netlist: the top holds hre_port as {$partitions}"
    }
    foreach partition $partitions {
        if {![llength [get_lib_cells -quiet -of_objects [get_cells $partition]]]} {
            problem "netlist: $partition has no Liberty cell"
        }
    }
    puts "Netlist: [llength $partitions] partitions on the hre_port view"
}

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

set spef $folder/${design}_$corner.spef
set channel [open $spef]
set spef_design ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> spef_design]} break
}
close $channel
if {$spef_design ne $design} {
    problem "SPEF: ${design}_$corner.spef is for '$spef_design'"
}
if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
}

if {[catch {read_sdc $folder/${design}_$mode.sdc} message]} {
    fail "read_sdc ${design}_$mode.sdc: $message"
}

# A driver without a load has no wire in the SPEF
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set exact [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $exact]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $exact]
    }
    if {![llength $net] || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} {
        incr unannotated
    }
}
if {$unannotated} {
    problem "SPEF: $unannotated drivers with loads not annotated"
} else {
    puts "SPEF: every driver with a load annotated"
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# The mean register arrival is the reference of the port budgets
source /opt/signoff/sdc.tcl
foreach clock [all_clocks] {
    puts [format "Clock %s: mean arrival at the registers %.1f ps" [get_name $clock] \
              [mean_clock_arrival [get_name $clock]]]
}

foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    if {abs($worst) > 1e9} {
        problem "timing: no constrained $check path"
        continue
    }
    puts [format "Timing: %s worst slack %.1f ps" $check $worst]
    report_checks -path_delay $delay -format end -group_path_count 1
}

# Paths on the partitions' Liberty arcs, out of a partition and into one
if {$design eq "kenton_hre"} {
    foreach {option pin} {-through u_port1/core_valid -to u_port0/rx_valid} {
        set paths [find_timing_paths $option [get_pins $pin] -path_delay max]
        if {![llength $paths]} {
            problem "timing: no path $option $pin"
            continue
        }
        puts [format "Timing: path %s %s, slack %.1f ps" $option $pin [get_property [lindex $paths 0] slack]]
    }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

if {[llength $problems]} {
    fail "[llength $problems] problems: [join $problems {; }]"
}
puts "VIEWS PASS $label"
