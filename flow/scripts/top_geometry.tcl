# ----------------------------------------------------------------------
# top_geometry.tcl
# Die outline and partition slots of kenton_hre
# ----------------------------------------------------------------------

# Partition origins stay on the M5 track period, so that the mirrored south
# row keeps every edge pin on a track.
set ::top_origin_grid 0.048
set ::top_site_width  0.054
set ::top_row_height  0.27

proc top_snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc top_snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Returns a dict with the die and core boxes in um and, for each partition
# instance, its origin and orientation. Column c holds u_port(2c) in the
# north row (R0) and u_port(2c+1) in the south row (MY).
proc top_geometry {} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster hre_port]
    if {$master eq "NULL"} {
        error "top_geometry: no LEF view of hre_port is loaded"
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set margin $::env(CORE_MARGIN_UM)

    # Columns, west to east
    set column_x [list [top_snap_up $::env(TOP_WEST_MARGIN_UM) $::top_origin_grid]]
    for {set column 1} {$column < 4} {incr column} {
        set previous [lindex $column_x end]
        lappend column_x [top_snap_up [expr {$previous + $width + $::env(TOP_COLUMN_CHANNEL_UM)}] $::top_origin_grid]
    }
    set east_edge [expr {[lindex $column_x end] + $width}]
    set core_width [top_snap_up [expr {$east_edge + $::env(TOP_EAST_COLUMN_UM) - 2 * $margin}] $::top_site_width]
    set die_width  [expr {$core_width + 2 * $margin}]

    # Rows, south to north; the row channel is rounded down to stay within its limit
    set south_y [top_snap_up $::env(TOP_SOUTH_STRIP_UM) $::top_origin_grid]
    set north_y [top_snap_down [expr {$south_y + $height + $::env(TOP_ROW_CHANNEL_UM)}] $::top_origin_grid]
    set north_edge  [expr {$north_y + $height}]
    set core_height [top_snap_up [expr {$north_edge + $::env(TOP_NORTH_STRIP_UM) - 2 * $margin}] $::top_row_height]
    set die_height  [expr {$core_height + 2 * $margin}]

    set slots {}
    for {set column 0} {$column < 4} {incr column} {
        set x [lindex $column_x $column]
        dict set slots u_port[expr {2 * $column}]     [list $x $north_y R0]
        dict set slots u_port[expr {2 * $column + 1}] [list $x $south_y MY]
    }

    return [dict create \
        partition   [list $width $height] \
        die         [list 0 0 $die_width $die_height] \
        core        [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
        slots       $slots \
        column_x    $column_x \
        south_y     $south_y \
        north_y     $north_y \
        east_edge   $east_edge \
        row_channel [expr {$north_y - $south_y - $height}] \
        north_strip [expr {$die_height - $north_edge}] \
        south_strip $south_y \
        east_column [expr {$die_width - $east_edge}]]
}
