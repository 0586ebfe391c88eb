# Detailed route

source flow/scripts/load.tcl
read_db $build_dir/groute.odb
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set report_dir $build_dir/reports

# Route along the global routes
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type:} [read [open $report_dir/route_drc.rpt]]]]
}
puts "route: $markers detailed route markers"

# Fill the rows. Decaps stay out, because their metal can break spacing to
# wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
write_db $build_dir/route.odb

# Check antennas once the database is safe. The kit's technology LEF has no
# antenna rules, and on the slice's global routes the check ran ten minutes.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]
puts "route: $antenna_nets nets break an antenna rule"
