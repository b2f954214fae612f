# ----------------------------------------------------------------------
# top_release.tcl
# Removes the placement fences before legalization
# ----------------------------------------------------------------------

# The fence only steers placement. Clock and repair buffers join no group,
# so it is removed before they are added, and they legalize next to their
# loads.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
