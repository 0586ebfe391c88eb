Runs
====

Each row is a run of the real RTL that decided something. Its record, in
this folder, has the tool's lines, the diagnosis and the fix that followed.
Setup figures are at the slow corner (SS, 0.63 V, 100 C), with 5% derates
and 35 ps of uncertainty, and hold at the fast corner. Clocks are ideal up
to placement and propagated from the clock tree on. Overflow is the
placement density overflow at the end of global placement, or the total
overflow of global routing for a row at that stage. Runs 22 and 22t are
the first to pass detailed routing. Run 23 rebuilt both levels from an
empty build folder; its routes had not ended when it was recorded. Run 24
built them again: the top to its post-route stage on the slice's tree
views, the slice to its global routes, where its clock tree's routes
cost hold and the repair did not converge. Run 25 took the slice on from
its tree to its routed database and GDS, with its repairs legalized in
place, and ran a trial of the top on new RTL to its repaired global
routes; its detailed route row gives the timing that the post-route stage
read on the route's extraction. Run 26 routed the top on the RTL after
b14faa6 and run 25's slice views. Run 28 rebuilt the top on run 27's slice
with a new grid and abstract. Run 29 is ``make -j 2 signoff`` from a
clean checkout on a replaced machine, with a second post-route round at
the slice. Run 30 takes the slice again from its placement, with its
port registers kept in the port strip. Run 31 repeats run 29's first
post-route round on the slice in a scratch folder, with the repair's new
nets estimated. Run 32 is ``make -j 2 signoff`` on the RTL of 9e43a0a,
stopped at the slice's global routes, with trials of the slice's input
branch and of the top's rail stacks. Run 33 routed the slice on 8dbefba and was stopped in its second
post-route round. Run 34 is ``make -j 2 signoff`` on the RTL of 027c3b3. Run 35 is
``make -j 2 signoff`` on the RTL of e09acc2, and 35t a trial of its slice
from the tree stage with delay cells in hold repair. Run 36 is ``make -j 2
signoff`` on a replaced machine, with the slice's port registers timed on
the global routes in its tree stage, and 36t a trial of the top on run
36's slice tree views. Run 37 is ``make -j 2 signoff`` on the RTL of
7b23399, whose port registers keep the lateness that their launched paths
need, and 37t a trial of the top on run 37's slice tree views. Run 27 is ``make signoff`` from a clean
checkout in a build folder of its own, with three changes to the slice's
tree stage; its detailed route rows too give the timing that the
post-route stage read on the route's extraction. The DRC column gives the router's marker count after
a pass where a run records it (runs 21 and 21t; run 20d's record has them
pass by pass). Area is the standard-cell
area after synthesis,
and after placement the design area from ``report_design_area`` (macros
included). The RTL changed between runs, so each row gives its own cell
count. Every run after the first read the RTL with
``--allow-use-before-declare`` (see the first record).

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 10 9 10 8 8 6 12 13

   * - Run
     - Level
     - Cells
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - slice
     - 138,469
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,754
     - ``01_first_synthesis``
   * - 1
     - top
     - 72,921
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,202
     - ``01_first_synthesis``
   * - 2a
     - slice
     - 130,650
     - placement, no repair
     - -1,684.6
     - -13,994
     - -7.6
     - 
     - 
     - 
     - ``02_slice_placement``
   * - 2b
     - slice
     - 86,022
     - placement
     - -809.2
     - -1,366
     - -0.2
     - 
     - 
     - 20,442
     - ``02_slice_placement``
   * - 3
     - slice
     - 93,472
     - placement, abstract
     - -893.2
     - -1,458
     - -10.8
     - 0.0996
     - 
     - 21,190
     - ``03_slice_placement_case_analysis``
   * - 4
     - top
     - 64,821
     - placement
     - -569.1
     - -589
     - 1.3
     - 0.0999
     - 
     - 306,153
     - ``04_top_placement``
   * - 5
     - slice
     - 89,256
     - placement, abstract
     - -848.0
     - -1,359
     - -11.0
     - 0.0999
     - 
     - 20,613
     - ``05_full_pass_undriven_constants``
   * - 5
     - top
     - 64,832
     - placement, check failed
     - -595.8
     - -423
     - 1.3
     - 0.0998
     - 
     - 296,581
     - ``05_full_pass_undriven_constants``
   * - 6
     - slice
     - 89,607
     - placement, abstract
     - -919.5
     - -1,731
     - -12.2
     - 0.0999
     - 
     - 20,576
     - ``06_full_pass``
   * - 6
     - top
     - 63,603
     - placement
     - -584.3
     - -767
     - 1.5
     - 0.0993
     - 
     - 296,525
     - ``06_full_pass``
   * - 7
     - top
     - 45,549
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,689
     - ``07_top_synthesis_rework``
   * - 8
     - top
     - 45,549
     - placement
     - -28.4
     - -0.13
     - -0.2
     - 0.0996
     - 
     - 295,542
     - ``08_top_placement_pipelined``
   * - 7a
     - slice
     - 87,357
     - placement
     - -582.1
     - -599
     - -11.0
     - 0.0998
     - 
     - 20,341
     - ``07b_stream_decoders``
   * - 7b
     - slice
     - 86,813
     - placement
     - -517.7
     - -656
     - -0.7
     - 0.0995
     - 
     - 20,290
     - ``07b_stream_decoders``
   * - 7c
     - slice
     - 86,533
     - placement
     - -495.8
     - -505
     - -1.2
     - 0.0986
     - 
     - 20,237
     - ``07b_stream_decoders``
   * - 7e
     - slice
     - 86,441
     - placement
     - -682.3
     - -777
     - -0.9
     - 0.0993
     - 
     - 20,287
     - ``07c_data_side``
   * - 7f
     - slice
     - 86,104
     - placement
     - -668.6
     - -893
     - -1.0
     - 0.0988
     - 
     - 20,261
     - ``07c_data_side``
   * - 12a
     - slice
     - 77,460
     - placement
     - -395.2
     - -160
     - -2.0
     - 0.0999
     - 
     - 19,419
     - ``12_slice_timing``
   * - 12b
     - slice
     - 73,137
     - placement
     - -425.6
     - -485
     - -9.8
     - 0.0997
     - 
     - 19,454
     - ``12_slice_timing``
   * - 12c
     - slice
     - 76,120
     - placement
     - -212.4
     - -98
     - -7.8
     - 0.1000
     - 
     - 19,470
     - ``12_slice_timing``
   * - 12d
     - slice
     - 76,325
     - placement
     - -159.4
     - -95
     - -9.6
     - 0.0993
     - 
     - 19,489
     - ``12_slice_timing``
   * - 7d
     - slice
     - 89,569
     - clock tree
     - -881.4
     - -1,551
     - 2.2
     - 
     - 
     - 21,727
     - ``07d_slice_route``
   * - 7d
     - slice
     - 89,569
     - global route
     - -1,060.2
     - -2,245
     - -115.1
     - 56,717
     - 
     - 
     - ``07d_slice_route``
   * - 8d
     - top
     - 62,804
     - clock tree, before repair (hold repair failed)
     - -734.8
     - -793
     - -240.0
     - 
     - 
     - 296,454
     - ``08d_top_clock_tree``
   * - 9d
     - slice
     - 89,569
     - placement
     - -884.1
     - -1,387
     - -13.0
     - 
     - 
     - 20,547
     - ``09d_slice_bank_rows``
   * - 9d
     - slice
     - 89,569
     - clock tree
     - -925.1
     - -1,643
     - 0.3
     - 
     - 
     - 21,515
     - ``09d_slice_bank_rows``
   * - 9d
     - slice
     - 89,569
     - global route
     - -992.3
     - -2,406
     - -79.3
     - 17,057
     - 
     - 
     - ``09d_slice_bank_rows``
   * - 10d
     - slice
     - 89,569
     - global route
     - -1,149.6
     - -2,386
     - -47.8
     - 6,472
     - 
     - 
     - ``10d_slice_layer_adjustment``
   * - 11d
     - slice
     - 89,569
     - clock tree
     - -948.3
     - -1,500
     - -1.7
     - 
     - 
     - 21,511
     - ``11d_slice_port_spacing``
   * - 11d
     - slice
     - 89,569
     - global route
     - -1,174.1
     - -2,774
     - -51.6
     - 4,380
     - 
     - 
     - ``11d_slice_port_spacing``
   * - 9t
     - top
     - 62,804
     - clock tree trunk, before repair (hold repair stopped)
     - -653.0
     - -818
     - -119.7
     - 
     - 
     - 
     - ``09t_top_trunk``
   * - 10t
     - top
     - 62,804
     - clock tree trunk with branches, before repair (hold repair stopped)
     - -686.7
     - -795
     - -103.3
     - 
     - 
     - 
     - ``10t_top_trunk_branches``
   * - 11t
     - top
     - 45,823
     - clock tree with hold repair
     - -234.6
     - -8.6
     - 7.4
     - 
     - 
     - 276,438
     - ``11t_top_hold_repair``
   * - 12t
     - top
     - 45,823
     - global route, the slice's derates
     - -723.9
     - -93.3
     - -265.6
     - 150,238
     - 
     - 
     - ``12t_top_global_route``
   * - 12t
     - top
     - 45,823
     - global route, lower derates
     - -910.4
     - -167.0
     - -398.0
     - 50,571
     - 
     - 
     - ``12t_top_global_route``
   * - 13t
     - top
     - 45,823
     - detailed route, stopped in its first pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``13t_top_detailed_route``
   * - 14t
     - top
     - 45,823
     - clock tree with hold repair, spine 45.36 um
     - -346.7
     - -8.5
     - 6.6
     - 
     - 
     - 276,578
     - ``14t_top_taller_spine``
   * - 14t
     - top
     - 45,823
     - global route, spine 45.36 um
     - -367.6
     - -17.3
     - -39.0
     - 115
     - 
     - 
     - ``14t_top_taller_spine``
   * - 14t
     - top
     - 45,823
     - global route, 30 iterations, spine 45.36 um
     - -459.3
     - -43.7
     - -152.8
     - 16
     - 
     - 
     - ``14t_top_taller_spine``
   * - 13
     - slice
     - 76,532
     - placement
     - -148.1
     - -65.2
     - -9.2
     - 0.0989
     - 
     - 19,506
     - ``13_merged_slice_placement``
   * - 14a
     - slice
     - 75,908
     - placement
     - -179.8
     - -60.2
     - -8.3
     - 0.0991
     - 
     - 19,458
     - ``14_slice_timing_rtl``
   * - 14b
     - slice
     - 75,608
     - placement
     - -230.5
     - -149.4
     - -9.1
     - 0.0991
     - 
     - 19,429
     - ``14_slice_timing_rtl``
   * - 14c
     - slice
     - 76,239
     - placement
     - -153.2
     - -16.5
     - -8.8
     - 0.0999
     - 
     - 19,503
     - ``14_slice_timing_rtl``
   * - 14d
     - slice
     - 76,525
     - placement
     - -111.3
     - -16.9
     - -6.9
     - 0.0996
     - 
     - 19,543
     - ``14_slice_timing_rtl``
   * - 14e
     - slice
     - 76,510
     - placement
     - -26.1
     - -0.46
     - -9.6
     - 0.0989
     - 
     - 19,533
     - ``14_slice_timing_rtl``
   * - 13d
     - slice
     - 76,532
     - global route, macro plan of run 11d
     - -945.5
     - -357.7
     - -94.1
     - 10,536
     - 
     - 
     - ``13d_slice_bank_pairs``
   * - 13d
     - slice
     - 76,532
     - clock tree
     - -233.8
     - -155.2
     - -2.8
     - 
     - 
     - 20,496
     - ``13d_slice_bank_pairs``
   * - 13d
     - slice
     - 76,532
     - global route
     - -511.9
     - -294.5
     - -69.0
     - 4,111
     - 
     - 
     - ``13d_slice_bank_pairs``
   * - 15d
     - slice
     - 76,532
     - clock tree
     - -306.0
     - -147.7
     - -3.7
     - 
     - 
     - 20,660
     - ``15d_slice_ports_by_lane``
   * - 15d
     - slice
     - 76,532
     - global route, 10 iterations
     - -451.0
     - -271.7
     - -56.9
     - 61
     - 
     - 
     - ``15d_slice_ports_by_lane``
   * - 15d
     - slice
     - 76,532
     - global route, 30 iterations
     - -473.2
     - -295.8
     - -78.9
     - 0
     - 
     - 
     - ``15d_slice_ports_by_lane``
   * - 14f
     - slice
     - 76,430
     - placement
     - -25.7
     - -0.15
     - -8.6
     - 0.0987
     - 
     - 19,530
     - ``14_slice_timing_rtl``
   * - 14g
     - slice
     - 76,578
     - placement
     - -28.5
     - -0.65
     - -8.9
     - 0.0991
     - 
     - 19,549
     - ``14_slice_timing_rtl``
   * - 14
     - top, slice
     - 
     - mutants and bench, no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - ``14_mutants``
   * - 16d
     - slice
     - 76,532
     - placement
     - -168.2
     - -50.4
     - -6.4
     - 0.0988
     - 
     - 19,504
     - ``16d_slice_detailed_route``
   * - 16d
     - slice
     - 76,532
     - clock tree
     - -306.1
     - -146.4
     - -3.7
     - 
     - 
     - 20,806
     - ``16d_slice_detailed_route``
   * - 16d
     - slice
     - 76,532
     - global route
     - -452.2
     - -285.9
     - -100.6
     - 0
     - 
     - 
     - ``16d_slice_detailed_route``
   * - 16d
     - slice
     - 76,532
     - detailed route, stopped at 20% of the first pass for memory
     - 
     - 
     - 
     - 
     - 
     - 
     - ``16d_slice_detailed_route``
   * - 17a
     - slice
     - 76,510
     - clock tree, paired banks
     - -180.9
     - -24.6
     - -7.8
     - 
     - 
     - 
     - ``17_slice_merged_plan``
   * - 17a
     - slice
     - 76,510
     - global route, paired banks
     - -319.5
     - -119.0
     - -39.3
     - 0
     - 
     - 
     - ``17_slice_merged_plan``
   * - 17b
     - slice
     - 76,578
     - placement, paired banks
     - -79.2
     - -10.1
     - -5.9
     - 
     - 
     - 19,402
     - ``17_slice_merged_plan``
   * - 18a
     - slice
     - 76,578
     - placement, paired banks
     - -79.1
     - -10.1
     - -5.9
     - 0.0990
     - 
     - 19,555
     - ``18_slice_fill_write``
   * - 18b
     - slice
     - 77,504
     - placement, paired banks
     - -59.3
     - -2.33
     - -5.3
     - 0.0997
     - 
     - 19,699
     - ``18_slice_fill_write``
   * - 18s
     - slice
     - 76,756
     - synthesis, logic checks
     - 
     - 
     - 
     - 
     - 
     - 18,023
     - ``18s_netlist_checks``
   * - 18s
     - top
     - 45,823
     - synthesis, logic checks
     - 
     - 
     - 
     - 
     - 
     - 7,712
     - ``18s_netlist_checks``
   * - 19
     - slice
     - 
     - bench trace, no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - ``19_slice_rates``
   * - 20
     - slice
     - 77,558
     - placement, paired banks
     - -43.8
     - -1.83
     - -6.1
     - 0.0987
     - 
     - 19,720
     - ``20_slice_frozen_rtl``
   * - 20
     - slice
     - 77,558
     - tree
     - -82.9
     - -4.84
     - -8.1
     - 
     - 
     - 20,939
     - ``20_slice_frozen_rtl``
   * - 20
     - slice
     - 77,558
     - global route, repaired
     - -14.0
     - -0.12
     - -20.7
     - 0
     - 
     - 21,208
     - ``20_slice_frozen_rtl``
   * - 20d
     - slice
     - 76,578
     - tree
     - -57.8
     - -0.30
     - -5.0
     - 
     - 
     - 20,735
     - ``20d_slice_global_route_repair``
   * - 20d
     - slice
     - 76,578
     - global route
     - -254.4
     - -4.72
     - +6.0
     - 0
     - 
     - 20,939
     - ``20d_slice_global_route_repair``
   * - 20d
     - slice
     - 76,578
     - global route, repaired
     - +0.2
     - 0
     - +9.8
     - 0
     - 
     - 20,963
     - ``20d_slice_global_route_repair``
   * - 18t
     - top
     - 45,823
     - placement, density 0.45
     - 5.0
     - 0.0
     - 
     - 
     - 
     - 276,062
     - ``18t_top_spread_spine``
   * - 18t
     - top
     - 45,823
     - clock tree with setup and hold repair, small gates on their own branch
     - -10.2
     - -0.02
     - 8.4
     - 
     - 
     - 277,295
     - ``18t_top_spread_spine``
   * - 18t
     - top
     - 45,823
     - global route, before repair (stage stopped)
     - -65.7
     - -0.33
     - -7.7
     - 47
     - 
     - 
     - ``18t_top_spread_spine``
   * - 19t
     - top
     - 45,823
     - global route, no M4 derate, after repair
     - 2.3
     - 0.0
     - 9.8
     - 0
     - 
     - 277,341
     - ``19t_top_global_route_clean``
   * - 19t
     - top
     - 45,823
     - repair after global route
     - 2.3
     - 0.0
     - 10.0
     - 0
     - 
     - 277,342
     - ``19t_top_global_route_clean``
   * - 20t
     - top
     - 45,823
     - detailed route, stopped at 60% of the first pass
     - 
     - 
     - 
     - 
     - 
     - 
     - ``20t_top_detailed_route``
   * - 21
     - slice
     - 77,558
     - placement, ports spread on M3 and M5
     - -24.3
     - -0.59
     - -16.4
     - 0.0995
     - 
     - 19,727
     - ``21_slice_pin_spread``
   * - 21
     - slice
     - 77,558
     - tree
     - -41.0
     - -0.38
     - +1.2
     - 
     - 
     - 20,931
     - ``21_slice_pin_spread``
   * - 21
     - slice
     - 77,558
     - global route, repaired
     - -6.8
     - -0.03
     - +2.8
     - 0
     - 
     - 21,273
     - ``21_slice_pin_spread``
   * - 21
     - slice
     - 77,558
     - detailed route, ten passes, lost in the fill step
     - 
     - 
     - 
     - 
     - 210
     - 
     - ``21_slice_pin_spread``
   * - 21t
     - top
     - 45,823
     - placement on run 21's abstract
     - 14.4
     - 0.0
     - -65.5
     - 0.0996
     - 
     - 279,291
     - ``21t_top_on_spread_pins``
   * - 21t
     - top
     - 45,823
     - clock tree with setup and hold repair
     - -30.6
     - -0.05
     - 9.3
     - 
     - 
     - 280,523
     - ``21t_top_on_spread_pins``
   * - 21t
     - top
     - 45,823
     - repair after global route
     - 3.1
     - 0.0
     - 10.0
     - 0
     - 
     - 280,577
     - ``21t_top_on_spread_pins``
   * - 21t
     - top
     - 45,823
     - detailed route, stopped in pass 2
     - 
     - 
     - 
     - 
     - 58,113 after pass 1
     - 
     - ``21t_top_on_spread_pins``
   * - 21s
     - slice
     - 79,328
     - synthesis with plain flops, -nofsm, -nordff; rtl check
     - 
     - 
     - 
     - 
     - 
     - 18,137
     - ``21s_rtl_check_synthesis``
   * - 22
     - slice
     - 77,558
     - detailed route, ten passes, filled
     - 
     - 
     - 
     - 
     - 210
     - 
     - ``22_slice_routed``
   * - 22
     - slice
     - 77,558
     - post-route stage, extracted (finish)
     - -103.5
     - -0.23
     - -10.7
     - 
     - 188
     - 21,286
     - ``22_slice_routed``
   * - 22
     - slice
     - 77,558
     - sign-off run (SIGNOFF FAIL)
     - -128.0
     - 
     - -10.7
     - 
     - 188
     - 
     - ``22_slice_routed``
   * - 22t
     - top
     - 45,823
     - placement, 252-row spine
     - 3.3
     - 0.0
     - -65.8
     - 
     - 
     - 279,254
     - ``22t_top_spine_tracks``
   * - 22t
     - top
     - 45,823
     - clock tree with setup and hold repair
     - -39.5
     - -0.05
     - 9.2
     - 
     - 
     - 280,520
     - ``22t_top_spine_tracks``
   * - 22t
     - top
     - 45,823
     - repair after global route, M4 derated
     - -22.9
     - -0.02
     - 10.0
     - 0
     - 
     - 280,564
     - ``22t_top_spine_tracks``
   * - 22t
     - top
     - 45,823
     - detailed route, eight passes, filled
     - 
     - 
     - 
     - 
     - 53
     - 
     - ``22t_top_spine_tracks``
   * - 23
     - slice
     - 77,558
     - placement, scan outputs freed
     - -24.3
     - -0.59
     - -16.4
     - 
     - 
     - 19,726
     - ``23_rebuild_scan_outputs_gatesim``
   * - 23
     - slice
     - 77,558
     - clock tree
     - -43.1
     - -0.40
     - 1.2
     - 
     - 
     - 20,930
     - ``23_rebuild_scan_outputs_gatesim``
   * - 23
     - top
     - 45,823
     - global route repair, slice tree views
     - -20.6
     - -0.02
     - 10.0
     - 0
     - 
     - 280,560
     - ``23_rebuild_scan_outputs_gatesim``
   * - 24
     - slice
     - 77,558
     - global route, before repair
     - -335.7
     - -17.35
     - -163.5
     - 0
     - 
     - 
     - ``24_gate_runs_slice_clock_routes_top_eco``
   * - 24
     - slice
     - 77,558
     - global route, all nets routed again after repair (stopped)
     - -897.8
     - -185.17
     - -62.1
     - 252
     - 
     - 21,570
     - ``24_gate_runs_slice_clock_routes_top_eco``
   * - 24
     - top
     - 45,823
     - detailed route, slice tree views
     - 
     - 
     - 
     - 
     - 113
     - 
     - ``24_gate_runs_slice_clock_routes_top_eco``
   * - 24
     - top
     - 45,823
     - post-route stage round 1, slice tree views
     - -27.8
     - -0.08
     - -35.5
     - 
     - 8
     - 280,576
     - ``24_gate_runs_slice_clock_routes_top_eco``
   * - 24
     - top
     - 45,823
     - post-route stage round 2, slice tree views
     - -58.9
     - -0.06
     - 0.1
     - 
     - 8
     - 280,579
     - ``24_gate_runs_slice_clock_routes_top_eco``
   * - 24
     - slice
     - 77,558
     - global route before repair, leaf clusters of 20 um
     - -282.8
     - -14.09
     - -73.1
     - 0
     - 
     - 
     - ``24_gate_runs_slice_clock_routes_top_eco``
   * - 25
     - slice
     - 77,558
     - global route after repair, new cells legalized in place
     - -387.6
     - -5.74
     - -7.3
     - 0
     - 
     - 
     - ``25_slice_routed_in_place_repairs_top_trial``
   * - 25
     - slice
     - 77,558
     - repaired global routes
     - -136.3
     - -0.43
     - -10.1
     - 0
     - 
     - 
     - ``25_slice_routed_in_place_repairs_top_trial``
   * - 25
     - slice
     - 77,558
     - detailed route, ten passes
     - -49.6
     - -0.89
     - -15.4
     - 
     - 1,058
     - 
     - ``25_slice_routed_in_place_repairs_top_trial``
   * - 25
     - slice
     - 77,558
     - post-route round 1, final, GDS
     - -66.1
     - -0.48
     - -22.7
     - 
     - 617
     - 21,346
     - ``25_slice_routed_in_place_repairs_top_trial``
   * - 25
     - slice
     - 77,558
     - post-route round 2 (not kept)
     - 
     - 
     - 
     - 
     - 3,482
     - 
     - ``25_slice_routed_in_place_repairs_top_trial``
   * - 25t
     - top
     - 46,090
     - repaired global routes, trial on new RTL and slice tree views
     - -10.4
     - -0.01
     - 10.0
     - 0
     - 
     - 280,886
     - ``25_slice_routed_in_place_repairs_top_trial``
   * - 26
     - top
     - 46,090
     - detailed route, nine passes, on the routed slice's views
     - -126.4
     - -0.34
     - 3.6
     - 
     - 305
     - 
     - ``26_top_routed_new_rtl``
   * - 26
     - top
     - 46,090
     - post-route round 1 (full route on guides), final, GDS
     - -82.8
     - -0.12
     - -37.0
     - 
     - 153
     - 
     - ``26_top_routed_new_rtl``
   * - 27
     - slice
     - 77,558
     - clock tree, SRAM leaf buffers and chains by leaf
     - -32.0
     - -0.92
     - 0.8
     - 
     - 
     - 
     - ``27_clean_build_tree_fixes``
   * - 27
     - slice
     - 77,558
     - repaired global routes
     - -11.0
     - -0.04
     - 10.0
     - 0
     - 
     - 
     - ``27_clean_build_tree_fixes``
   * - 27
     - slice
     - 77,558
     - detailed route, ten passes
     - -17.8
     - -0.13
     - -7.4
     - 
     - 6
     - 
     - ``27_clean_build_tree_fixes``
   * - 27
     - slice
     - 77,558
     - post-route round 1, final, GDS, views
     - -136.3
     - -0.57
     - -4.7
     - 
     - 0
     - 
     - ``27_clean_build_tree_fixes``
   * - 27
     - top
     - 46,090
     - repaired global routes on run 27's slice views
     - 2.8
     - 0.00
     - 10.0
     - 0
     - 
     - 
     - ``27_clean_build_tree_fixes``
   * - 27
     - top
     - 46,090
     - detailed route (nine passes), on its extraction
     - -31.6
     - -0.10
     - -1.1
     - 
     - 383
     - 
     - ``27_clean_build_tree_fixes``
   * - 27
     - top
     - 46,090
     - post-route rounds 1 and 2, final, GDS
     - -12.9
     - -0.01
     - 0.8
     - 
     - 109
     - 
     - ``27_clean_build_tree_fixes``
   * - 28
     - top
     - 46,090
     - placed, new grid and abstract, on run 27's slice
     - 1.5
     - 0.00
     - 1.0
     - 
     - 
     - 
     - ``28_top_grid_and_abstract``
   * - 28
     - top
     - 46,090
     - repaired global routes
     - 3.6
     - 0.00
     - 10.0
     - 0
     - 
     - 
     - ``28_top_grid_and_abstract``
   * - 28
     - top
     - 46,090
     - detailed route (eight passes), on its extraction
     - -39.9
     - -0.15
     - -9.4
     - 
     - 383
     - 
     - ``28_top_grid_and_abstract``
   * - 29
     - slice
     - 77,558
     - repaired global routes
     - -11.0
     - -0.04
     - 10.0
     - 0
     - 
     - 
     - ``29_clean_signoff``
   * - 29
     - slice
     - 77,558
     - detailed route (ten passes), on its extraction
     - -17.8
     - -0.13
     - -7.4
     - 
     - 6
     - 
     - ``29_clean_signoff``
   * - 29
     - slice
     - 77,558
     - post-route rounds 1 and 2, final, GDS
     - -65.1
     - -0.13
     - 0.1
     - 
     - 0
     - 
     - ``29_clean_signoff``
   * - 29
     - slice
     - 77,558
     - whole sign-off on the final database
     - -62.9
     - -0.13
     - -2.1
     - 
     - 0
     - 
     - ``29_clean_signoff``
   * - 29
     - top
     - 46,090
     - repaired global routes on run 29's slice views
     - -1.9
     - -0.00
     - 10.0
     - 0
     - 
     - 
     - ``29_clean_signoff``
   * - 29
     - top
     - 46,090
     - detailed route (nine passes)
     - 
     - 
     - 
     - 
     - 533
     - 
     - ``29_clean_signoff``
   * - 29
     - top
     - 46,090
     - post-route round 1 (four attempts), on its extraction
     - -40.3
     - -0.15
     - -11.3
     - 
     - 393
     - 
     - ``29_clean_signoff``
   * - 29
     - top
     - 46,090
     - post-route round 2, final, GDS
     - -11.4
     - -0.01
     - -0.2
     - 
     - 255
     - 
     - ``29_clean_signoff``
   * - 29
     - top
     - 46,090
     - whole sign-off on the final database
     - -11.4
     - -0.06
     - -0.2
     - 
     - 246
     - 
     - ``29_clean_signoff``
   * - 30
     - slice
     - 77,558
     - placed, port registers moved into the strip
     - -25.4
     - -0.62
     - -4.7
     - 
     - 
     - 
     - ``30_slice_port_registers``
   * - 30
     - slice
     - 77,558
     - clock tree, after the leaf buffers of branch sinks
     - -36.3
     - -0.90
     - -3.7
     - 
     - 
     - 
     - ``30_slice_port_registers``
   * - 30
     - slice
     - 77,558
     - global routes, after repair (the stage's own reading)
     - -142.1
     - -10.94
     - -67.0
     - 
     - 
     - 
     - ``30_slice_port_registers``
   * - 30
     - slice
     - 77,558
     - repaired global routes, where the run was stopped
     - -501.8
     - -32.33
     - 10.0
     - 
     - 
     - 
     - ``30_slice_port_registers``
   * - 31
     - slice
     - 77,558
     - trial: run 29's first post-route round with the new nets estimated, routed, on its extraction
     - -331.0
     - -1.30
     - 0.0
     - 
     - 19
     - 
     - ``31_slice_round_trial``
   * - 31
     - slice
     - 77,558
     - trial 4: the first round with ``-infinite_cap`` on its incremental global route, routed, on its extraction
     - -1.0
     - -0.00
     - -5.6
     - 
     - 19
     - 
     - ``31_slice_round_trial``
   * - 31
     - slice
     - 77,558
     - trial 4's second round, final; sign-off's slack, electrical, clocks and routing on it
     - 3.4
     - 0.00
     - -3.6
     - 
     - 15
     - 
     - ``31_slice_round_trial``
   * - 32
     - slice
     - 79,729
     - placed, on the RTL of 9e43a0a
     - 0.3
     - 0.00
     - -3.5
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - clock tree, after the leaf buffers of branch sinks
     - -2.1
     - -0.00
     - -8.5
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - global routes, end of the stage (minimum input delay 0)
     - -352.3
     - -27.52
     - 10.0
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - repaired global routes, where the run was stopped
     - -326.0
     - -11.65
     - 10.0
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - trial: input branch only within 25 um of the pins, global routes, end of the stage
     - -295.1
     - -6.93
     - -12.0
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - minimum input delay 20 ps, global routes before repair; the hold repair stopped on GRT-0232
     - -148.9
     - -12.24
     - -88.7
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - trial: input registers on the main tree, global routes, end of the stage
     - -97.9
     - -1.15
     - -5.2
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - slice
     - 79,729
     - the same trial's repaired global routes (taken into the flow at 8dbefba)
     - -69.2
     - -0.18
     - 10.0
     - 
     - 
     - 
     - ``32_repaired_rtl``
   * - 32
     - top
     - 46,090
     - trial on the RTL of 1bb994e and the slice's tree views: rail stacks two cuts wide, repaired global routes, then routed
     - 1.3
     - 0.00
     - 10.0
     - 0
     - 1
     - 
     - ``32_repaired_rtl``

   * - 33
     - slice
     - 79,729
     - detailed route on the RTL of 9e43a0a, after ten passes, on its extraction
     - -48.1
     - -0.18
     - -11.4
     - 
     - 156
     - 
     - ``33_slice_route_main_tree_inputs``
   * - 33
     - slice
     - 79,729
     - first post-route round, on its extraction (stopped in the second round)
     - -25.9
     - -0.03
     - -13.8
     - 
     - 81
     - 
     - ``33_slice_route_main_tree_inputs``
   * - 34
     - slice
     - 81,319
     - placed, on the RTL of 027c3b3
     - -54.7
     - -1.36
     - -2.4
     - 
     - 
     - 
     - ``34_lz4_token_reads``
   * - 34
     - slice
     - 81,319
     - clock tree
     - -2.1
     - -0.00
     - 3.1
     - 
     - 
     - 
     - ``34_lz4_token_reads``
   * - 34
     - slice
     - 81,319
     - global routes, end of the stage
     - -247.1
     - -0.86
     - 6.7
     - 
     - 
     - 
     - ``34_lz4_token_reads``
   * - 34
     - slice
     - 81,319
     - repaired global routes
     - 2.5
     - 0.00
     - -2.2
     - 
     - 
     - 
     - ``34_lz4_token_reads``
   * - 34
     - slice
     - 81,319
     - detailed route, on its extraction
     - -51.2
     - -0.23
     - -3.8
     - 
     - 0
     - 
     - ``34_lz4_token_reads``
   * - 34
     - slice
     - 81,319
     - two post-route rounds, final database (whole sign-off: setup met, hold -3.6 ps at SS)
     - 0.9
     - 0.00
     - 0.1
     - 
     - 0
     - 
     - ``34_lz4_token_reads``
   * - 34
     - top
     - 49,198
     - repaired global routes, on run 34's slice views
     - -106.2
     - -0.17
     - 10.0
     - 
     - 
     - 
     - ``34_lz4_token_reads``
   * - 35
     - slice
     - 81,244
     - placed, on the RTL of e09acc2
     - -87.0
     - -6.26
     - -2.3
     - 
     - 
     - 
     - ``35_fse_spread_hold_reference``
   * - 35
     - slice
     - 81,244
     - clock tree
     - -39.0
     - -0.47
     - -11.6
     - 
     - 
     - 
     - ``35_fse_spread_hold_reference``
   * - 35
     - slice
     - 81,244
     - repaired global routes
     - -51.8
     - -0.40
     - -51.7
     - 
     - 
     - 
     - ``35_fse_spread_hold_reference``
   * - 35
     - slice
     - 81,244
     - detailed route, first post-route round's reading
     - -32.3
     - -0.29
     - -64.8
     - 
     - 134
     - 
     - ``35_fse_spread_hold_reference``
   * - 35
     - slice
     - 81,244
     - two post-route rounds, final database (whole sign-off: hold met, setup -25.5 ps at SS)
     - -25.5
     - -0.25
     - 2.2
     - 
     - 140
     - 
     - ``35_fse_spread_hold_reference``
   * - 35
     - top
     - 49,198
     - repaired global routes, on run 35's slice views
     - -125.3
     - -0.21
     - 10.0
     - 
     - 
     - 
     - ``35_fse_spread_hold_reference``
   * - 35t
     - slice
     - 
     - repaired global routes, hold repair with delay cells (trial)
     - -70.8
     - -5.04
     - -11.4
     - 
     - 
     - 
     - ``35_fse_spread_hold_reference``
   * - 35t
     - slice
     - 
     - detailed route, first post-route round's reading (trial)
     - -57.4
     - -2.18
     - -34.7
     - 
     - 6
     - 
     - ``35_fse_spread_hold_reference``
   * - 36
     - slice
     - 81,244
     - placed, on the slice RTL of e09acc2
     - -87.0
     - -6.26
     - -2.3
     - 
     - 
     - 
     - ``36_port_clocks``
   * - 36
     - slice
     - 81,244
     - clock tree, port registers moved on the global routes
     - -44.2
     - -0.49
     - -13.3
     - 
     - 
     - 
     - ``36_port_clocks``
   * - 36
     - slice
     - 81,244
     - repaired global routes
     - -25.8
     - -0.20
     - 10.0
     - 
     - 
     - 
     - ``36_port_clocks``
   * - 36
     - slice
     - 81,244
     - detailed route, after the seventh of ten passes (the session ended)
     - 
     - 
     - 
     - 
     - 3,437
     - 
     - ``36_port_clocks``
   * - 36t
     - top
     - 
     - clock tree, on run 36's slice tree views (trial)
     - -76.8
     - -3.00
     - 8.7
     - 
     - 
     - 
     - ``36_port_clocks``
   * - 36t
     - top
     - 
     - global routes after repair (trial)
     - -158.3
     - -2.48
     - 10.0
     - 
     - 
     - 
     - ``36_port_clocks``

   * - 37
     - slice
     - 81,054
     - placed, on the slice RTL of 7b23399
     - -99.4
     - -1.97
     - -6.2
     - 
     - 
     - 
     - ``37_port_lateness``
   * - 37
     - slice
     - 81,054
     - clock tree, port registers moved or kept on the global routes
     - -18.6
     - -0.09
     - 0.9
     - 
     - 
     - 
     - ``37_port_lateness``
   * - 37
     - slice
     - 81,054
     - repaired global routes
     - -18.5
     - -0.09
     - 10.0
     - 0
     - 
     - 
     - ``37_port_lateness``
   * - 37
     - slice
     - 81,054
     - detailed route, ten passes, on its extraction
     - -11.9
     - -0.04
     - -13.7
     - 
     - 2
     - 
     - ``37_port_lateness``
   * - 37
     - slice
     - 81,054
     - two post-route rounds, final extraction
     - 8.7
     - 0.00
     - 2.1
     - 
     - 0
     - 
     - ``37_port_lateness``
   * - 37
     - slice
     - 81,054
     - slew and load round after the two post-route rounds, final extraction
     - 8.7
     - 0.00
     - 2.1
     - 
     - 0
     - 
     - ``37_port_lateness``
   * - 37t
     - top
     - 
     - repaired global routes, on run 37's slice tree views (trial)
     - 12.0
     - 0.00
     - 10.0
     - 
     - 
     - 
     - ``37_port_lateness``
   * - 37
     - top
     - 
     - repaired global routes, on the slice views of two post-route rounds
     - -21.9
     - -0.02
     - 10.0
     - 
     - 
     - 
     - ``37_port_lateness``
   * - 37
     - top
     - 
     - repaired global routes, on the final slice views
     - -23.7
     - -0.02
     - 10.0
     - 
     - 
     - 
     - ``37_port_lateness``

Rows 7a to 7c, 7e and 7f each placed the slice with the changes of one
group of units alone, and rows 12a to 12d placed the merge of those groups.
Rows 14a to 14g each placed the slice after one more group of RTL changes
for its timing. Row 18a placed the RTL of row 14g again on the paired bank
plan, and row 18b, the current RTL, adds the registered fill write.
The flow rows 7d to 11d and 8d to 10t ran on the RTL of run 6, to build the
stages after placement, so their timing is not that of the merged RTL.

``sce_slice_place.png`` shows the placement of run 6 and
``sce_top_place.png`` that of run 18t. Cells are blue, macros grey and the
M6 reservation bands orange. The slice shows its M5 (red) and M6 (green)
straps, the top its M9 (red) and M8 (green) straps and the bumps (black).
``sce_top_congestion_18t.png`` marks the gcells of run 18t's global route
that overflow.

``make flow-ci`` ran once from an empty build folder on the RTL of run 6, in
about 11 minutes on 4 threads. It passed. It passed again on the flow of
run 7d from an empty folder, in 13 minutes on one thread. Every constraint matched an object,
``check_setup`` was clean and the floorplan check passed. Without setup
repair its placement had a WNS of -1,810.6 ps at the slow corner.

``07_mutants`` and ``08_coverage`` record the first mutants and coverage
checks at both levels, and the fix that let the mutants run. They are
function runs, so they have no row in the table. ``14_mutants`` is one too,
with a row but no layout figures: it records the cases that give every slice
the same mix, the directory checks, the top's mutants at 28 of 30 and 16 of
20, the slice's at 27 of 30 and 16 of 20, and the bench cut from 65 s to
36 s under ``signoff``.
``18s_netlist_checks`` records the first logic checks at both levels, on
unplaced databases of the synthesized netlists: the slice's RTL change that
let ``rtl`` read it, and the slice's inverted flops, on which every output
differs from the RTL while the top passes.
``19_slice_rates`` traces the bench's literal and sequence rate runs in
slice 0. Both decode loops run at their stated rates, and the table builds
at the block boundaries take the cycles that both figures miss. It changed
no RTL, so its row has no layout figures.
``20_slice_frozen_rtl`` places the frozen RTL and takes it through the
tree and the new repair stage after global routing. ``20d_slice_global_route_repair``
brings in setup repair after the tree and that repair stage, on the RTL of
run 18a, and records the slice's first detailed route through its passes.
``09_integration_bench`` records the two bench runs that failed on the
merged RTL, a raw block longer than its header that never finished and
counters read before the last unit, and their fixes. It has no row either.
``07_own_checks.rst`` records the first run of the project's own checks,
each target of ``make own-checks`` on its own, on the placed databases of
run 6. It reached no new
stage, so it has no row above: flat timing of the engine gave the same
setup and hold as the slice alone, and the scan trace found every scan
output driven twice in the written netlists.

RTL freeze
----------

The RTL is frozen at commit 49163c8. Its last changes each came from a
report or a failing check:

- The fill write registered ahead of the window banks (run 18), from the
  placed setup report of run 18a, whose worst paths ended at the banks'
  write masks.
- The FSE states and the Huffman gather rows made one register an entry
  (run 18s), because sign-off's ``rtl`` check could not read the three
  arrays that Yosys left as memories with a clock an entry.
- Those arrays kept unpacked (commit 49163c8), because the packed form
  stopped the bench's ``swap8`` run with ``DIDNOTCONVERGE`` in the coverage
  check of CI. The slice's synthesized netlist is the same file on both
  commits (equal SHA-1), so run 20's layout is of the frozen RTL.

On this RTL the slice places at -43.8 ps and reaches -14.0 ps on its
repaired global routes (run 20), and the bench, coverage and mutants pass
in CI. The literal and sequence rates miss their bounds for a reason of
architecture (run 19), and any change for them needs that record as its
reason. Every later RTL change names its report, review finding or
failing test in its commit and in the run record that follows it.

Changes after the freeze:

- The output port register's clock gate no longer takes ``m_axis_tready``
  (commit b14faa6, run 25): the register selects its load instead. Reason:
  the top's post-route timing of run 24 (``finish: setup WNS -58.9 ps``),
  whose worst path ran from that port to the gate, which the tree clocks
  about 260 ps ahead of the register. The top's bench, coverage and
  mutants gave the same figures on the new RTL.
- Seven repairs of the slice and the top (merged at commit 9e43a0a, run
  32), each for a failing test that now stands as a regression run of the
  engine testbench (Verification, Regression runs): ``slot_release``,
  ``frame_start_order``, ``lz4_large_block``, ``zstd_window_block``,
  ``oversize_packet``, ``spill_fill_rate`` and ``lz4_token_rate``. Each
  failed on the RTL before the repair. On 9e43a0a the twelve bench runs
  give the same figures except the output rate (19.875 bytes a cycle,
  20.0 before), and coverage and mutants pass at both levels (slice 94.5%
  of lines and 93.0% of branches, 28 of 30 and 16 of 20 mutants; top
  95.3% and 93.9%, 28 and 16), in ``signoff run --only
  lock,design,bench,coverage,mutants`` on the checkouts of 19348f3 (slice)
  and b98b63a (top). Survivors in new code: the ring's ``dropping_q``
  (``~blk_last`` inverted) and the sequence decoder's ``position + 2``.
- The sequence decoder reads LZ4 tokens straight from the staging ring
  (merged at commit 027c3b3, run 34), for the failing test
  ``lz4_literal_rate``: tokens with literal runs of 2 to 20 took 4.4 to
  9.6 cycles on the RTL of 9e43a0a. The regression run
  ``lz4_long_literals`` fails on that RTL too and passes on 027c3b3. The
  errors and config_reset runs of commit b0f314c now catch the two
  survivors named above and two older ones, and the Verification
  chapter's Known limits list the rest.
- The FSE table builder's spread pass goes on to its last position
  (commit e09acc2, run 35), for the failing test ``fse_low_symbols``:
  tables whose symbols but one have a count of -1 gave wrong bytes,
  ``CORRUPT`` or ``OFFSET`` beats on the RTL of 027c3b3. The twelve bench
  runs give the same figures, and on the slice coverage and mutants pass
  (95.1% of lines and 93.7% of branches, 30 of 30 and 17 of 20 mutants,
  run 35's sign-off). The new survivor, 95, is caught by ``swap8`` since
  93791b6.
- The spill and fill unit opens its ports with a reset copy of its own
  (commit b29c39b, run 36), from run 35's top, whose worst paths after
  its first post-route round (-55.0 ps) ran from the unit's reset copy
  through its reset buffer tree to the output ports ``spill_valid`` and
  ``fill_req_valid``. Both copies take the same input in the same cycle,
  so the ports open as before; the ten regression runs and the twelve
  bench runs pass on it, and on the top ``signoff run --only
  lock,design,bench,coverage,mutants`` passes (bench 15 of 15, 95.8% of
  lines and 94.5% of branches, 28 of 30 and 16 of 20 mutants, on the
  checkout of cdf272e).
- The sequence decoder takes a held last sequence's literals from the
  Huffman decoder when the block fails (commit 7b23399, run 37), for two
  failing blocks of the ``errors`` run: a last sequence that takes the last
  literal with 8 bits left over after it, and one whose bitstream runs out
  inside it. On the RTL before the mend the run stops with no transfer
  for 5,000 cycles on either block. The twelve bench runs give the same
  figures and the ten regression runs pass, and coverage and mutants pass
  at both levels (slice 95.5% of lines and 94.1% of branches, 30 of 30 and
  18 of 20 mutants; top 96.2% and 94.8%, 28 and 16) in ``make -j 2
  ci-function`` on a clean checkout of 6533f16.
