# ----------------------------------------------------------------------
# hre_port.toml
# Partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/hre_port.limits.toml"
design  = "designs/hre_port.json"

[files]
synth = "build/hre_port/results/asap7/hre_port/base/1_synth.v"
odb   = "build/hre_port/results/asap7/hre_port/base/6_final.odb"
gds   = "build/hre_port/results/asap7/hre_port/base/6_final.gds"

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
