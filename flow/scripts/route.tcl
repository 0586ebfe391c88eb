# Detailed route

source flow/scripts/load.tcl
read_db $build_dir/groute_repair.odb
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set report_dir $build_dir/reports

# Route along the global routes
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# Write the markers after every pass, so that a run that stops can still be
# read by type and place
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type:} [read [open $report_dir/route_drc.rpt]]]]
}
puts "route: $markers detailed route markers"

# Save the routes before filling, so that a failed fill keeps them
write_db $build_dir/route_unfilled.odb

# Fill the rows with the fillers of every threshold voltage. With the LVT
# fillers alone the filler placer stopped with DPL-0050 (no fillers for
# RVTN) after run 21's route. Decaps stay out, because their metal
# can break spacing to wires that are already routed.
set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $build_dir/route.odb

# Extract the routed wires for the repair stage. Extraction rewrites the
# wires without the router's patches, so it runs only after the database
# is written, and the repair reads the SPEF in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
puts "route: wrote route.spef"
