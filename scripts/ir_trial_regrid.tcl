# ----------------------------------------------------------------------
# ir_trial_regrid.tcl
# IR trial: the top's power grid laid again on a copy of a routed top
# ----------------------------------------------------------------------

# Run as: TRIAL_IN=routed.odb TRIAL_OUT=trial.odb MACRO_ROWS_HALO_X=1.08 \
#         openroad -exit -no_init THIS
# Every special wire of VDD and VSS is removed and flow/scripts/top_pdn.tcl
# lays the grid again. The signal wires are left as they were and are not
# checked against the new straps, so the copy serves the IR check only
# (signoff run --only power,ir), and no flow stage uses it.

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "ir_trial_regrid: no net $rail"
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
source [file join [file dirname [info script]] .. flow scripts top_pdn.tcl]
pdngen
write_db $::env(TRIAL_OUT)
