# Synthesized netlist database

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

# Write it unplaced, with no scan and no floorplan, for the sign-off checks
# that read a database but judge only the logic
write_db $build_dir/synth.odb
puts "netlist_db: wrote $build_dir/synth.odb with [llength [[ord::get_db_block] getInsts]] instances"
