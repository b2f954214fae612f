# ----------------------------------------------------------------------
# kenton_hre.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------

include  = ["signoff/kenton_hre.limits.toml", "signoff/kenton_hre_bumps.toml"]
design   = "design.json"
patience = 4

related_clocks = [["clk", "aclk"]]

# The routed top after its hold ECO (make top-eco), which keeps the
# synthesized netlist; -D variant=base reads the routed top before it
[vars]
variant = "eco"

[files]
synth = "build/kenton_hre/results/asap7/kenton_hre/base/1_2_yosys.v"
odb   = "build/kenton_hre/results/asap7/kenton_hre/$variant/6_final.odb"
gds   = "build/kenton_hre/results/asap7/kenton_hre/$variant/6_final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The hardened partition: its abstract, one corner a session, and its GDS
[[macro]]
name = "hre_port"
lef  = "build/hre_port_abstract/results/asap7/hre_port/lanes2/hre_port.lef"
gds  = "build/hre_port/results/asap7/hre_port/lanes2_eco/6_final.gds"
lib  = { slow = "build/hre_port_abstract/results/asap7/hre_port/lanes2/hre_port_slow.lib", typical = "build/hre_port_abstract/results/asap7/hre_port/lanes2/hre_port_typical.lib", fast = "build/hre_port_abstract/results/asap7/hre_port/lanes2/hre_port_fast.lib" }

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

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan pins come from the tester on the east edge. In func the enable is
# held low by the test controller; 100 ps is the least budget accepted.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift runs at 100 MHz; the tester strobes 4.0 ns in and 5.5 ns out
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 5.5]

# Shift keeps the functional budgets on the data and AXI pins
[[timing.port]]
name     = "rx*"
modes    = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "core*"
modes     = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]


# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_out[32]", "scan_out[33]", "scan_out[34]"]
stage  = "layout"
reason = "the top's flip-flops are swapped for scan cells and stitched into chains 32 to 34 after placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["core0_route[10]", "core1_route[10]", "core2_route[10]", "core3_route[10]",
          "core4_route[10]", "core5_route[10]", "core6_route[10]", "core7_route[10]"]
reason = "bit 10 of each route field, the OVERRUN bit of slot position 0, is 0 by design, because the first header of a beat is never overrun; the top ties it at each core pin (Kenton-HRE interface specification, section 5)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is 0 (Kenton-HRE interface specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte-offset bits of the addresses are ignored (Kenton-HRE interface specification, section 6)"
