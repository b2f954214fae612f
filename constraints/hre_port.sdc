# ----------------------------------------------------------------------
# hre_port.sdc
# Partition constraints for modes func and shift
# ----------------------------------------------------------------------

# Units are ps and fF, those of the ASAP7 libraries

# Without a mode the constraints serve the flow: func clocks with the
# scan enable free, so that shift paths get hold repair
set flow_run 0
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
    set flow_run 1
}
if {$mode ni {func shift}} {
    error "hre_port.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set period [dict get {func 1000 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift mode
if {$mode eq "shift"} {
    # Shift mode holds every scan flip-flop on its scan input and opens every
    # clock gate through its test enable.
    set_case_analysis 1 [get_ports scan_en]
}

# Functional operation holds the scan enable low. The flow leaves it free,
# and its setup paths belong to shift, whose period is ten times longer.
if {$mode eq "func" && !$flow_run} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$flow_run} {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Receive and feedthrough inputs
# ----------------------------------------------------------------------

set data_inputs [get_ports {rx_* ft_in*}]
set_input_delay {*}$arrival -max 450 $data_inputs
set_input_delay {*}$arrival -min 0   $data_inputs

# ----------------------------------------------------------------------
# Core-side and feedthrough outputs
# ----------------------------------------------------------------------

set data_outputs [get_ports {core_* ft_out*}]
set_output_delay {*}$arrival -max 600 $data_outputs
set_output_delay {*}$arrival -min 0   $data_outputs

# ----------------------------------------------------------------------
# Control, table access and scan
# ----------------------------------------------------------------------

set control_inputs [get_ports {rst_n pipe_clk_en tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* tbl_wstrb* tbl_limit* scan_en scan_in*}]
set_input_delay {*}$arrival -max 450 $control_inputs
set_input_delay {*}$arrival -min 0   $control_inputs

set control_outputs [get_ports {tbl_ack tbl_err tbl_rdata* evt_status* scan_out*}]
set_output_delay {*}$arrival -max 600 $control_outputs
set_output_delay {*}$arrival -min 0   $control_outputs
