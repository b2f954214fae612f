# ----------------------------------------------------------------------
# top_outline.tcl
# Die and core area from the partition size
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

set geometry [top_geometry]
set ::env(DIE_AREA)  [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]

lassign [dict get $geometry partition] width height
lassign [dict get $geometry die] -> -> die_width die_height
puts [format "Partition      %8.3f x %8.3f um" $width $height]
puts [format "Die            %8.3f x %8.3f um" $die_width $die_height]
puts [format "North strip    %8.3f um" [dict get $geometry north_strip]]
puts [format "Row channel    %8.3f um" [dict get $geometry row_channel]]
puts [format "South strip    %8.3f um" [dict get $geometry south_strip]]
puts [format "East column    %8.3f um" [dict get $geometry east_column]]
puts [format "Column origins %s" [dict get $geometry column_x]]
