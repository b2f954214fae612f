# ----------------------------------------------------------------------
# top_pdn.tcl
# Power grid of kenton_hre from the rails to M9
# ----------------------------------------------------------------------

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Top-level grid
# ----------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the top rows in the strips, channel and east column
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps over the whole die. M7 crosses every partition's M6 pins at
# 5.636 um per rail, a 24th of the partitions' 135.264 um pitch, so that
# every partition sits under the same M7 pattern. The offset puts a pair
# of straps, 0.256 um apart, 0.4 um either side of each partition's centre
# column (x = 71.652 + 135.264 k um; the core starts at 1.08 um and the
# first strap of a pair is VSS). The partition's current enters the top's
# grid mostly at its centre: with the nearest strap about 3 um away over
# M6, the top's static drop at full load was 2.29% (VDD) and 2.51% (VSS)
# in run R34. M8 and M9 carry only supply, so they take the widest strap
# the deck allows, about 60% of each layer, for the block's full-load
# current from the bumps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.636 -offset 2.54
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.2   -pitch 6.4 -offset 3.2
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.2   -pitch 6.4 -offset 3.2

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default V6 arrays stand 34 nm apart and V8 arrays too close for
# the deck, so both get explicit cut pitches (V6 45 nm and V8 57 nm spacing).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The top's M5 and M6 straps stop at the halo, clear of the partitions'
# edge pins. M7 joins the partitions' M6 pins. Above and below a
# partition the halo is three rows (0.81 um), not the rows' 1.08 um: with
# 1.08 the south row's halo began exactly on the VSS rail at y = 5.4 um,
# pdngen cut the strip's M5 straps short of it, and that rail reached the
# grid only at the die's ends (R17: 23.6% VSS drop under 1,072 core-side
# buffers). With 0.81 the rail gets its 105 vias (checked with pdngen on
# R17's floorplan; not yet routed).
set halo $::env(MACRO_ROWS_HALO_X)
set halo_y 0.81
define_pdn_grid -name partition -voltage_domains CORE -macro -cells hre_port -halo [list $halo $halo_y $halo $halo_y]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
