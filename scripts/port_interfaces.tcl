# ----------------------------------------------------------------------
# port_interfaces.tcl
# Slack by interface group of the partition alone
# ----------------------------------------------------------------------

# The partition's sign-off netlist and extracted parasitics (build/signoff/
# hre_port) under its own constraints in mode func, one corner a session:
# the worst setup and hold slack of the paths from each input group and to
# each output group, against the budgets of the partition's SDC. The run
# fails on a missing file, a SPEF that reads with warnings or a group
# without a constrained path.
#   PORT_CORNER=slow sta -no_splash -threads 2 -exit scripts/port_interfaces.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc fail {reason} {
    puts "PORT INTERFACES FAIL: $reason"
    exit 1
}

set corner   [setting PORT_CORNER slow]
set run      [setting PORT_RUN $root/build/signoff/hre_port]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    fail "unknown corner $corner"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set netlist $run/layout/final.v
set spef    $run/parasitics/$process.spef
foreach file [list $netlist $spef] {
    if {![file readable $file]} {
        fail "missing $file"
    }
}

suppress_msg 1212
foreach vt {R L SL} {
    foreach library [list asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
                          asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                          asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
                          asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
                          asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/$library
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
unsuppress_msg 1212

read_verilog $netlist
sta::redirect_string_begin
set failed [catch {link_design hre_port} message]
set output [sta::redirect_string_end]
if {$failed} {
    fail "link: $message"
}
foreach line [split $output \n] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\w* not found} $line]} {
        fail "link: $line"
    }
}

# The parasitics come ahead of the constraints, in sign-off's order: the
# SDC's reference register, the one nearest the clock's mean arrival, is
# chosen on the extracted clock wires.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set output [sta::redirect_string_end]
sta::set_path_divider /
if {$failed || [regexp -line {^(Warning|Error)} $output]} {
    puts $output
    fail "SPEF $spef does not read cleanly"
}

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $root/constraints/hre_port.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

set groups {
    receive          input  {rx_*}                                                            450
    feedthrough_in   input  {ft_in*}                                                          450
    control_in       input  {rst_n pipe_clk_en tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* tbl_wstrb* tbl_limit*} 450
    scan_in          input  {scan_in*}                                                        450
    core_out         output {core_*}                                                          600
    feedthrough_out  output {ft_out*}                                                         600
    control_out      output {tbl_ack tbl_err tbl_rdata* evt_status*}                          600
    scan_out         output {scan_out*}                                                       600
}

puts "\n=== Partition interface groups, mode func, corner $corner ==="
puts [format "  %-16s %-6s %9s %7s %10s %10s" group side "budget ps" pins "setup ps" "hold ps"]
foreach {group side patterns budget} $groups {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        fail "group $group has no ports"
    }
    set key [expr {$side eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay $key $ports -group_path_count 1 \
                      -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "group $group has no constrained $delay path"
        }
        lappend slacks [get_property [lindex $ends 0] slack]
    }
    puts [format "PORT INTERFACE %-16s %-6s %9d %7d %10.1f %10.1f" $group $side $budget \
              [llength $ports] {*}$slacks]
}
puts "PORT INTERFACES DONE $corner"
