# Post-route repair

source flow/scripts/load.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file delete -force $report_dir/eco_drc.rpt

# Read parasitics: sign-off's own extraction when a run has left it,
# else OpenROAD's extraction with the platform's rules
if {$::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
    }
    puts "eco: parasitics from $::env(ECO_SPEF_DIR)"
} else {
    exec env EXTRACT_STAGE=route openroad -no_init -threads $::env(THREADS) -exit flow/scripts/extract.tcl > $build_dir/extract_route.log 2>@1
    read_spef $build_dir/route.spef
    puts "eco: parasitics from extract_parasitics"
}
read_sdc flow/sdc/$design.func.sdc
puts [format "eco: before repair, setup WNS %.1f ps, TNS %.1f ps at ss, hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# Repair only when asked. Each detailed route of a changed net costs a
# full pin access pass first, about half an hour at the top.
if {$::env(ECO_REPAIR)} {
    # Note each net's pins and their places, to find the nets that the repair
    # touches
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        return [lsort $pins]
    }
    set before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [net_pins $net]
    }

    # Repair on the incremental global routes
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    if {$::env(ECO_ITERATIONS) > 0} {
        repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(ECO_ITERATIONS)
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
    detailed_placement

    # Take the wires off every net whose pins changed or moved, so that the
    # router does them again. The router keeps the wires of the rest.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets changed"
    global_route -end_incremental

    # Route the changed nets and fill again
    if {$touched > 0} {
        set top_layer [expr {$design eq "sce_slice" ? "M6" : "M7"}]
        set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
        detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    }
} else {
    puts "eco: repair skipped (ECO_REPAIR 0)"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build_dir/final.odb
