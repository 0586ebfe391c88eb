# Slice macro and pin plan
#
# Slice coordinates have the spine edge at y = 0. The north row of the top
# uses the slice as drawn and the south row mirrors it about x, so the ports
# face the spine in both rows.

set block [ord::get_db_block]

# Fixed sizes of the plan (um)
set edge 1.08
set halo 1.08
# The port strip under the lower bank row holds the port flops, the port
# buffers and their hold buffers. At 8.64 um it was about 70% full after
# repair, and the slice's last route markers lay in it (run 20d).
set port_strip 12.96
set row_gap 2.16
set pair_gap 2.16
set fse_channel 6.48
set bank_size {8.36 33.6}
set wide_table_size {16.72 84.0}
set fse_table_size {16.72 42.0}
set offset_table_size {8.36 42.0}
set aspect 1.5
set target_utilization 0.46

# Find macros by master, in instance-name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Pick the one macro of a list whose last name matches a pattern
proc macro_named {names pattern} {
    set found {}
    foreach name $names {
        if {[regexp $pattern [lindex [split $name /] end]]} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "macro plan: expected one macro matching $pattern among $names, found [llength $found]"
    }
    return [lindex $found 0]
}

set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 16} {
    error "macro plan: expected 16 window banks, found [llength $banks]"
}
set wide_tables [macros_of fakeram_256x128]
set fse_tables [macros_of fakeram_256x64]
set descriptor [macro_named $wide_tables {desc}]
set huffman [macro_named $wide_tables {huf}]
set literal_length [macro_named $fse_tables {(^|[^a-z])(ll|lit)}]
set match_length [macro_named $fse_tables {(^|[^a-z])(ml|match)}]
set offset [lindex [macros_of fakeram7_256x32] 0]

# Three M6 bands for the top's buses, a third of the M6 tracks in all, evenly
# spaced, as {bottom top} on the 64 nm M6 pitch
proc m6_bands {height} {
    set band_height [expr {0.064 * round($height / 9.0 / 0.064)}]
    set band_gap [expr {($height - 3 * $band_height) / 4.0}]
    set bands {}
    for {set band 0} {$band < 3} {incr band} {
        set bottom [expr {0.064 * round(($band_gap + $band * ($band_height + $band_gap)) / 0.064)}]
        lappend bands [list $bottom [expr {$bottom + $band_height}]]
    }
    return $bands
}

