# Flat timing of the engine

source flow/scripts/platform.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set failures 0
suppress_msg 1212 1111

# Read one corner's cells and the SRAMs' typical views
foreach lib [stdcell_libs [string toupper $corner]] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}

# Link the slice netlist under every slice instance of the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sce_top
puts "flat_timing: linked sce_top with [llength $slices] copies of sce_slice, [llength [get_cells -hierarchical *]] instances"

# Refuse a slice left as a black box, whose paths would go untimed
foreach slice $slices {
    set inside [llength [get_cells -quiet $slice/*]]
    if {$inside == 0} {
        puts "flat_timing: FAIL $slice holds no cells, so the slice netlist is not linked under it"
        exit 1
    }
}

# Read the top's parasitics, then the slice's under each copy
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
puts "flat_timing: $::env(PARASITICS) parasitics from $::env(TOP_SPEF) and $::env(SLICE_SPEF)"

# Read the top's constraints for the mode. With the tree built, the port
# budgets count from the registers' mean clock arrival, as in sign-off:
# /opt/signoff/sdc.tcl adds a -reference_pin only once ::clock_tree_built
# is set, and without it every port counted from the ideal edge at 0 ps,
# 840 ps ahead of the registers' clocks (-718 ps of hold at fill_data[47]
# and -882 ps of setup at scan_out[27] on run 26). Here the mean is over
# every register of the engine, the slices' too.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
source flow/sdc/sce_top.$mode.sdc

# The top has no SRAMs, so its constraints leave out the derate of their
# typical-only views. Apply the slice's 10% here, as the slice does.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode mode at $corner, $::env(CLOCKS) clocks"

# Report setup and hold over the whole engine
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
puts [format "flat_timing: %s %s setup WNS %.1f ps, TNS %.1f ns" $mode $corner $setup_wns [expr {$setup_tns / 1000.0}]]
set hold_path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts [format "flat_timing: %s %s hold WNS %.1f ps at %s" $mode $corner $hold_wns [get_full_name [get_property $hold_path endpoint]]]
set report_dir $::env(CHECK_OUT)
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_${mode}_$corner.txt

# Find the worst hold path across each slice's boundary, each way, into a
# report of this session alone
file delete $report_dir/boundary_${mode}_$corner.txt
set worst_boundary 1e9
set worst_place ""
foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
        if {[get_full_name $pin] eq "$slice/clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    foreach direction {into out_of} pins [list $inputs $outputs] {
        set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "flat_timing: FAIL no timed hold path $direction $slice"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "flat_timing: %s %s boundary hold %s %s %.1f ps, %s to %s" $mode $corner $direction $slice $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < $worst_boundary} {
            set worst_boundary $slack
            set worst_place "$direction $slice"
        }
        if {$slice eq "u_slice_0" || $slack < 0} {
            report_checks -path_delay min -through $pins -digits 1 >> $report_dir/boundary_${mode}_$corner.txt
        }
    }
}

# Judge: setup at the slow corner, hold at both, boundary hold at both
set verdict PASS
if {$corner eq "ss" && $setup_wns < 0} {
    set verdict FAIL
}
if {$hold_wns < 0 || $worst_boundary < 0 || $failures > 0} {
    set verdict FAIL
}
set figures [format "setup WNS %.1f ps, hold WNS %.1f ps, boundary hold %.1f ps %s" $setup_wns $hold_wns $worst_boundary $worst_place]
puts "flat_timing: $verdict $mode $corner, $figures ($::env(PARASITICS) parasitics, $::env(CLOCKS) clocks)"
if {$verdict ne "PASS"} {
    exit 1
}
