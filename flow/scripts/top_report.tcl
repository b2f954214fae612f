# ----------------------------------------------------------------------
# top_report.tcl
# Timing summary and picture of a kenton_hre stage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string match 3_* $stage]} {
    estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_top.rpt w]
proc note {channel text} {
    puts $channel $text
    puts $text
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
note $report [format "Die             %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

set partitions {}
set north_edge 0
set south_edge [$die yMax]
set east_edge  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hre_port"} {
        lappend partitions $inst
        set box [$inst getBBox]
        set north_edge [expr {max($north_edge, [$box yMax])}]
        set south_edge [expr {min($south_edge, [$box yMin])}]
        set east_edge  [expr {max($east_edge, [$box xMax])}]
    }
}
set cells  0
set column 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[lindex [$inst getLocation] 0] >= $east_edge} {
            incr column
        }
    }
}
note $report [format "Partitions      %d" [llength $partitions]]
note $report [format "Top cells       %d, %d in the east column" $cells $column]

# Each receive pin's buffer must lie in the north strip and each core-side
# pin's buffer in the south strip.
set buffered [dict create rx 0 core 0]
set in_strip [dict create rx 0 core 0]
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|core)[0-7]_} [$bterm getName] -> interface]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            continue
        }
        dict incr buffered $interface
        set y [lindex [[$iterm getInst] getLocation] 1]
        if {($interface eq "rx" && $y >= $north_edge) || ($interface eq "core" && $y < $south_edge)} {
            dict incr in_strip $interface
        }
    }
}
note $report [format "Receive buffers %d, %d in the north strip" [dict get $buffered rx] [dict get $in_strip rx]]
note $report [format "Core buffers    %d, %d in the south strip" [dict get $buffered core] [dict get $in_strip core]]

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        note $report [format "%-5s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check $worst $total]
    }
}
close $report

report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/${stage}_top_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 3 \
    > $::env(REPORTS_DIR)/${stage}_top_hold_fast.rpt
check_setup -verbose > $::env(REPORTS_DIR)/${stage}_top_check_setup.rpt

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# The floorplan view keeps the grid up to M7, the placement view only
# the cells and partitions.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[string match 3_* $stage]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.25 $::env(REPORTS_DIR)/${stage}_top.png
