Run 31: a post-route round on run 29's routed slice, with the new nets estimated
==================================================================================

Run 29's first post-route round on the slice read +0.5 ps of setup after
its repair, and the extraction after its route read -136.3 ps
(``runs/29_clean_signoff.rst``). Its repairs warned ``[WARNING EST-0027]
no estimated parasitics. Using wire load models.``, so the nets that a
repair makes were timed without wire. This run tries the round again on
the same input, run 29's ``route.odb`` and ``route.spef`` (copied by link
into a scratch folder, outside the project's build folder), with the
repair's own nets estimated, and routes it, to see whether the estimate
then meets the extraction. The flow's ``eco.tcl`` and ``eco_route.tcl`` of
commit ba7ed6f served, with one line added to a copy of ``eco.tcl`` after
``global_route -start_incremental``; four threads, beside run 29's top.

Trial 1, ``est::set_parasitics_src global_routing``: the repair stopped at
once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sequence_cursor/_2991_/Y' and net 'u_sequence_cursor/_2323_' at grid (101745, 117135): found route to 1 pins, expected 3

Trial 2, ``est::set_parasitics_src placement``: no EST-0027 in the log,
and the nets that the repairs make or change get a placement estimate,
while the rest keep the SPEF. The repair against run 29's round 1::

    eco: before repair, setup WNS -17.8 ps, TNS -133.5 ps at ss, hold WNS -7.4 ps at ff     (the same)
    [INFO RSZ-0038] Inserted 130 buffers in 126 nets.                                       (124 buffers in 126 nets)
    [INFO RSZ-0046] Found 54 endpoints with hold violations.                                 (38)
    [INFO RSZ-0032] Inserted 64 hold buffers.                                                (41)
    eco: after repair, setup WNS 0.5 ps, TNS 0.0 ps at ss, hold WNS 0.0 ps at ff, on the parasitics read   (0.5, 0.0, 0.2)
    eco: 194 cells added, 95156 kept in place                                                (165)

Its route (55 minutes at four threads, 28.0 GB at peak) left 4,826, 216,
153, 65, 57, 57, 21, 21, 19, 19 and 19 markers::

    eco_route: round 1, 435 nets to route
    eco_route: 19 detailed route markers (eco1_drc.rpt)

and its extraction, read as the next round would read it::

    read_timing: eco1 setup WNS -331.0 ps, TNS -1296.6 ps at ss, hold WNS 0.0 ps at ff     (run 29: -136.3 ps, -568.6 ps, -4.7 ps)

The worst endpoints are two window banks' ``wdata_in[10]`` (-331.0 and
-327.9 ps), ``u_copier/x_data_q[6]`` (-197.2 ps) and ``blk_data_q[151]``
(-133.6 ps); the worst slew is 1.850 ns at ``u_copier/wire16206/A``
(0.642 ns in run 29's final database). So the estimate of the new nets
did not bring the round's figure nearer its extraction.

Diagnosis
---------

The nets that the round reroutes are far longer than their pins' spread.
Two of the worst, with the detailed route wire length of
``report_wire_length -detailed_route``:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Before the round (``route.odb``)
     - After run 29's round 1
     - After trial 2
   * - ``u_copier/_07749_``, AOI221x1 at x = 80.4 um
     - to the flop at x = 130.2 um before; to the round's ``wire16187`` at x = 103.1 um after
     - 54.7 um, 11.9 fF
     - 172.6 um, 26.7 fF
     - 188.9 um, 31.6 fF
   * - ``u_copier/_02999_``, NOR2x1 at (89.1, 38.6) um
     - two AO21 loads, 64 um apart; one of them replaced by ``wire16206`` at (62.6, 24.0) um
     - 92.0 um, 21.7 fF
     - 175.0 um, 33.0 fF
     - 441.4 um, 67.4 fF

The router follows the guides that the round's incremental global route
gives: in the trial, ``_07749_``'s guides span y = 47.3 to 114.0 um for
pins at y = 56, and ``_02999_``'s span the slice from x = 47.3 to 148.8
um and y = 0 to 112.3 um. Counted over every net of the round's new and
resized cells (the guides' box against the pins' box, in half
perimeters): in run 29's round 1, 54 of 397 nets have guides more than
20 um longer than their pins' box and 13 more than 50 um; in trial 2, 51
of 435 and 9. Both rounds' logs end their incremental global route with
``[WARNING GRT-0115] Global routing finished with congestion.``, where
the global route stage of run 29 had no overflow. The detours lie in the
copier's region above the port strip (x = 60 to 130 um, y = 24 to
60 um).

So the round misses its own extraction because the incremental global
route sends its nets round congestion that the repair does not see,
whichever estimate it times them with; the wire load model is the smaller
part.

Why the incremental route detours
---------------------------------

Trial 3 ran the flow's round (no parasitics source) with ``groute.tcl``'s
layer adjustments set ahead of ``global_route -start_incremental``, and
``-verbose`` on both ends of the incremental route. Its repair and its
guides came out the same as run 29's round 1 (54 and 13 nets, the same
nets first), so the adjustments do not reach the incremental route. Its
report shows what the incremental route sees::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              396239          4888            1.23%             1 /  0 /  1
    Total          1883456         28824            1.53%             1 /  0 /  1
    [INFO GRT-0014] Routed nets: 322
    [WARNING GRT-0115] Global routing finished with congestion.

