# ----------------------------------------------------------------------
# scan_cells.tcl
# Scan twins of the ASAP7 flip-flops
# ----------------------------------------------------------------------

# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same threshold
# flavour. Both keep QN as their only output. A flip-flop with no twin
# returns an empty name.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [regexp {^SDF[HL]x[0-9]_ASAP7} $master_name]
}