# Lay out the macros for an outline, as {name orientation x y width height}.
#
# Window banks sit in pairs in two rows above the port strip. The left bank
# of a pair is mirrored, so both pin edges face the channel between them,
# where the copy datapath and the port flops meet. Banks 0 to 7 (the active
# window) are nearest the ports, banks 8 to 15 (the staging ring) above.
#
# Bank k shares its 64 write lanes with bank k + 4, and a spill or fill beat
# moves one of the two, so each pair is bank k and bank k + 4. In index
# order the two banks of a lane group sat half the slice apart, and their
# write and spill buses crossed the middle bank columns, where only M6 is
# free for them (run 13d).
#
# The upper row starts above the lowest M6 band. Over a bank only M5 and M6
# are free, so a bank inside a band has no horizontal track at all, and the
# rotator's east-west wires then have to squeeze through the row gap. With
# the gap under the band, they get M2 and M4 there and M6 over both rows.
#
# The tables run along the far edge. The descriptor store and the Huffman
# table take the corners with pins facing inwards, the literal length and
# match length tables share a channel, and the offset table faces east. The
# decoders fill the band between the tables and the banks.
proc plan_macros {width height} {
    global edge port_strip row_gap pair_gap fse_channel bank_size wide_table_size fse_table_size offset_table_size
    global banks descriptor huffman literal_length match_length offset
    lassign $bank_size bank_width bank_height
    set channel [expr {($width - 2 * $edge - 8 * $bank_width - 3 * $pair_gap) / 4.0}]
    set lower_row [expr {$edge + $port_strip}]
    set upper_row [expr {max($lower_row + $bank_height + $row_gap, [lindex [m6_bands $height] 0 1])}]
    set plan {}
    set index 0
    foreach name $banks {
        set row [expr {$index / 8}]
        set pair [expr {$index % 4}]
        set side [expr {($index % 8) / 4}]
        set x [expr {$edge + $pair * (2 * $bank_width + $channel + $pair_gap) + $side * ($bank_width + $channel)}]
        set y [expr {$row == 0 ? $lower_row : $upper_row}]
        lappend plan [list $name [expr {$side == 0 ? "MY" : "R0"}] $x $y $bank_width $bank_height]
        incr index
    }

    # Keep the tables two M4 pitches below the core edge, because
    # place_macro moves a macro up onto its pin tracks by up to one pitch
    set top [expr {$height - $edge - 0.096}]
    lassign $wide_table_size wide_width wide_height
    lappend plan [list $descriptor MY $edge [expr {$top - $wide_height}] $wide_width $wide_height]
    lappend plan [list $huffman R0 [expr {$width - $edge - $wide_width}] [expr {$top - $wide_height}] $wide_width $wide_height]

    lassign $fse_table_size fse_width fse_height
    lassign $offset_table_size offset_width offset_height
    set left [expr {($width - 2 * $fse_width - $fse_channel - $pair_gap - $offset_width) / 2.0}]
    lappend plan [list $literal_length MY $left [expr {$top - $fse_height}] $fse_width $fse_height]
    lappend plan [list $match_length R0 [expr {$left + $fse_width + $fse_channel}] [expr {$top - $fse_height}] $fse_width $fse_height]
    lappend plan [list $offset MY [expr {$left + 2 * $fse_width + $fse_channel + $pair_gap}] [expr {$top - $offset_height}] $offset_width $offset_height]
    return $plan
}

# Row area (um2) that an outline leaves for cells, less the macros and their halos
proc row_area {width height} {
    global edge halo
    set plan [plan_macros $width $height]
    set area 0.0
    for {set y $edge} {$y + 0.27 <= $height - $edge + 1e-6} {set y [expr {$y + 0.27}]} {
        set spans {}
        foreach macro $plan {
            lassign $macro name orientation x0 y0 w h
            if {$y < $y0 + $h + $halo && $y + 0.27 > $y0 - $halo} {
                lappend spans [list [expr {max($edge, $x0 - $halo)}] [expr {min($width - $edge, $x0 + $w + $halo)}]]
            }
        }
        set free [expr {$width - 2 * $edge}]
        set reach $edge
        foreach span [lsort -real -index 0 $spans] {
            lassign $span from to
            set from [expr {max($from, $reach)}]
            if {$to > $from} {
                set free [expr {$free - ($to - $from)}]
                set reach $to
            }
        }
        set area [expr {$area + 0.27 * $free}]
    }
    return $area
}

