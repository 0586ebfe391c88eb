# Top constraints

# Default to function mode when read alone
if {![info exists mode]} {
    set mode func
    set period 1176
}

# Clock, in ps (loads are in fF), the units of the ASAP7 cells
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation, 5% on cells, nets and the slice views alike
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# Drivers and loads
set_max_fanout 24 [current_design]
# The cells' own slew limit (320 ps) at every pin, the slices' pins too,
# which their timing views give no limit. Without it the design repair left
# the 569 um wire from scan_in[26] to u_slice_6 unbuffered on a trial
# placement of the top, with a 2.5 ns slew at the slice's pin.
set_max_transition 320 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream, output, spill and fill budgets apply in function mode. In scan
# shift every port has half the period outside.
if {$mode eq "func"} {
    set stream_budget 590
    set output_budget 530
    set spill_fill_budget 470
    set test_budget [expr {0.2 * $period}]
} else {
    set stream_budget [expr {0.5 * $period}]
    set output_budget $stream_budget
    set spill_fill_budget $stream_budget
    set test_budget $stream_budget
}

# Compressed input
set stream_in [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tid* s_axis_tuser}]
set_input_delay {*}$outside -max $stream_budget $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Decompressed output
set stream_out [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tid* m_axis_tuser*}]
set_input_delay {*}$outside -max $output_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $output_budget $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Spill and fill
set spill_fill_in [get_ports {spill_ready spill_done spill_done_id* fill_req_ready fill_valid fill_data* fill_last}]
set spill_fill_out [get_ports {spill_valid spill_addr* spill_data* spill_id* spill_last fill_req_valid fill_req_addr* fill_req_id* fill_ready}]
set_input_delay {*}$outside -max $spill_fill_budget $spill_fill_in
set_input_delay {*}$outside -min 0 $spill_fill_in
set_output_delay {*}$outside -max $spill_fill_budget $spill_fill_out
set_output_delay {*}$outside -min 0 $spill_fill_out

# Test ports reach the slices without a register, and the slices keep half
# the period for them, so the tester gets a fifth in function mode
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
#
# rst_n is asserted asynchronously. It clears the reset synchronizer and,
# through the synchronizer's output, closes the handshake outputs in the cycle
# in which it falls. Its input delay is zero, and a maximum delay of one
# period bounds its paths, because no clock samples the pin itself.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# The assertion is asynchronous, so no hold relation exists at the pin.
set_false_path -hold -from [get_ports rst_n]
