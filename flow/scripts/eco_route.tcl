# Post-route stage, second session: route the nets that the repair changed
# (eco.tcl) on the incremental global routes kept in its database, then
# fill again

source flow/scripts/load.tcl
set round $::env(ECO_ROUND)
read_db $build_dir/eco${round}_repair.odb
set report_dir $build_dir/reports
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set in [open $build_dir/eco${round}_touched.txt]
set touched [string trim [read $in]]
close $in
if {![string is integer -strict $touched]} {
    error "eco_route: eco${round}_touched.txt holds '$touched', not a count of nets"
}
puts "eco_route: round $round, $touched nets to route"
if {$touched > 0} {
    detailed_route -output_drc $report_dir/eco${round}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
# The markers of this route, or of the route before it when no net changed
if {$touched > 0} {
    set drc_report $report_dir/eco${round}_drc.rpt
} elseif {$round == 1} {
    set drc_report $report_dir/route_drc.rpt
} else {
    set drc_report $report_dir/eco[expr {$round - 1}]_drc.rpt
}
if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline {violation type:} [read [open $drc_report]]]]
    puts "eco_route: $markers detailed route markers ([file tail $drc_report])"
} else {
    puts "eco_route: no marker report [file tail $drc_report], so the markers are not counted"
}

set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build_dir/eco$round.odb

# A next round times this database on its own extraction. Every round
# writes it, so that a run with fewer rounds can be taken on by one with
# more without repeating a round. The kit has one set of extraction rules,
# so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco$round.spef
puts "eco_route: wrote eco$round.spef"