# Size the outline: at the plan's aspect ratio, the smallest width whose rows
# hold the cells (scan flops included) at the target utilization. The width
# is a whole number of 0.216 um steps and the height of 0.27 um rows.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
set minimum_width [expr {2 * $edge + 8 * [lindex $bank_size 0] + 3 * $pair_gap + 4 * 6.48}]
set minimum_height [expr {2 * $edge + $port_strip + 2 * [lindex $bank_size 1] + $row_gap + [lindex $wide_table_size 1] + 1.08}]
proc outline_height {width} {
    global minimum_height aspect
    return [expr {0.27 * ceil(max($minimum_height, $aspect * $width) / 0.27)}]
}
set low [expr {int(ceil($minimum_width / 0.216))}]
set high [expr {$low + 2000}]
while {$low < $high} {
    set steps [expr {($low + $high) / 2}]
    set width [expr {0.216 * $steps}]
    if {[row_area $width [outline_height $width]] * $target_utilization >= $cell_area} {
        set high $steps
    } else {
        set low [expr {$steps + 1}]
    }
}
set die_width [expr {0.216 * $low}]
set die_height [outline_height $die_width]
puts [format "macro plan: outline %.3f by %.3f um for %.0f um2 of cells" $die_width $die_height $cell_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place and fix the macros
foreach macro [plan_macros $die_width $die_height] {
    lassign $macro name orientation x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# Reserve the M6 bands for the top's buses. The slice puts no wire or strap
# in them.
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [m6_bands $die_height] {
    lassign $band bottom top
    odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $top]
}

# Place the ports on the spine edge, clk in the middle. Each 64-bit lane
# group of the four data buses faces the channel of the bank pairs that the
# group writes or reads: blk_data lanes 0 to 63 go to banks 8 and 12, fill
# and spill lanes 0 to 63 to banks 0 and 4, and so on. With each bus on a
# segment of its own, the lanes crossed the slice along the port strip
# (run 15d). The control ports take the middle 16 um.
set mid [expr {$die_width / 2.0}]
set clk_x [expr {0.009 + 0.036 * round(($mid - 0.009) / 0.036)}]
place_pin -pin_name clk -layer M3 -location [list $clk_x 0.037] -pin_size {0.018 0.074}
set east_edge [expr {$die_width - $edge}]
set lane_segments [list \
    $edge [expr {($edge + $mid - 8) / 2.0}] \
    [expr {($edge + $mid - 8) / 2.0}] [expr {$mid - 8}] \
    [expr {$mid + 8}] [expr {($mid + 8 + $east_edge) / 2.0}] \
    [expr {($mid + 8 + $east_edge) / 2.0}] $east_edge]
# Place a list of ports evenly over a span of the spine edge, alternating
# M3 and M5, each on its layer's nearest track. The pins have the size that
# the pin placer gave them.
proc spread_pins {ports from to} {
    global clk_x
    set count [llength $ports]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set x [expr {$from + ($index + 0.5) * $pitch}]
        if {$index % 2 == 0} {
            set x [expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}]
            # Leave the clock its own M3 track and one either side
            if {abs($x - $clk_x) < 0.1} {
                set x [expr {$x < $clk_x ? $x - 0.108 : $x + 0.108}]
            }
            place_pin -pin_name $port -layer M3 -location [list $x 0.0185] -pin_size {0.018 0.037}
        } else {
            set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
            place_pin -pin_name $port -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
        }
        incr index
    }
    return [expr {2 * $pitch}]
}

# Each lane group of the four buses spreads over its segment, bus by bus,
# in lane order. The pin placer had packed each group at its closest
# spacing, from the west end of its segment, and left the rest empty, so
# that a third of the edge carried a pin on every third M3 track (run 20d).
# Spread over the whole segment on two layers, pins on one layer stand
# about 0.25 um apart.
foreach {from to} $lane_segments group {0 1 2 3} {
    set lane_ports {}
    foreach bus {blk_data fill_data out_data spill_data} {
        for {set bit [expr {64 * $group}]} {$bit < 64 * ($group + 1)} {incr bit} {
            lappend lane_ports "$bus\[$bit\]"
        }
    }
    set spacing [spread_pins $lane_ports [expr {$from + 0.5}] [expr {$to - 0.5}]]
    puts [format "macro plan: lane group %d, %d ports from %.2f to %.2f um, %.3f um apart on each layer" \
        $group [llength $lane_ports] $from $to $spacing]
}
set control_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "clk" && ![regexp {^(blk|out|fill|spill)_data\[} $name]} {
        lappend control_ports $name
    }
}
set control_ports [lsort -dictionary $control_ports]
set spacing [spread_pins $control_ports [expr {$mid - 8}] [expr {$mid + 8}]]
puts [format "macro plan: %d control ports in the middle 16 um, %.3f um apart on each layer" \
    [llength $control_ports] $spacing]
