# Top macro and pin plan
#
# Two rows of four slices face a horizontal spine that holds the top's cells.
# The south row is mirrored about x, so both rows present their ports to the
# spine. Stream, clock and test ports enter at the spine's west end, spill and
# fill at its east end.

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster sce_slice]
set slice_width [expr {double([$slice_master getWidth]) / 1000}]
set slice_height [expr {double([$slice_master getHeight]) / 1000}]

# Outline from the slice size, the spine and the channels. The spine is
# 252 rows tall: at 168 rows its global routes filled the horizontal
# tracks of M2, M4 and M6 to 85 to 105% in its middle, where the detailed
# route's markers gathered (run 22t).
set channel 10.044
set spine 68.04
set margin_x 14.904
set margin_y 9.99
set edge 1.08
set halo 1.08
set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $margin_x}]
set die_height [expr {2 * $slice_height + $spine + 2 * $margin_y}]
set spine_bottom [expr {$margin_y + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep rows only in the spine, where the top's cells go
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [expr {double([$box yMin]) / 1000}]
    set top [expr {double([$box yMax]) / 1000}]
    if {$bottom < $spine_bottom + $halo || $top > $spine_top - $halo} {
        odb::dbRow_destroy $row
    }
}

# Place slice k in column k / 2; even slices in the north row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sce_slice"} continue
    if {![regexp {u_slice_([0-7])$} [$inst getName] -> index]} {
        error "macro plan: unexpected slice instance [$inst getName]"
    }
    set column [expr {$index / 2}]
    set x [expr {$margin_x + $column * ($slice_width + $channel)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# Place the ports at the spine's ends, on both horizontal layers
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set reach 60.0
set clk_y [expr {0.012 + 0.048 * round(($spine_middle - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list 0.25 $clk_y] -pin_size {0.5 0.024}
set west_ports [get_ports {s_axis_* m_axis_* rst_n scan_* test_mode}]
set east_ports [get_ports {spill_* fill_*}]
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$spine_middle - $reach}]-[expr {$spine_middle + $reach}]
set_io_pin_constraint -pin_names $east_ports -region right:[expr {$spine_middle - $reach}]-[expr {$spine_middle + $reach}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096 -corner_avoidance 1
