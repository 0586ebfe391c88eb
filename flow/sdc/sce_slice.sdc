# Slice constraints

# Default to function mode when read alone
if {![info exists mode]} {
    set mode func
    set period 1176
}

# Clock, in ps (loads are in fF), the units of the ASAP7 cells
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take 10% each way at
# every corner and their setup checks 10% more
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Test controls by mode
#
# Scan shift holds scan_en and test_mode high. In function mode the system
# ties both low, so they are held at 0 there. Neither is a functional path,
# and each fans out to every flop of the level.
if {$mode eq "shift"} {
    # Shift: scan enable and test mode high
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Function: scan enable and test mode low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Split the data ports from the test ports
set data_inputs {}
set test_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[regexp {^(scan_|test_mode)} [get_name $port]]} {
        lappend test_inputs $port
    } else {
        lappend data_inputs $port
    }
}
set data_outputs {}
set test_outputs {}
foreach port [all_outputs] {
    if {[regexp {^scan_} [get_name $port]]} {
        lappend test_outputs $port
    } else {
        lappend data_outputs $port
    }
}

# Drivers and loads at the top's column stage registers
set_max_fanout 24 [current_design]
set_load 3 [all_outputs]

# Leave the driver out when the timing views are written, because
# write_timing_model folds the driving cell into every arc.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets, 70% of the period to the top's column stage registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.7 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
# Every data input is driven by a column stage register at the top, and no
# flop of the kit has a clock-to-output under 22 ps at FF (DFFHQNx1 in SLVT,
# least slew and load), so inputs arrive at least 20 ps after the mean. The
# top's own timing, with the slice's views, and flat timing judge the rest.
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Test ports are wired straight through the top from its pins, with no
# register on the way, so the slice keeps half the period for them
set_input_delay {*}$outside -max [expr {0.5 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
