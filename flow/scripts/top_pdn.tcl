# Top power grid

source flow/scripts/load.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / 1000}]
set die_height [expr {double([$die yMax]) / 1000}]

# Connect every supply pin, the slices' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps: a VDD and VSS checkerboard at 50 um pitch, centred on the die. Under
# each bump column runs a pair of M9 straps, one of each net, 8 um apart, so
# each 16 um bump lands on a strap of its own net; three more pairs follow at
# 12.5 um in each 50 um. M8 has the same pattern across the rows.
#
# The straps are 1.8 um wide, below the deck's 2 um maximum on M8 and M9
# (M8.W.5, M9.W.5), at four a net in each 50 um. With the kit's 0.336 and
# 0.356 ohm a square on M8 and M9, the first grid of single 1.6 um pairs
# (one a net in 50 um on M9, two on M8) gave the slices' supply pins 4.14% of
# drop with M8 and M9 alone made 4.4 times wider in the project's map of
# run 26, against 6.81% as built.
set bump_pitch 50.0
set bump_size 16.0
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set strap_width 1.8
set strap_pitch [expr {$bump_pitch / 4}]
set pair_offset 4.0
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / 1000}]
set core_y [expr {double([$core yMin]) / 1000}]

# Rails in the spine rows, then M7 straps over the slices' M6 straps, and
# M8 and M9 from the bumps. Via pitches on M6-M7 and M8-M9 keep the cuts at
# the deck's spacing, which pdngen's default arrays break.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 pairs every 5.4 um. At 10.8 um, the top's cell rows in the spine read
# 2.49% of drop on the placed top at the estimated power (run 28's first
# placement), 1.42% with their M1 and M2 rails made ideal and 1.74% with M7
# ideal: the rails ran up to 5.4 um to a stack. Global routing used 0.04% of
# M7 (run 26).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.7
# The first strap of each layer lies within one strap pitch of the core's
# edge, on the pattern of the first bump's pair
set m8_offset [expr {fmod($first_y - $pair_offset - $core_y, $strap_pitch)}]
set m9_offset [expr {fmod($first_x - $pair_offset - $core_x, $strap_pitch)}]
# Each net's straps are set apart, since pdngen wants a pair's pitch to hold
# the pair twice (PDN-0175)
foreach layer {M8 M9} offset [list $m8_offset $m9_offset] {
    add_pdn_stripe -grid top -layer $layer -width $strap_width -pitch $strap_pitch -offset $offset \
        -nets VDD -extend_to_boundary
    add_pdn_stripe -grid top -layer $layer -width $strap_width -pitch $strap_pitch \
        -offset [expr {$offset + 2 * $pair_offset}] -nets VSS -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 at the deck's cut spacing: with pdngen's
# default arrays, V6 cuts stood 34 nm apart against 45 (V6.S.1-2-3, 90,685
# markers in sign-off of run 26's top). Each stack is two cuts wide. At the
# strap's full width of seven cuts, the pads of a strap pair on M3 to M5 stood
# 1.34 um wide on every rail, which closed a quarter of the spine's vertical
# tracks, and the detailed route left 359 markers with a supply net there
# (run 29). The one V5 cut of each stack bounds its resistance either way.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
# Six by six cuts at each M8 and M9 crossing, about 0.18 ohm, which keeps the
# count of cuts near the first grid's while the crossings grew eightfold
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 6 -max_columns 6

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells sce_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Draw the bumps as supply pins on the M9 strap of their net
set m9 [$tech findLayer M9]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set strap_x [expr {$net eq "VDD" ? $x - $pair_offset : $x + $pair_offset}]
        set landed 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m9 &&
                    abs(([$box xMin] + [$box xMax]) / 2000.0 - $strap_x) < 0.01} {
                    set landed 1
                }
            }
        }
        if {!$landed} {
            error "top_pdn: no $net strap on M9 under the bump at ($x, $y)"
        }
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create [$block findNet $net] $net]
            $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
            $bterm setIoType INOUT
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 \
            [ord::microns_to_dbu [expr {$strap_x - $strap_width / 2}]] [ord::microns_to_dbu [expr {$y - $bump_size / 2}]] \
            [ord::microns_to_dbu [expr {$strap_x + $strap_width / 2}]] [ord::microns_to_dbu [expr {$y + $bump_size / 2}]]
        $bpin setPlacementStatus FIRM
        lappend bumps [list $net $strap_x $y]
    }
}

# List the bumps for the sign-off configuration's power sources
set listing [open $build_dir/bumps.txt w]
foreach bump $bumps {
    puts $listing [format "%s M9 %.3f %.3f" {*}$bump]
}
close $listing
puts "top_pdn: [llength $bumps] bumps, $columns columns by $rows rows"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out and without which a drop analysis stops (PSM-0021)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
