Run 34: both levels on the RTL with LZ4 token reads from the ring
==================================================================

Commit 027c3b3 merged a change of the sequence decoder for the
regression run ``lz4_literal_rate``: LZ4 tokens with runs of 2 to 8, 9 to
14 and 15 to 20 literals took 4.39, 8.59 and 9.64 cycles a token on the
RTL of 9e43a0a, against the Performance table's one every 3 cycles. The
decoder now reads LZ4 blocks straight from the staging ring on both ring
read ports, with a loop of request, bank read and register for each
token, and no longer seeks the sequence cursor past a literal run (Slice
internals, Sequence decoder). On 027c3b3 the run reads 2.85, 2.74 and
2.75 cycles a token, and ``lz4_token_rate`` the same as before (2.92 and
3.01). The regression run ``lz4_long_literals`` (commit 6472682 and its
neighbours) fails on the RTL of 9e43a0a, where a run of 4,095 or 4,096
literals reached before its end was in the ring gave a ``CORRUPT`` error
beat, and a block of 9-byte runs stopped on the dispatcher's credit
assertion. It passes on 027c3b3.

Run 34 is ``make -j 2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` in a clean
clone of 027c3b3 with a build folder of its own, HOME unset. Its make was
stopped once by mistake during the slice's detailed route, whose
OpenROAD process ran on to the end; make was started again on the same
folder and took the stages on from the routed database, whose input
hash was unchanged.

Function
--------

``make ci-function`` on 027c3b3 (``signoff run --only
lock,design,bench,coverage,mutants`` at both levels) passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants
     - Control mutants
     - RTL simulation
   * - slice
     - 94.6%
     - 93.2%
     - 28 of 30
     - 16 of 20
     - 20.6 s
   * - top
     - 95.4%
     - 94.0%
     - 28 of 30
     - 16 of 20
     - 22.4 s

The twelve bench runs give the figures of 9e43a0a (``sequences_per_cycle``
0.25, ``output_bytes_per_cycle`` 19.875, ``context_swap_cycles`` 264).

The slice
---------

Synthesis counted 81,319 cells (79,729 on 9e43a0a), 10,012 of them
flops; the sequence decoder grew from 11,007 to 12,525 cells. The
floorplan reads 45.9% utilization. The stages read (run 33 on 9e43a0a in
parentheses)::

    place: before timing repair, setup WNS -543.7 ps, TNS -150760.0 ps at ss   (-292.2 ps)
    place: setup WNS -54.7 ps, TNS -1361.7 ps at ss                            (+0.3 ps)
    cts: setup WNS -2.1 ps, TNS -2.1 ps at ss                                  (-6.8 ps)
    cts: hold WNS 3.1 ps at ff
    groute: setup WNS -247.1 ps, TNS -857.6 ps at ss                           (-97.9 ps)
    groute_repair: setup WNS 2.5 ps, TNS 0.0 ps at ss                          (-69.2 ps)
    groute_repair: hold WNS -2.2 ps at ff                                      (+10.0 ps)

The placed worst path is the new one that the change brings: from the
decoder's ``token_match`` through the token read request, the ring's
bank grant and the sequence cursor's grant to its ``remaining`` count
(1,164.8 ps of arrival against 1,110.2 ps required). The repair of the
placement stage left it at -54.7 ps, and the tree stage's repair closed
it. The global route stage's worst path before its last repair ran from
the copier's ``fill_write_q`` to a window bank's write pins.

The detailed route took 41 minutes at eight threads (29.4 GB at peak) and
ended with no marker, pass by pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Run 34
     - 30,160
     - 5,181
     - 4,125
     - 263
     - 40
     - 15
     - 14
     - 14
     - 0
   * - Run 33
     - 30,908
     - 6,186
     - 5,303
     - 838
     - 594
     - 499
     - 358
     - 356
     - 352

Run 33 went on to 270 and 156 in its last two passes. The first
post-route round read::

    eco: before repair, setup WNS -51.2 ps, TNS -225.0 ps at ss, hold WNS -3.8 ps at ff
    eco: after repair, setup WNS 0.8 ps, TNS 0.0 ps at ss, hold WNS 0.0 ps at ff, on the parasitics read
    eco: 159 cells added, 94356 kept in place
    eco: round 2 on eco1.odb
    eco: before repair, setup WNS -0.1 ps, TNS -0.1 ps at ss, hold WNS -4.4 ps at ff
    eco: after repair, setup WNS 0.9 ps, TNS 0.0 ps at ss, hold WNS 0.1 ps at ff, on the parasitics read
    eco_route: 0 detailed route markers (eco2_drc.rpt)
    finish: setup WNS 0.9 ps, TNS 0.0 ps at ss
    finish: hold WNS 0.1 ps at ff

Both rounds routed without a marker and without the missing access
points that run 33's first round met.

The slice's sign-off
--------------------

``signoff run signoff/sce_slice.toml`` on the final database and GDS
(``make``'s ``so-slice`` step, six cores, 32 minutes) ends::

    SIGNOFF FAIL sce_slice (not signed off): 21 passed; failed: size, slack, record; open: rtl, ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 29 (RTL before 9e43a0a)
     - Run 34
   * - slack, setup
     - -62.9 ps at SS, 3 endpoints
     - met at every corner and mode
   * - slack, hold
     - -2.1 ps at FF, 3 endpoints
     - -3.6 ps at SS, -0.9 ps at TT, -2.8 ps at FF (4, 2 and 11 endpoints)
   * - clocks, port skew at SS
     - 83.9 ps, 254 port registers over 58.8 ps
     - 79.0 ps, 128 over
   * - electrical, slew at SS
     - 14 pins over 0.32 ns
     - 3 pins, worst 0.341 ns
   * - ir, VDD and VSS
     - 0.95% and 1.16%
     - 1.17% and 1.11%
   * - size
     - 73,502 cells (frozen RTL)
     - 77,015 against 75,000
   * - routing, drc, lvs
     - pass
     - pass

Every hold miss is an input port path, for example::

    clkbuf_leaf_248_clk_regs/Y ... u_copier/u_output/blocks_q[21]/CLK   0.3662   (the port budget's reference register)
                              0.0200    0.3862 ^ input external delay
    input207/Y (BUFx2_ASAP7_75t_L), _2310_/Y (INVx1_ASAP7_75t_R)        0.4338   data arrival time
    clkbuf_leaf_3_clk_regs/Y ... blk_data_q[4]/CLK                      0.4241
                                        -0.0036   slack (VIOLATED)

The port register is clocked 58 ps after the reference register at SS.
The post-route rounds repair hold at SS and FF with no margin on the
route's own extraction, and read +0.1 ps; sign-off's extraction puts
these paths a few picoseconds lower. The setup row of ``signoff/pending``
no longer has anything under it and is removed; the hold, clocks,
electrical and ir rows now give this run's figures, and a size row is
added. The record check fails on the new figures, which were not written
to ``runs/signoff.csv`` because the hold misses are still to be
repaired. The size check counts 77,015 cells, buffers and ties aside.

The top
-------

The top's stages on run 34's slice views read::

    floorplan: cell area 9399.0 um2, row area 43641.9 um2, utilization 21.5%
    place: setup WNS -7.9 ps, TNS -12.9 ps at ss
    cts: setup WNS -68.8 ps, TNS -6724.4 ps at ss
    groute: setup WNS -161.8 ps, TNS -257.9 ps at ss
    groute_repair: setup WNS -106.2 ps, TNS -170.6 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

The worst path on the repaired global routes runs from ``rst_n`` to the
reset synchronizer's second stage. The top's detailed route started at
eight threads and had not ended when this was written.

Trial: a third round with a hold margin
---------------------------------------

A scratch copy of the final slice ran a third post-route round on the
second round's database and extraction, with a hold margin of 6 ps
(``ECO_ROUND=3 ECO_HOLD_MARGIN=6``, four threads)::

    eco: round 3 on eco2.odb
    eco: before repair, setup WNS 0.9 ps, TNS 0.0 ps at ss, hold WNS 0.1 ps at ff
    eco: after repair, setup WNS 0.9 ps, TNS 0.0 ps at ss, hold WNS 6.0 ps at ff, on the parasitics read
    eco: 87 cells added, 94584 kept in place

Its detailed route of the 174 changed nets ended with no marker. Sign-off's
slack check alone on that database (``signoff run signoff/sce_slice.toml
-D database=trial_eco3 --only slack``) read::

    fail hold/func/FF: -0.002895 ns (at least 0), blk_data[181] to blk_data_q[181]$_DFF_P_/D; 2 of 22596 endpoints miss, by 0.003822 ns in all
    figures: period_ns=1.176 setup_slack_ns=0.000985 hold_slack_ns=-0.002895

Hold at SS and TT now passes, and at FF 2 endpoints miss by 2.9 ps where
11 missed by 2.8 ps. Sign-off's extraction reads these port paths about
9 ps worse at FF than the round's own estimate. A round on sign-off's own
parasitics (the post-route stage's ``ECO_SPEF_DIR``) was not tried, and
the flow is unchanged.

Not run
-------

A hold round on sign-off's parasitics, the whole sign-off of the trial round, the top's route and post-route
rounds, its views and GDS, the top's sign-off, and the project's own
checks on either level.
