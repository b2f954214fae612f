# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis onto ASAP7 with clock gates
# ----------------------------------------------------------------------

yosys -import

set top $::env(DESIGN_NAME)

# Liberty cells and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# Sources
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {[info exists ::env(HEADER_LANES)] && $top eq "hre_port"} {
    lappend slang_args -G HEADER_LANES=$::env(HEADER_LANES)
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)

# Initial values have no meaning in silicon, and registers start unknown
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -top $top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)

# Register names follow the RTL so that equivalence matches them
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# The wrapper is read once more under its own name, because read_slang gives
# every instance's module a unique name and clockgate needs one cell type.
set gate_file [lsearch -inline -glob $::env(VERILOG_FILES) */hre_clock_gate.sv]
read_slang --top hre_clock_gate $gate_file
clockgate -pos hre_clock_gate enable:clk:gated_clk -tie_lo test_enable -min_net_size $::env(CLOCK_GATE_MIN_BITS)

# Each inferred gate is named after its registers, and its test enable is
# moved from the constant that clockgate ties to scan_en.
set gate_names {}
foreach gate [tee -q -s result.string select -list $top/t:hre_clock_gate] {
    set register [lindex [tee -q -s result.string select -list $gate %co:+\[gated_clk\] %co $top/t:\$_DFF* %i] 0]
    regsub {^[^/]+/} $register {} register
    regsub {(\[[0-9]+\])?\$_[A-Z_]+$} $register {} base
    set name ${base}_clock_gate
    for {set index 1} {$name in $gate_names} {incr index} {
        set name ${base}_clock_gate_$index
    }
    lappend gate_names $name
    yosys cd $top
    yosys rename [lindex [split $gate /] 1] $name
    connect -port $name test_enable scan_en
    yosys cd
}
flatten
hierarchy -top $top
opt_clean -purge

# ----------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Adders, where a map is given
if {[info exists ::env(ADDER_MAP_FILE)] && $::env(ADDER_MAP_FILE) ne ""} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}

# Latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the clock period
set constraints $::env(OBJECTS_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
    set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Constants and feedthrough wires
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
