name,figure,value
sce_slice,bench_context_swap_cycles,264
sce_slice,bench_copy_bytes_per_cycle,15.858
sce_slice,bench_copy_width,16
sce_slice,bench_cycles,8283
sce_slice,bench_literals_per_cycle,0.9121
sce_slice,bench_output_bytes_per_cycle,19.875
sce_slice,bench_sequences_per_cycle,0.25
sce_slice,bench_workload_end_ns,5467.81
sce_slice,bench_workload_start_ns,4936.26
sce_slice,cell_area_um2,11909.1
sce_slice,core_area_um2,33698.5
sce_slice,die_area_um2,34513
sce_slice,excepted_endpoints,0
sce_slice,exceptions,4
sce_slice,hold_slack_ns,0.000928
sce_slice,period_ns,1.176
sce_slice,power_mw,67.5134
sce_slice,setup_slack_ns,0.008678
sce_slice,synth_cells,81054
sce_slice,timed_endpoints,46380
sce_slice,wire_length_um,764614
sce_top,bench_context_swap_cycles,264
sce_top,bench_copy_bytes_per_cycle,15.858
sce_top,bench_copy_width,16
sce_top,bench_cycles,8331
sce_top,bench_literals_per_cycle,0.912
sce_top,bench_output_bytes_per_cycle,20
sce_top,bench_sequences_per_cycle,0.25
sce_top,bench_workload_end_ns,5524.26
sce_top,bench_workload_start_ns,4992.71
sce_top,cell_area_um2,12528.7
sce_top,copy_rate,0.991125
sce_top,core_area_um2,350520
sce_top,die_area_um2,353096
sce_top,excepted_endpoints,6
sce_top,exceptions,6
sce_top,hold_slack_ns,-0.000194
sce_top,max_delays_ns,11.176
sce_top,period_ns,1.176
sce_top,power_mw,556.294
sce_top,sequence_rate,0.75
sce_top,setup_slack_ns,-0.011384
sce_top,synth_cells,46082
sce_top,wire_length_um,1.4435e+06
