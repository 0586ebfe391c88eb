# Repair after global route

source flow/scripts/load.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc flow/sdc/$design.func.sdc
set_dont_use $dont_use_cells
set report_dir $build_dir/reports
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Derate the layers as the global route stage does, so that the incremental
# routes of this stage see the same capacity
if {$design eq "sce_top"} {
    set_global_routing_layer_adjustment M2-M3 0.10
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-$top_layer 0.0
} else {
    set_global_routing_layer_adjustment M2-M4 0.25
    set_global_routing_layer_adjustment M5-$top_layer 0.10
}
estimate_parasitics -global_routing
puts [format "groute_repair: before repair, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# Fix slew and load first. The hold buffers of the global route stage sit
# near the macros' pins, and the incremental routes left some drivers on
# long wires (a NAND2x1 on 47 fF with a 768 ps slew on the slice).
source flow/scripts/legalize_new.tcl
set masters [note_masters]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
legalize_new $masters groute_repair
end_incremental_route $report_dir/groute_repair_congestion_design.rpt

# Recover setup without giving back hold: hold repair here must not cost
# setup, and what it leaves goes to the ECO stage on the routed parasitics
estimate_parasitics -global_routing
set masters [note_masters]
global_route -start_incremental
if {$::env(GROUTE_REPAIR_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(GROUTE_REPAIR_ITERATIONS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize_new $masters groute_repair
end_incremental_route $report_dir/groute_repair_congestion_timing.rpt
check_placement -verbose
global_connect

# Judge timing on the repaired global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $report_dir/groute_repair_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $report_dir/groute_repair_hold.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/groute_repair_electrical.txt
puts [format "groute_repair: setup WNS %.1f ps, TNS %.1f ps at ss" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts [format "groute_repair: hold WNS %.1f ps at ff" [worst_slack -min -corner ff]]
report_design_area

write_db $build_dir/groute_repair.odb
