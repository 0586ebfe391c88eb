Run 29: ``make signoff`` from a clean checkout, with the slice's second post-route round
=========================================================================================

The machine was replaced between sessions: the build folders of runs 27
and 28 (their databases, GDS, sign-off folders and the own checks' output)
were gone, and the checkout was laid anew. Run 29 is ``make -j 2 signoff
FLOW_THREADS=8 SIGNOFF_JOBS=6`` in a fresh clone with an empty build
folder of its own (HOME unset), started on commit feb176a, which makes
each level's sign-off a file target so that the slice's sign-off runs
beside the top's flow. Every stage ran at eight threads.

The slice to its route
----------------------

Synthesis, floorplan, grid, placement, tree, global routes and detailed
route gave run 27's figures line for line (run 27 ran at four threads)::

    place: setup WNS -24.3 ps, TNS -594.5 ps at ss
    place: hold WNS -16.4 ps at ff, ideal clocks
    cts_branch_sinks: setup WNS -32.0 ps, TNS -893.9 ps at ss, hold WNS -8.3 ps at ff
    groute_repair: setup WNS -11.0 ps, TNS -36.4 ps at ss
    groute_repair: hold WNS 10.0 ps at ff
    Markers after passes 0 to 9: 29,154, 5,766, 4,503, 441, 131, 66, 36, 36, 6, 6
    route: 6 detailed route markers

The detailed route took 52 minutes at eight threads (81 at four in run
27), 27.7 GB at peak.

The slice's post-route rounds
-----------------------------

Run 27's slice took one post-route round, which read +0.5 ps on the
parasitics it repaired on, and its extraction after the round's route
-136.3 ps. Commit 52574a0 gives the slice a second round, which repairs
the first round's routed database on its own extraction. The clone took
that commit when the route stage began: ``make`` was stopped and started
again on it. The script that did so waited for ``openroad`` to end, but
the process is ``openroad.bin``, so it started ``make`` at once and a
second route of the same database ran beside the first for 16 minutes,
both writing ``route.log``; the first was then killed, and the second,
under ``make``, is the one whose database and figures follow (its log
holds some of the killed session's lines too).

The first round gave run 27's figures again, with the same stop on a pin
without an access point and the same clean second attempt::

    eco: before repair, setup WNS -17.8 ps, TNS -133.5 ps at ss, hold WNS -7.4 ps at ff
    eco: after repair, setup WNS 0.5 ps, TNS 0.0 ps at ss, hold WNS 0.2 ps at ff, on the parasitics read
    eco: 165 cells added, 95149 kept in place
    eco_route: attempt 1 stopped at u_copier/u_output/credits_q\[3\]$_SDFF_PP0_/SI without an access point
    eco_route: attempt 2, wires taken off 1086 more nets of 660 cells beside 207 new and resized cells
    eco_route: 0 detailed route markers (eco1_drc.rpt)

The log shows why the round's estimate missed: every repair in it warns
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
Its ``repair_design`` found 127 slew misses on the routed parasitics and
inserted 124 buffers in 126 nets; the nets it made have no SPEF entry,
and the session had never set an estimate, so the repair and the setup
and hold repairs after it timed them on wire load models. One of those
buffers (``wire16187`` in run 27) sits 27.3 fF of wire from the AOI221x1
that drives it. The second round read that extraction::

    eco: round 2 on eco1.odb
    eco: before repair, setup WNS -136.3 ps, TNS -568.6 ps at ss, hold WNS -4.7 ps at ff
    eco: after repair, setup WNS -64.1 ps, TNS -132.7 ps at ss, hold WNS 0.1 ps at ff, on the parasitics read
    eco: 21 cells added, 95300 kept in place

Its setup repair works on 20% of the 17 failing endpoints
(``REPAIR_TNS``) for at most ten iterations, and stopped at -64.1 ps on
the port path to ``blk_data_q[151]`` with 61 cells resized (53 of them to
a faster threshold voltage). Its own repairs warn EST-0027 as well.

The round's route and the final stage::

    eco_route: round 2, 140 nets to route
    eco_route: 0 detailed route markers (eco2_drc.rpt)
    finish: setup WNS -65.1 ps, TNS -132.5 ps at ss
    finish: hold WNS 0.1 ps at ff
    finish: 0 detailed route markers (eco2_drc.rpt)

The second round's route took 20 minutes (29.0 GB at peak). Before the
first round, a trial on a copy of the route stage's database set a
placement estimate ahead of the SPEF (``estimate_parasitics -placement``
then ``read_spef``), so that the nets a repair makes would be estimated;
``repair_design`` then stopped with ``[ERROR EST-0104] inconsistent
parasitics state``, so the flow keeps its order and the second round.

The slice's sign-off
--------------------

``signoff run signoff/sce_slice.toml`` on 52574a0's checkout, whole, six
jobs, beside the top's flow (35 minutes)::

    PASS  lvs          7 of 7 items passed, 320 s
    OPEN  electrical   13 of 19 items passed, 361 s
    OPEN  slack        33 of 36 items passed, 365 s
    OPEN  clocks       7 of 10 items passed, 993 s
    PASS  routing      6 of 6 items passed, 1095 s
    PASS  gatesim      24 of 24 items passed, 1599 s
    PASS  drc          3 of 3 items passed, 1658 s
    OPEN  rtl          3 of 6 items passed, 1903 s
    OPEN  ir           0 of 2 items passed, 1925 s
    FAIL  record       22 of 23 items passed, 0 s
    SIGNOFF FAIL sce_slice (not signed off): 21 passed; failed: record; open: rtl, ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

against run 27's slice (one round)::

    fail setup/func/SS: -0.062943 ns (at least 0), blk_data[151] to blk_data_q[151]$_DFF_P_/D; 3 of 21366 endpoints miss, by 0.126 ns in all   (run 27: -136.3 ps, 17 endpoints)
    fail hold/func/FF: -0.0021 ns (at least 0), blk_data[210] to blk_data_q[210]$_DFF_P_/D; 3 of 21366 endpoints miss                          (run 27: -4.7 ps, 9 endpoints)
    fail slew/func/SS: 14 pins over; worst u_copier/wire16206/A 0.642 ns (at most 0.32)                                                       (run 27: 25 pins, 0.680 ns)
    fail port_skew/func/SS/clk: 0.083918 ns (at most 0.0588); 254 of 1152 port registers over                                                 (the same tree)
    fail drop/VDD: 0.948 % (at most 0.8), 6.64 mV at clk_macro_buffer_17 (138.51, 46.17)                                                      (the same)
    fail drop/VSS: 1.1576 % (at most 0.8), 8.1 mV at clk_macro_buffer_19 (101.142, 45.9)

``wire16206`` is one of the 124 buffers of the first round's
``repair_design``; the second round found 41 slew misses on the first
round's extraction and repaired them on its own estimate, and these 14
remain on the extraction after its route. The worst setup and hold
paths are now the port paths of the crowded port strip, which the setup
repair of the second round could not improve (``RSZ-0062``). The worst, read on the
final database: the port register ``blk_data_q[151]`` stands at
(86.1, 74.3) um, 74 um above its pin at (86.2, 0) and far outside the
13 um port strip; its input buffer and inverter are by the pin, and a
``BUFx8`` wire buffer at y = 18.6 um drives 39.1 fF to the register
(137 ps of wire at SS, 0.41 ns of slew at D). The port budget leaves
149 ps from the pin to the register.

The clone sits outside the project's usual folder, so ``lock`` found no
locked limits and was not applicable in that run. A run of its own on the
same checkout with the limits in reach, ``signoff run
signoff/sce_slice.toml --only lock``, passes (2 of 2 items). ``record``
failed on the setup figure, which ``--record`` has since renewed (with
``size``, ``placement``, ``routing`` and ``slack``).

The top on the slice of this run
--------------------------------

The top (run 28's grid and abstract, commit f0afd2e's flow) started on
this slice's views while the slice's sign-off ran::

    abstract: 484 shapes of the slice below the cover kept as obstructions, 10 that touch a pin left out
    abstract: 71 M6 supply straps given in pieces of at most 10.8 um
    place: setup WNS 1.5 ps, TNS 0.0 ps at ss
    place: hold WNS 1.0 ps at ff, ideal clocks
    cts: setup WNS -111.4 ps, TNS -131.5 ps at ss
    cts: hold WNS 9.0 ps at ff
    groute: after repair, setup WNS -30.7 ps, TNS -74.5 ps at ss, hold WNS 10.0 ps at ff
    groute_repair: setup WNS -1.9 ps, TNS -1.9 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

Global routing ended with no overflow (13.65% of the resources used, M7
0.06%). The detailed route took 108 minutes at eight threads (12.9 GB at
peak), beside the slice's sign-off and run 30, and its nine passes left
57,667, 17,771, 15,629, 3,267, 1,611, 1,102, 807, 641 and 533 markers
(run 28 on run 27's slice: 383 after the same nine)::

    route: 533 detailed route markers

Of the 533, 351 are shorts, 78 end-of-line keep-outs and 77 metal
spacing; 359 have VDD or VSS among their nets (run 28: 299 of 383),
again at the rail stacks under the M7 pairs every 5.4 um, in the spine
(x = 306 and 652 um among them).

The top's post-route rounds
---------------------------

The machine's session ended during the first round's route; the run
went on in the next from that round (``make`` reran ``eco1`` from the
route stage's database, which the hashes kept). The first round::

    eco: before repair, setup WNS -47.9 ps, TNS -346.0 ps at ss, hold WNS 2.0 ps at ff
    eco: after repair, setup WNS -12.2 ps, TNS -26.4 ps at ss, hold WNS 0.9 ps at ff, on the parasitics read
    eco: 244 cells added, 72726 kept in place
    eco_route: attempt 1 stopped at u_spill_fill/u_fifo/gen_entry\[5\].value\[77\]$_DFF_P_/D without an access point
    eco_route: attempt 2 stopped at gen_column\[2\].u_column/u_fill/payload_q\[193\]$_DFF_P_/SE without an access point
    eco_route: attempt 3 stopped at u_output_collector/u_fifo/gen_entry\[5\].value\[64\]$_DFF_P_/SE without an access point
    eco_route: attempt 4, wires taken off all 76224 other nets, to be routed again on their guides
    eco_route: 393 detailed route markers (eco1_drc.rpt)

Each attempt stopped on ``DRT-1231`` at a pin of a cell that the round
had not touched, a different one each time, so the fourth routed every
net again on its guides: 100 minutes at eight threads (13.5 GB at
peak), nine passes from 57,936 to 393 markers, about as long as the
route stage itself. The second round::

    eco: before repair, setup WNS -40.3 ps, TNS -151.3 ps at ss, hold WNS -11.3 ps at ff
    eco: after repair, setup WNS -2.1 ps, TNS -2.1 ps at ss, hold WNS 0.0 ps at ff, on the parasitics read
    eco: 48 cells added, 73025 kept in place
    eco_route: attempt 1 stopped at u_spill_fill/u_fifo/gen_entry\[5\].value\[77\]$_DFF_P_/D without an access point
    eco_route: 255 detailed route markers (eco2_drc.rpt)
    finish: setup WNS -11.4 ps, TNS -11.5 ps at ss
    finish: hold WNS -0.2 ps at ff

Its second attempt (51 minutes) left 255 markers: 176 shorts, 35
end-of-line keep-outs and 26 metal spacing among them, 176 on M3; 166 have
VDD or VSS among their nets, and 115 lie at x = 650 to 700 um and 42 at
x = 300 to 350 um, in the spine, where the rail stacks under the M7 pairs
stand. The first round's repair read -12.2 ps and its extraction -40.3 ps:
the same miss as at the slice (run 31), which commit ccda5a0 addresses
after this run. The GDS (``runs/sce_top_route.png``) was streamed with
this run's slice merged in.


The top's sign-off
------------------

``signoff run signoff/sce_top.toml`` on 52574a0's checkout, whole, six
jobs, on the final database and the GDS with the slice merged in::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  bench        15 of 15 items passed, 167 s
    PASS  crossings    3 of 3 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  placement    4 of 4 items passed, 622 s
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  rtl          7 of 7 items passed, 805 s
    PASS  grid         7 of 7 items passed, 1246 s
    PASS  mutants      2 of 2 items passed, 1618 s
    OPEN  lvs          6 of 7 items passed, 1688 s
    PASS  macros       7 of 7 items passed, 1778 s
    FAIL  electrical   19 of 20 items passed, 2398 s
    PASS  parasitics   3 of 3 items passed, 2401 s
    FAIL  slack        30 of 34 items passed, 2403 s
    PASS  corners      11 of 11 items passed, 2403 s
    PASS  exceptions   3 of 3 items passed, 3613 s
    FAIL  clocks       10 of 12 items passed, 3614 s
    PASS  constrained  19 of 19 items passed, 3614 s
    PASS  sdc          20 of 20 items passed, 3615 s
    PASS  power        3 of 3 items passed, 3756 s
    FAIL  ir           2 of 3 items passed, 4331 s
    OPEN  routing      3 of 20 items passed, 5064 s

``electrical``, ``clocks`` and ``ir`` fail only on pending rows of run
26 that nothing fails under any more (slew, clock slew, port skew, IR
drop), and ``slack`` on one of them (the scan outputs' setup) besides
its real misses; those rows are removed since. The misses::

    fail setup/func/SS: -0.011384 ns (at least 0), u_registers/cmd_word_q[2]$_DFFE_PP_/QN to u_stream_directory/candidate_q$_SDFF_PN0_/D; 12 of 34919 endpoints miss, by 0.06122 ns in all
    fail hold/func/FF: -0.000194 ns (at least 0), u_stream_parser/head_data[59]$_DFF_P_/QN to gen_column[0].u_column/u_dispatch/payload_q[75]$_DFF_P_/D; 2 of 34919 endpoints miss, by 0.000203 ns in all
    fail shorts: 14 shorts: VDD to VSS to clknet_1_0__leaf_u_spill_fill/u_order/gen_entry[13].entry_clk to clknet_leaf_15_gen_column[2].u_column/u_fill/payload_clk, fill_data[132] to net40, fill_data[138] to net18951, fill_data[143] to net21524, fill_data[147] to net17558 and 9 more
    fail cells: 45388 cells (at most 36000), buffers and ties aside; 24000 planned

``routing`` lists 246 markers (175 shorts, 145 of them on M3; 166 with
VDD or VSS; 106 at x = 650 to 700 um and 42 at x = 300 to 350 um in the
spine). The IR drop, static with the 216 and 213 points of
``power.sources``, is 1.21% on VDD and 1.18% on VSS against 1.6% (run
26: 5.52% and 5.83%), so the grid of run 28 (M7 pairs every 5.4 um,
denser M8 and M9) meets the drop, and its rail stacks in the spine are
where the router's supply shorts lie. The hold at FF is -0.2 ps where
run 26 read -37.0 ps.

The own checks
--------------

``make signoff`` then ran the project's own checks on both final
databases and the sign-off folders ``so-slice`` and ``so-top``::

    scan_sim: PASS 40 chains at both levels shift out after exactly their traced length (longest 3779 flops)
    physical: PASS sce_slice
    physical: PASS sce_top
    ir_map: FAIL VDD worst drop 11.57 mV (1.65% of 0.70 V) at 1.25 times the workload power, budget 1.0%, at clk_macro_buffer_19/VDD at (101.1420, 46.1700) over 452478 pins
    ir_map: FAIL VSS worst drop 13.64 mV (1.95% of 0.70 V) at 1.25 times the workload power, budget 1.0%, at clk_macro_buffer_19/VSS at (101.1420, 45.9000) over 452478 pins
    ir_map: pass VDD worst drop 11.55 mV (1.65% of 0.70 V) at 1.25 times the workload power, budget 2.0%, at clkbuf_2_2_0_u_spill_fill\/u_fifo\/gen_entry\[0\].entry_clk/VDD at (622.9440, 264.8700) over 1132770 pins
    ir_map: pass VSS worst drop 11.00 mV (1.57% of 0.70 V) at 1.25 times the workload power, budget 2.0%, at FILLER_123_1623/VSS at (88.7760, 268.9200) over 1132770 pins
    flat_timing: FAIL func ss, setup WNS -139.0 ps, hold WNS -74.7 ps, boundary hold 35.4 ps into u_slice_4 (extracted parasitics, propagated clocks)
    flat_timing: FAIL func ff, setup WNS 154.8 ps, hold WNS -62.1 ps, boundary hold -10.8 ps into u_slice_3 (extracted parasitics, propagated clocks)
    flat_timing: FAIL shift ss, setup WNS 4149.4 ps, hold WNS -11.2 ps, boundary hold 38.7 ps into u_slice_0 (extracted parasitics, propagated clocks)
    flat_timing: FAIL shift ff, setup WNS 4387.0 ps, hold WNS -25.6 ps, boundary hold -16.6 ps into u_slice_3 (extracted parasitics, propagated clocks)

The reset simulation's log (``build/checks/xsim/sim.log``) ends
``xsim: PASS none of 121 control outputs unknown in 408 cycles after
reset, 2 output beats``. That line is missing from the make log
because ``flow/checks/xsim.sh`` left out every line with ``output beat``
in it when it showed the log, the verdict's own ``2 output beats`` too;
the verdict itself is read from the log and was PASS. The commit after
this record leaves out only the per-beat lines. The same checks had
run a little earlier in the same build folder, into a folder of their
own (``checks-early``), with the same figures.

The checks ran as five goals of one ``make`` beside each other, not
through ``make own-checks``, which runs each in turn, goes on past a
failure and counts them: ``flow/flow.mk`` named its target
``OWN_CHECKS``, and ``flow/checks.mk``, included after it, gave that name
the list of checks. Here all five ran to their end, but with ``-j 2`` a
failure stops make from starting the goals that are left. The commit
after this record gives the target a name of its own
(``SIGNOFF_OWN_TARGET``).

Run 29 ends with the slice's and the top's sign-off at exit status 1 and
``make: *** [flow/flow.mk:351: signoff] Error 2``, as its misses and
pending rows say it must.

The top's ``record`` failed on 23 figures that ``runs/signoff.csv`` did
not hold. ``signoff run signoff/sce_top.toml --only
bench,size,placement,routing,power,slack,exceptions,goals,record
--record`` on the same databases (eight jobs, 53 minutes) gave the same
figures (setup -11.4 ps, hold -0.2 ps, 556.29 mW) and wrote them there.
