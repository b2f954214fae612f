# ----------------------------------------------------------------------
# save_images.tcl
# Shapes of a stage's database for its layout picture
# ----------------------------------------------------------------------

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set shapes [open $::env(IMAGE_SHAPES) w]

proc box_line {kind box} {
    return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $shapes "dbu [$block getDbUnitsPerMicron]"
puts $shapes [box_line die [$block getDieArea]]
puts $shapes [box_line core [$block getCoreArea]]

# Cells by kind
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
        fakeram*        { set kind macro }
        SDF* - DFF*     { set kind flop }
        ICG*            { set kind clock_gate }
        BUF* - INV*     { set kind buffer }
        TAP* - FILL* - DECAP* { set kind physical }
        default         { set kind logic }
    }
    puts $shapes [box_line $kind [$inst getBBox]]
}

# Pins by interface
foreach bterm [$block getBTerms] {
    switch -regexp -- [$bterm getName] {
        {^rx_}    { set kind pin_receive }
        {^core_}  { set kind pin_core }
        {^ft_in}  { set kind pin_ft_in }
        {^ft_out} { set kind pin_ft_out }
        default   { set kind pin_control }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                puts $shapes [box_line $kind $box]
            }
        }
    }
}

# M5 and M6 supply straps
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6}} {
                puts $shapes [box_line strap_$layer $box]
            }
        }
    }
}
close $shapes
