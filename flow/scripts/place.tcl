# Placement

source flow/scripts/load.tcl
read_db $build_dir/pdn.odb
read_sdc flow/sdc/$design.func.sdc
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, whose resistance is far below the platform's
# clock default
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Place globally. Timing-driven placement reruns repair_design on the whole
# netlist at each reweighting, which took over 40 minutes a pass on the
# slice, so timing is repaired after placement instead.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
# Port registers moved into the slice's port strip (PORT_REGISTERS=1, run
# 30): placement read the same, but on the global routes setup read
# -142.1 ps and hold -67.0 ps after repair, against -44.5 ps and +10.0 ps,
# so the flow leaves it off
set port_move [expr {$design eq "sce_slice" && [info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS)}]
if {$port_move} {
    source flow/scripts/port_registers.tcl
}

# Stitch the scan chains by location
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_offset $::env(SCAN_OFFSET)
source flow/scripts/scan_stitch.tcl

# Buffer the ports, repair slew, capacitance and fanout, then legalize.
# Both modes hold scan_en and test_mode by case analysis, so repair skipped
# them and left every scan flop of the slice on one net, with a 65 ns slew,
# and test_mode unbuffered on 29 gates. They are freed for this repair and
# held again afterwards.
estimate_parasitics -placement
if {$design eq "sce_slice"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}
buffer_ports
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 10 -cap_margin 10
if {$design eq "sce_slice"} {
    read_sdc flow/sdc/$design.func.sdc
}
detailed_placement
estimate_parasitics -placement
puts [format "place: before timing repair, setup WNS %.1f ps, TNS %.1f ps at ss" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]

# Repair setup at the slow corner, within a bounded number of iterations
# because a pass over the whole slice takes tens of minutes
if {$::env(REPAIR_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(REPAIR_TNS) -max_iterations $::env(REPAIR_ITERATIONS)
    detailed_placement
}
optimize_mirroring
check_placement -verbose
if {$port_move} {
    set above 0
    dict for {name flop} $port_regs {
        if {[[$flop getBBox] yMax] > $strip_top} {
            incr above
        }
    }
    puts "port_registers: $above of [dict size $port_regs] port registers above the port strip after legalization"
}

# Connect the supplies of the buffers that repair added
global_connect

# Report timing with ideal clocks
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -corner ss > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner ff > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at ss" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts [format "place: hold WNS %.1f ps at ff, ideal clocks" [worst_slack -min -corner ff]]
report_design_area

write_db $build_dir/place.odb
