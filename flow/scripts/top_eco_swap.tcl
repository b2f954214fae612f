# ----------------------------------------------------------------------
# top_eco_swap.tcl
# Vt swaps of the top's ECO on the routed top
# ----------------------------------------------------------------------

# Each line of the list names an instance and its new master, which has
# the old one's footprint and pins, so every wire stays as routed.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE_RESULTS)/6_final.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set file  [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set swaps 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  # The names are the database's own, escapes included, so the line is
  # split on white space and not read as a Tcl list
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> name master_name]} {
    error "top_eco_swap: unreadable line '$line'"
  }
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "top_eco_swap: no instance $name or master $master_name"
  }
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getWidth] != [$master getWidth]} {
    error "top_eco_swap: $master_name is not the footprint of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "top_eco_swap: $swaps cells swapped, no wire changed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
