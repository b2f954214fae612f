# ----------------------------------------------------------------------
# post_place.tcl
# Supply connections of the cells added in placement
# ----------------------------------------------------------------------

# Port buffers and repair buffers arrive after the power grid, so their
# supply pins join VDD and VSS here.
global_connect
