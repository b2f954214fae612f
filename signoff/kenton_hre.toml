# ----------------------------------------------------------------------
# kenton_hre.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------

include  = "signoff/kenton_hre.limits.toml"
design   = "design.json"
patience = 4

related_clocks = [["clk", "aclk"]]

[files]
synth = "build/kenton_hre/results/asap7/kenton_hre/base/1_synth.v"
odb   = "build/kenton_hre/results/asap7/kenton_hre/base/6_final.odb"
gds   = "build/kenton_hre/results/asap7/kenton_hre/base/6_final.gds"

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
sdc  = ["constraints/kenton_hre.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kenton_hre.sdc"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"
