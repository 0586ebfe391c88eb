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
# each bump column runs a pair of M9 straps and under each bump row a pair of
# M8 straps, one of each net, 8 um apart, so each 16 um bump lands on a
# strap of its own net.
set bump_pitch 50.0
set bump_size 16.0
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set strap_width 1.6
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
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {2 * $pair_offset - $strap_width}] \
    -pitch [expr {$bump_pitch / 2}] -offset [expr {$first_y - $pair_offset - $core_y}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {2 * $pair_offset - $strap_width}] \
    -pitch $bump_pitch -offset [expr {$first_x - $pair_offset - $core_x}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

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
