# Global route

source flow/scripts/load.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc flow/sdc/$design.func.sdc

# Route signals on M2 to M6 in the slice and M2 to M7 at the top. The slice's
# M6 bands are obstructions, so nothing of the slice enters them.
set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Derate the pin layers by a quarter for pin access. M5 and above carry no
# cell pins, and their straps and bands already count as blockages, so a
# tenth is left there. The east-west wires over the banks have only M6.
# The top keeps a tenth on M2 and M3, where its cells' pins are reached,
# and a quarter on M4. Without that derate its global routes filled M4 in
# the middle of the 252-row spine to 83% and left M6 at 35%; with it the
# peaks were 62% on M4 and 58% on M6 (run 22t). M5 to M7 carry no cell
# pins and are left whole.
if {$design eq "sce_top"} {
    set_global_routing_layer_adjustment M2-M3 0.10
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-$top_layer 0.0
} else {
    set_global_routing_layer_adjustment M2-M4 0.25
    set_global_routing_layer_adjustment M5-$top_layer 0.10
}

# Take the tree's non-default rules off its nets. With them, the router
# reran its congestion iterations once for each rule that it dropped, and
# the slice had not finished after 40 minutes.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route, keeping a congested result so that it can be judged. Each extra
# congestion iteration takes over a minute on the slice, so they are bounded.
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $report_dir/groute_congestion.rpt

# Repair on the global routes' parasitics. The tree stage's estimate missed
# the detours and layer changes of long nets, which cost the slice about
# 160 ps of setup from the tree to global route.
estimate_parasitics -global_routing
set_dont_use $dont_use_cells
source flow/scripts/legalize_new.tcl
puts [format "groute: before repair, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
# Each repair runs inside an incremental route, and only its new and resized
# cells are legalized, so that the incremental route redoes only their nets.
# A congested result is kept, so that it can be judged.
set masters [note_masters]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
legalize_new $masters groute
end_incremental_route $report_dir/groute_congestion_design.rpt
estimate_parasitics -global_routing
set masters [note_masters]
global_route -start_incremental
if {$::env(GROUTE_REPAIR_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(GROUTE_REPAIR_ITERATIONS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
puts [format "groute: after repair, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
legalize_new $masters groute
end_incremental_route $report_dir/groute_congestion_timing.rpt
check_placement -verbose
global_connect

# Judge timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $report_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner ff > $report_dir/groute_hold.txt
puts [format "groute: setup WNS %.1f ps, TNS %.1f ps at ss" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts [format "groute: hold WNS %.1f ps at ff" [worst_slack -min -corner ff]]
report_design_area

write_db $build_dir/groute.odb