The global route stage counted 3,351,615 resources (run 30's log, the
same grid); here 1,883,456 remain, and the demand is the 322 rerouted
nets' alone. The routed wires of every other net are taken off the
resources, so where the copier's wires fill the tracks, the incremental
route has nothing left and goes round.

Trial 4 gave both ends of the incremental route ``-infinite_cap``: its
repair is again the same as run 29's (165 cells, +0.5 ps on the
parasitics read), the 322 nets take 9,092 um of global route against
19,695 um, and no net's guides exceed its pins' box by more than 20 um
(the largest excess is 11.0 um). The detailed router then has to make
room among its neighbours' wires itself. Its route (54 minutes at four
threads, 27.6 GB at peak) left 5,103, 690, 461, 126, 48, 43, 35, 35, 19,
19 and 19 markers, and its extraction read::

    read_timing: eco1 setup WNS -1.0 ps, TNS -1.0 ps at ss, hold WNS -5.6 ps at ff     (run 29: -136.3 ps, -568.6 ps, -4.7 ps)

with ``blk_data_q[253]`` the only setup endpoint below zero and no pin
over the slew limit in ``report_check_types -max_slew -violators``
(on run 29's round 1 the second round's repair found 41 slew misses; trial 2 left 22 pins over, up to 1.850 ns). The
19 markers (14 shorts, 3 end-of-line keep-outs, one cut spacing, one
metal spacing) are the same count as trial 2's, 7 of them at bank 2's
pin edge; run 29's round 1 had none after its second attempt, which
rerouted 1,086 more nets.

Commit ccda5a0 puts ``-infinite_cap`` on both ends of the post-route
round's incremental global route, at both levels. The top's rounds have
not run with it yet.

Trial 4's second round and sign-off
-----------------------------------

The second round, with ``eco.tcl`` of ccda5a0, on trial 4's database and
its extraction, then ``finish.tcl`` and ``gds.py`` as the flow runs them
(four threads)::

    eco: before repair, setup WNS -1.0 ps, TNS -1.0 ps at ss, hold WNS -5.6 ps at ff
    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: after repair, setup WNS 2.3 ps, TNS 0.0 ps at ss, hold WNS 0.4 ps at ff, on the parasitics read
    eco: 10 cells added, 95356 kept in place
    eco_route: round 2, 20 nets to route
    eco_route: 15 detailed route markers (eco2_drc.rpt)
    finish: setup WNS 2.2 ps, TNS 0.0 ps at ss
    finish: hold WNS 0.4 ps at ff

(the 18 slew misses are the repair's own, with its 10% margin). Its
route's passes left 366, 58, 27, 26, 26, 15, 15, 15 and 15 markers.

``signoff run signoff/sce_slice.toml --only slack,electrical,clocks,routing``
on that final database, GDS and run 29's synthesized netlist and SRAM
views, from a checkout of ccda5a0 whose build folder held only those
files (four jobs)::

    FAIL  electrical   19 of 20 items passed, 419 s
    FAIL  slack        34 of 37 items passed, 420 s
    FAIL  routing      4 of 10 items passed, 773 s
    OPEN  clocks       7 of 10 items passed, 968 s

.. list-table::
   :header-rows: 1

   * - Item
     - Run 29 (as built, whole sign-off)
     - Trial 4 after two rounds
   * - setup at SS, func
     - -62.9 ps, 3 endpoints
     - +3.4 ps (TT +91.4 ps, FF +131.6 ps); ``pending/setup``: "nothing fails under the pending row"
   * - hold at FF
     - -2.1 ps, 3 endpoints
     - -3.6 ps, 5 endpoints, 8.8 ps in all, the same port path ``blk_data[210]``
   * - slew
     - 14 pins over 0.32 ns at SS
     - none; ``pending/slew``: "nothing fails under the pending row"
   * - port skew at SS
     - 83.9 ps, 254 registers over
     - 85.3 ps, 237 over (the same tree)
   * - routing
     - passes
     - fails: 15 router markers and 7 shorts between nets, all at x = 83.9
       to 84.9 um and y = 41.8 to 49.2 um, along bank 2's pin edge
       (``u_copier/u_output``'s ``fold_high_q``, ``folded`` and
       ``gen_lane`` nets); 6 of the markers touch the bank, 2 have VSS on M4

The ``fail pending/...`` lines are the command's note that a pending row
would no longer be needed for this database; they stand against the
trial, not against the build folder, whose database is run 29's. Not
run on the trial: the other 27 checks (``drc``, ``lvs``, ``ir``,
``gatesim`` among them). The trial closes the slice's setup and slew
on a scratch database; the flow reaches them only when ``make`` rebuilds
the slice's rounds with ccda5a0, and the markers at bank 2's pin edge
and the port hold are still to be cleared there.
