# ----------------------------------------------------------------------
# post_cts.tcl
# Port budgets re-read from the built clock tree
# ----------------------------------------------------------------------

# The constraints count port budgets from the mean clock arrival, which
# exists only once the tree is built. The flow has dropped SDC_FILE by
# now, so the file comes from CONSTRAINTS_FILE.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
