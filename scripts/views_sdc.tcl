# ----------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode written out for hand-off
# ----------------------------------------------------------------------

# Run as: VIEWS_DESIGN=kenton_hre VIEWS_MODE=func VIEWS_DB=6_final.odb
#         VIEWS_DIR=build/views/kenton_hre VIEWS_PORT_DIR=build/views/hre_port
#         openroad -exit -no_init -threads 2 views_sdc.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/views_libraries.tcl

set design $::env(VIEWS_DESIGN)
set mode   $::env(VIEWS_MODE)
set folder $::env(VIEWS_DIR)
set partition_views [expr {$design eq "kenton_hre" ? $::env(VIEWS_PORT_DIR) : ""}]

# Libraries, database and parasitics of all three corners
suppress_msg 1212
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach file [views_libraries $corner $partition_views] {
        read_liberty -corner $corner $file
    }
}
unsuppress_msg 1212

read_db $::env(VIEWS_DB)

foreach corner {slow typical fast} {
    read_spef -corner $corner $folder/${design}_$corner.spef
}

# The constraints take the port budgets from the mean clock arrival on
# the built tree. With three corners loaded, the reference register is
# the one nearest the mean at every corner.
set ::sdc_mode $mode
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc

write_sdc -no_timestamp $folder/${design}_$mode.sdc
puts "Written $folder/${design}_$mode.sdc"
