Run 27: ``make signoff`` from a clean checkout, with three fixes in the slice's tree stage
=========================================================================================

``make signoff FLOW_THREADS=4`` started in a fresh clone of the
repository with an empty build folder of its own (HOME unset), on commit
c43b2c1. Synthesis, floorplan, grid and placement of the slice ended in
about five minutes, with the figures of runs 21 to 25 (placed setup WNS
-24.3 ps, TNS -594.5 ps, hold -16.4 ps at FF with ideal clocks). Three
changes to the slice's tree stage followed while it ran; each time the
run was stopped in or after its tree stage, the clone took the new
commit (``git pull``) and ``make signoff`` went on, so that every stage
from the tree on ran on the commit that its input hash names. The
figures below are at four threads.

The tree stage, three times
---------------------------

Run 25's routed slice had ten clock leaves at 26 loads against the SDC's
``set_max_fanout 24`` and 309 clock pins over 60 ps of slew at TT. A
count of the slew misses by leaf net on the routed database, from
sign-off's TT extraction, gave the cause: every leaf with more than 60 ps
drove SRAM clock pins, which load 25 fF each (the register files have
two), as much as 24 registers with their wire::

    net clknet_leaf_182_clk_regs ... pins 4 worst ... 179.1   (5 registers, two register files, 84 to 104 um)
    net clknet_leaf_171_clk_regs ... pins 24 worst ... 116.4  (24 registers, one register file)
    net clknet_leaf_5_clk_regs ... pins 24 worst ... 93.3     (24 registers, one register file)

1. Commit e9e1a63 kept the SRAM pins off full leaves. Tree stage:
   setup -76.1 ps (TNS -3,729 ps), hold +0.2 ps, 95,779 cells after
   ``cts_branch_sinks``.
2. Commit 588bda8 gives each SRAM clock pin a ``BUFx8`` of its own on the
   branch net that drives the nearest leaf near the median latency. Tried
   first on run 25's tree database, the 37 pins read 35 to 39 ps of slew
   at SS on the placement estimate, and 445 to 484 ps of latency against
   the registers' median of 436 ps. Tree stage: setup -37.0 ps
   (TNS -1,158 ps), hold -0.7 ps, 93,450 cells.
3. Commit ca6081b stitches the slice's chains again by clock leaf before
   the repair (``flow/scripts/scan_restitch.tcl``): 5,360 of run 25's
   about 9,100 hold buffers ended at scan inputs, since chains stitched by
   placement before the tree hop between leaves. Tried first on run 25's
   repaired tree database, the hops between two clock nets fell from
   5,296 of 8,864 to 826 of 9,457 (827 clock nets) and 3,211 buffers of
   the old hops were left driving nothing and removed. In this run::

    scan_restitch: before, 5803 of 9373 register to register scan hops join two clock nets
    scan_restitch: after, 826 of 9457 register to register scan hops join two clock nets, over 827 clock nets
    cts: before repair, setup WNS -90.7 ps, TNS -11713.6 ps at ss, hold WNS -80.6 ps at ff
    [INFO RSZ-0032] Inserted 6505 hold buffers.
    [INFO RSZ-0032] Inserted 245 hold buffers.
    cts: setup WNS -32.0 ps, TNS -915.7 ps at ss
    cts: hold WNS 0.8 ps at ff
    cts_branch_sinks: 4 registers on branch nets given a leaf buffer
    cts_branch_sinks: setup WNS -32.0 ps, TNS -893.9 ps at ss, hold WNS -8.3 ps at ff

   and 90,497 cells after the tree, 5,282 fewer than with the first
   change alone. The tree stage repair still inserts 6,505 hold buffers
   in function mode at a hold margin of 10 ps; how many of them end at
   scan inputs was not counted.

Global routes and detailed route
--------------------------------

::

    groute: before repair, setup WNS -288.6 ps, TNS -14567.6 ps at ss, hold WNS -78.7 ps at ff
    groute: after repair, setup WNS -44.5 ps, TNS -369.8 ps at ss, hold WNS 10.0 ps at ff
    groute: 4137 cells added, 90648 kept in place
    groute: setup WNS -87.8 ps, TNS -530.8 ps at ss
    groute: hold WNS 7.9 ps at ff
    groute_repair: setup WNS -11.0 ps, TNS -36.4 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

