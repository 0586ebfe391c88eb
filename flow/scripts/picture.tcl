# Shapes for a layout picture

source flow/scripts/platform.tcl
read_db $::env(BUILD_DIR)/$::env(PICTURE_STAGE).odb
set block [ord::get_db_block]
set out [open $::env(BUILD_DIR)/picture.txt w]

# Write one box in um
proc box_line {out kind box} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

box_line $out die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        box_line $out macro [$inst getBBox]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        box_line $out cell [$inst getBBox]
    }
}

# Straps on the two layers that show the level's grid
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer in $::env(PICTURE_LAYERS)} {
                box_line $out $layer $wire
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    box_line $out band [$obstruction getBBox]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    box_line $out bump $box
                }
            } else {
                box_line $out pin $box
            }
        }
    }
}
close $out
