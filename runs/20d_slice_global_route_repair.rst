Slice repair on the global routes and detailed route
====================================================

This run took the slice of run 18a (the RTL of commit 36a57a6, 76,578 cells
after synthesis, on the paired bank plan) from synthesis through detailed
routing with ``make slice-route FLOW_THREADS=8``, at commit 53669ff. It is
the first run with setup repair after the tree (20 iterations) and with the
new stage ``groute_repair`` after global routing.

Repair after the tree and on the global routes
----------------------------------------------

Until now the tree stage repaired hold only, and nothing was repaired after
global routing, so the slice lost about 40 ps at the tree and another 160 ps
on its global routes (run 17a). With 20 setup iterations after the tree's
hold repair the slice came out of the tree at -57.8 ps::

    cts: before repair, setup WNS -101.5 ps, TNS -16729.3 ps at ss, hold WNS -75.2 ps at ff
    [INFO RSZ-0032] Inserted 9077 hold buffers.
    [INFO RSZ-0032] Inserted 822 hold buffers.
    cts: setup WNS -57.8 ps, TNS -296.7 ps at ss
    cts: hold WNS -5.0 ps at ff

The global route stage now repairs design rules, setup and hold on the
global routes' parasitics, with incremental routing after each legalization.
Its setup repair reached -5.4 ps, but the hold repair that followed, which
was allowed to cost setup, left -254.4 ps::

    groute: before repair, setup WNS -182.2 ps, TNS -12259.9 ps at ss, hold WNS -34.1 ps at ff
    [INFO RSZ-0032] Inserted 1868 hold buffers.
    groute: setup WNS -254.4 ps, TNS -4721.2 ps at ss
    groute: hold WNS 6.0 ps at ff

The worst path ended in a ``NAND2x1`` driving 46.7 fF to a flop 48 um away,
with a 768 ps slew at the flop, and the next one reached a bank's write
address through a hold buffer whose input slew was 404 ps::

     1   46.7  767.7  220.2 1536.9 ^ u_copier/u_output/_07892_/Y (NAND2x1_ASAP7_75t_R)
               953.6  211.1 1747.9 ^ u_copier/u_output/fold_high_q[27]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                            -254.4   slack (VIOLATED)

A second stage, ``groute_repair``, reads the global route database and
repairs slew and load first, then setup, then hold without giving setup
back, with incremental routing after each step. It took four minutes::

    groute_repair: before repair, setup WNS -254.4 ps, TNS -4721.2 ps at ss, hold WNS 6.0 ps at ff
    [INFO RSZ-0038] Inserted 127 buffers in 56 nets.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    groute_repair: setup WNS 0.2 ps, TNS 0.0 ps at ss
    groute_repair: hold WNS 9.8 ps at ff

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (this run)
     - Setup WNS, TNS at SS
     - Hold WNS at FF
     - Design area (um2)
   * - Placement
     - -79.1 ps, -10.1 ns
     - -5.9 ps (ideal clocks)
     - 19,555
   * - Tree (run 17a: -180.9 ps)
     - -57.8 ps, -0.30 ns
     - -5.0 ps
     - 20,735
   * - Global route (run 17a: -319.5 ps)
     - -254.4 ps, -4.72 ns
     - +6.0 ps
     - 20,939
   * - After ``groute_repair``
     - +0.2 ps, 0
     - +9.8 ps
     - 20,963

Global routing had no overflow, at the fourteenth congestion iteration.
The only electrical violations left after ``groute_repair`` are on the
``test_mode`` port's net, which drives 29 gates with a 549 ps slew, because
both modes hold it by case analysis and no repair touches it. The ECO stage
now frees the test controls and buffers them (commit 53669ff). A trial of
that step on this database crashed in ``insert_buffer`` (a floating point
fault in the legalizer) until a legalization had run in the session first.

Detailed route
--------------

Pin access took 7 minutes, and the router's memory peaked at 29.0 GB in its
second pass, against the 28.3 GB of the interrupted start of the last
session. The markers fell quickly through the first passes and then slowly:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25

   * - Pass
     - Markers after the pass
     - Elapsed (min)
   * - 0
     - 33,996
     - 32.0
   * - 1
     - 8,346
     - 38.0
   * - 2
     - 7,163
     - 26.3
   * - 3
     - 1,836
     - 15.1
   * - 4
     - 1,229
     - 6.0
   * - 6
     - 693
     - 3.9
   * - 9
     - 491
     - 5.6
   * - 11
     - 320
     - 4.9
   * - 12
     - 238
     - 7.0

After pass 9, 479 of the 491 markers lay in the strip 10 um deep
along the south edge between x = 90 and 110 um, mostly end-of-line keep-outs
and shorts on M2 to M4. The slice has 1,147 of its 1,149 pins on the south
edge, about eight pins a micron, and that strip holds the output port
registers with their buffers (3,538 cells between x = 80 and 140 um below
y = 10 um). After pass 1 the same strip already held the largest
share of the markers (2,313 of 8,346 between x = 80 and 140 um), with a
second cluster at x = 90 um, y = 60 to 80 um.

That strip is the channel between the pin edge and active bank 6, whose
lower edge stands at y = 9.74 um. On the repaired global route database it
holds 185 pins and 1,158 cells besides 21 taps, with 135.6 um2 of cell area in about
195 um2, so about 70% full: 247 hold buffers, 161 port buffers, 137 flops
and 613 other cells.

After pass 12, 236 of the 238 markers lay in that strip. The
router's late passes run on about one thread in that small area and take
five to seven minutes each, and pass 13 had run for more than
40 minutes when this record was written.

The next placement should keep the cell density low in the channel below
the bottom bank row (a partial placement blockage over it), or leave a
deeper channel there, and the pin plan should use both pin layers or the
side edges for part of the output lanes. Neither was
tried in this run.

Not run: the ECO stage, the finish, the GDS, the views from the routed
database and the whole sign-off, because the route had not ended when this
record was written.