against -136.3 ps and -10.1 ps in run 25. The detailed route took 81
minutes at four threads (27.4 GB at peak) and ended with 6 markers, where
run 25's ended with 1,058, 965 of them in the port strip::

    Markers after passes 0 to 10: 29,154, 5,766, 4,503, 441, 131, 66, 36, 36, 6, 6, 6
    route: 6 detailed route markers

Post-route stage
----------------

The first round's repair on the route's extraction::

    eco: before repair, setup WNS -17.8 ps, TNS -133.5 ps at ss, hold WNS -7.4 ps at ff
    eco: after repair, setup WNS 0.5 ps, TNS 0.0 ps at ss, hold WNS 0.2 ps at ff, on the parasitics read
    eco: 165 cells added, 95149 kept in place
    eco: 397 nets changed
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental global route that closes the repair had no
``-allow_congestion``, which the global route stages have had since run
25. Commit 17a3003 adds it, and the run went on from that round.

The route of that round stopped once on a pin without an access point
(``u_copier/u_output/credits_q[3]`` SI), and the second attempt, with
that net and the 1,086 nets of the 660 cells beside the 207 new and
resized ones free, routed it clean::

    eco_route: attempt 1 stopped at u_copier/u_output/credits_q\[3\]$_SDFF_PP0_/SI without an access point
    eco_route: attempt 2, wires taken off 1086 more nets of 660 cells beside 207 new and resized cells
    eco_route: 0 detailed route markers (eco1_drc.rpt)
    finish: setup WNS -136.3 ps, TNS -568.6 ps at ss
    finish: hold WNS -4.7 ps at ff
    finish: 0 detailed route markers (eco1_drc.rpt)

The round's own estimate had been +0.5 ps; the extraction after its
route reads -136.3 ps, which has not been traced. The first attempt's
session was stopped once by the out-of-memory killer beside run 26's
four route sessions (see run 26) and started again.

The slice takes one round (``SLICE_ECO_ROUNDS``). Its GDS and views (ss,
tt and ff, each in a session of its own) followed, and the top began on
them::

    place: setup WNS 1.5 ps, TNS 0.0 ps at ss
    cts: setup WNS -111.4 ps, TNS -131.4 ps at ss
    cts: hold WNS 9.0 ps at ff
    groute_repair: setup WNS 2.8 ps, TNS 0.0 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

The top's detailed route (four threads) took nine passes to 383 markers
(41,344, 8,856, 6,701, 1,454, 918, 667, 530, 462, 383). Its first
post-route round stopped twice on pins without an access point
(``u_spill_fill/u_fifo/gen_entry[5].value[77]`` D, then
``u_output_collector/u_fifo/gen_entry[6].value[6]`` SI), and the third
attempt routed it to 221 markers::

    eco_route: attempt 3, wires taken off 825 more nets of 521 cells beside 249 new and resized cells
    eco_route: 221 detailed route markers (eco1_drc.rpt)
    eco: round 2 on eco1.odb
    eco: before repair, setup WNS -8.9 ps, TNS -8.9 ps at ss, hold WNS -41.1 ps at ff
    eco: after repair, setup WNS 4.3 ps, TNS 0.0 ps at ss, hold WNS 0.2 ps at ff, on the parasitics read

The second round routed to 109 markers, and the final stage and the GDS
(with the blocks placed from the DEF, gds.py of 2b46b41) followed::

    eco_route: 109 detailed route markers (eco2_drc.rpt)
    finish: setup WNS -12.9 ps, TNS -14.6 ps at ss
    finish: hold WNS 0.8 ps at ff
    gds: wrote build/sce_top/final.gds

``make signoff`` then began the slice's sign-off in the clean checkout. The slice's
whole sign-off had already run on the same slice databases, copied into
the main build folder (the README gives its verdicts); this run's own
sign-off of both levels and its own checks had not ended when this was
written.
The stages keep their databases in the clean build's folder, so the run
goes on from there.
