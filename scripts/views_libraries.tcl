# ----------------------------------------------------------------------
# views_libraries.tcl
# Liberty files of one corner for the views
# ----------------------------------------------------------------------

# Standard cells of the three flavours the flow uses, the SRAMs and, for
# the top, the partition's view of the same corner. The SRAM views are
# typical only and serve every corner.
proc views_libraries {corner partition_views} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set folder    $flow_home/platforms/asap7/lib/NLDM
    set process   [dict get {slow SS typical TT fast FF} $corner]

    set files {}
    foreach vt {R L SL} {
        lappend files $folder/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
                      $folder/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                      $folder/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
                      $folder/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib \
                      $folder/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    }
    lappend files $folder/fakeram7_256x32.lib $folder/fakeram_256x64.lib
    if {$partition_views ne ""} {
        lappend files $partition_views/hre_port_$corner.lib
    }
    return $files
}
