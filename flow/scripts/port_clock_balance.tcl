# ----------------------------------------------------------------------
# port_clock_balance.tcl
# Branch balance and repair after the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_branches.tcl]

set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

# ----------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------

set branch_names {clock_free clock_direct clock_memory}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        set output [[$inst findITerm GCLK] getNet]
        if {[$output getName] ne "gated_clk"} {
            lappend branch_names [$output getName]
        }
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_delay_ahead_of_gates 1
balance_branches $branch_names {} BUFx4_ASAP7_75t_L 8.0

# ----------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which
# exists only now. The flow has dropped SDC_FILE, so the file comes from
# CONSTRAINTS_FILE.
detailed_placement
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold repair on the receive inputs and the scan links needs more cells
# than the default share of the netlist, and the delay cells, which the
# platform bars with the other small cells, save most of them
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Inputs that enable a clock gate: delay on their register side
source [file join [file dirname [info script]] port_gate_enables.tcl]
gate_enables::run $::env(HOLD_SLACK_MARGIN) 50 6 slow fast
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
