# ----------------------------------------------------------------------
# hre_port.toml
# Partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/hre_port.limits.toml"
design  = "designs/hre_port.json"

# The routed partition after its hold ECO; the routed database before it
# is read with -D variant=lanes2 for the ECO's parasitics. The ECO keeps
# the synthesized netlist.
[vars]
variant = "lanes2_eco"

[files]
synth = "build/hre_port/results/asap7/hre_port/lanes2/1_2_yosys.v"
odb   = "build/hre_port/results/asap7/hre_port/$variant/6_final.odb"
gds   = "build/hre_port/results/asap7/hre_port/$variant/6_final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hre_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hre_port.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The top's 400 ps input and 550 ps output delays plus one strip buffer
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
against   = "mean"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan cells and stitched into four chains after placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["core_route[10]"]
reason = "the OVERRUN bit of slot position 0 is 0 by design, because the first header of a beat is never overrun (Kenton-HRE specification, section 4)"
