# Final views and reports

source flow/scripts/load.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Write the DEF for the GDS and the netlist for the top and LVS
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: wrote final.def and final.v"

# Time the routed design on extracted parasitics. The kit has one set of
# extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Read the constraints between two reads of the SPEF, as in eco.tcl, so
# that the port budgets refer to the register that sign-off picks
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
read_sdc flow/sdc/$design.func.sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_skew -setup -corner ss -digits 1 > $report_dir/final_skew.txt
puts [format "finish: setup WNS %.1f ps, TNS %.1f ps at ss" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts [format "finish: hold WNS %.1f ps at ss and %.1f ps at ff" [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
report_design_area

# Count the router's remaining markers, from the last route of the rounds
# that final.odb holds. A round that changed no net has no report of its
# own, and a later round's report may be left from a run with more rounds.
set rounds $::env(ECO_ROUNDS)
set drc_report ""
set names route_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
    lappend names eco${round}_drc.rpt
}
foreach name $names {
    if {[file exists $report_dir/$name]} {
        set drc_report $name
    }
}
if {$drc_report eq ""} {
    error "finish: no marker report among $names"
}
set markers [llength [regexp -all -inline {violation type:} [read [open $report_dir/$drc_report]]]]
puts "finish: $markers detailed route markers ($drc_report)"
