# Floorplan

source flow/scripts/load.tcl

# Read the tech, the cells and the netlist
read_lef $tech_lef
foreach lef $stdcell_lefs {
    read_lef $lef
}
foreach lef [concat $sram_lefs $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
read_sdc flow/sdc/$design.func.sdc

# Swap in scan flops before anything is placed
set scan_exclude $::env(SCAN_EXCLUDE)
source flow/scripts/scan_swap.tcl

# Draw the outline, macros and pins by the plan
source flow/macro_plan/$design.tcl

# Cut rows around macros and add taps, 25 um apart, within the kit's 30 um rule
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# Report the utilization, scan flops included, over the rows
set cell_area 0
set row_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "floorplan: cell area %.1f um2, row area %.1f um2, utilization %.1f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]

write_db $build_dir/floorplan.odb
