Run 32: both levels again on the repaired RTL, the top's rail stacks and the slice's input hold budget
======================================================================================================

Commit 9e43a0a changed the RTL for seven failing tests (the regression
runs in the Verification chapter). Run 32 is ``make -j 2 signoff
FLOW_THREADS=8 SIGNOFF_JOBS=6`` in a clean clone of the repository with a
build folder of its own, HOME unset, as run 29 was. Two trials ran beside
it in scratch folders: the top on the old RTL with narrower rail stacks,
and the slice with its input branch cut down.

The slice on the repaired RTL
-----------------------------

Synthesis counted 79,729 cells (77,558 before the repairs). The ring's
descriptors now hold each packet's first three bytes, so the slice has
9,915 flops against 9,461. The floorplan keeps 46.0% utilization on a core
of 22,363 um2 (21,684 before). Placement and the tree read better than
run 29's, and the global route stage worse::

    place: setup WNS 0.3 ps, TNS 0.0 ps at ss                    (run 29: -24.3 ps)
    place: hold WNS -3.5 ps at ff, ideal clocks                  (-16.4 ps)
    cts_branch_sinks: setup WNS -2.1 ps, TNS -2.6 ps at ss, hold WNS -8.5 ps at ff     (-32.0 ps, -8.3 ps)
    groute: before repair, setup WNS -223.1 ps, TNS -15351.9 ps at ss, hold WNS -48.1 ps at ff
    groute: after repair, setup WNS -47.7 ps, TNS -4226.6 ps at ss, hold WNS 10.0 ps at ff
    groute: setup WNS -352.3 ps, TNS -27524.7 ps at ss           (-87.8 ps, -530.8 ps)
    groute_repair: setup WNS -326.0 ps, TNS -11649.1 ps at ss    (-11.0 ps, -36.4 ps)

Every one of the worst setup paths starts at an input port. The worst,
``fill_data[142]`` to its port register, runs through ten ``BUFx2`` hold
buffers, the port buffer and an inverter after the 823.2 ps input budget.
On the tree database at FF, that register's clock arrives at 276.6 ps
against a mean arrival of 226.7 ps, 50 ps late, while at SS the same
branch leads the mean. The input branch hangs from a leaf of the main tree
and spreads over the whole slice, because 281 of its 548 registers stand
20 um to 120 um above the pin edge, and its second-level nets run up to
60 um. Wire delay does not scale with the corner, so the branch is late at
FF and early at SS. With a minimum input delay of 0 at the mean arrival,
an input register clocked after the mean at FF needs hold buffers that
cost about five times their FF delay at SS. In run 29 the placer had put
these registers farther from their pins, and the wire covered hold.

The run was stopped on the repaired global routes.

Trial: the input branch near the pins only
------------------------------------------

A scratch copy of the placed slice built its tree with only the input
registers within 25 um of their pin on the input branch::

    cts: 264 inputs port registers on branch clk_inputs, root at (68.9, 6.5)
    cts: inputs registers 264, latency at ss 346.1 to 360.7 ps, mean 353.3 ps
    cts: main registers 5192, latency at ss 347.7 to 403.2 ps, mean 385.1 ps
    cts: setup WNS -12.6 ps, TNS -30.6 ps at ss
    groute: before repair, setup WNS -262.7 ps, TNS -23690.2 ps at ss, hold WNS -96.5 ps at ff
    groute: after repair, setup WNS -66.9 ps, TNS -1872.5 ps at ss, hold WNS 3.2 ps at ff
    groute: setup WNS -295.1 ps, TNS -6934.3 ps at ss

The branch is compact, but at FF it still reached ``fill_data_q[142]``
33 ps after the mean on the tree database, and the stage ended at
-295.1 ps, again on input paths with chains of hold buffers. The change
was not taken into the flow.

The slice's input hold budget
-----------------------------

Every slice data input is driven by a column stage register at the top,
and no flop of the kit has a clock-to-output under 22.3 ps at FF
(``DFFHQNx1`` in SLVT, least slew and load). Commit 1e8ea5e gives the data
inputs a minimum delay of 20 ps in the flow's constraints and in the
sign-off configuration, and run 32 started again from the slice's
floorplan on it. Placement and the tree gave the same figures as before.
The tree stage's hold repair now left ``fill_data[134]`` with three hold
buffers and +4.0 ps at FF on the placement estimate, but on the global
routes the stage read::

    groute: before repair, setup WNS -148.9 ps, TNS -12239.2 ps at ss, hold WNS -88.7 ps at ff
    [INFO RSZ-0046] Found 920 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The hold repair's incremental route stopped on the port strip's
congestion, and run 32 ended there.

The budget does not reach the cause. A global route of the same tree
database, timed on its routes (a session of its own, clock nets on M4 to
M6 as in the flow), puts the input branch's leaf ``clkbuf_leaf_28_clk_inputs``
at 115.3 ps of delay at FF, most of it the wire of the 60 um second-level
net that feeds it, where the tree was built on an estimate of M5 wire::

     21.7  175.0 ^ clk_inputs_root/Y (BUFx4_ASAP7_75t_L)
     22.9  197.8 ^ clkbuf_0_clk_inputs/Y (BUFx12_ASAP7_75t_L)
     28.1  226.0 ^ clkbuf_2_2_0_clk_inputs/Y (BUFx12_ASAP7_75t_L)
    115.3  341.2 ^ clkbuf_leaf_28_clk_inputs/Y (BUFx8_ASAP7_75t_L)
    fill_data_q[134]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  358.1  303.0  -55.2 (VIOLATED)

The input registers by the pins are clocked late at FF because their
branch spans the slice, and its long nets are slower on their routes
than on the tree's estimate. A compact input branch (the trial above)
shortens those nets but did not by itself end the chains.

Trial: the input registers on the main tree
-------------------------------------------

A scratch copy of this placement (20 ps budget) built its tree with the
input registers on the main tree and the output registers alone on their
branch, at four threads, and repaired its global routes at six::

    cts: main registers 5456, latency at ss 348.2 to 402.1 ps, mean 387.7 ps
    cts: outputs registers 590, latency at ss 361.1 to 380.3 ps, mean 368.6 ps
    cts_branch_sinks: setup WNS -6.8 ps, TNS -8.6 ps at ss, hold WNS -6.9 ps at ff
    groute: before repair, setup WNS -199.6 ps, TNS -9635.9 ps at ss, hold WNS -44.4 ps at ff
    groute: after repair, setup WNS -84.6 ps, TNS -449.3 ps at ss, hold WNS 10.0 ps at ff
    groute: setup WNS -97.9 ps, TNS -1154.5 ps at ss
    groute_repair: setup WNS -69.2 ps, TNS -180.0 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

The two worst paths (``blk_data[134]`` and ``blk_stream[5]``) now carry
two hold buffers each, and their time goes to an ``INVx1`` that drives
41.8 fF to a register far from its pin (469 ps of slew), the pattern of
run 29's worst path. Commit 8dbefba takes this tree into the flow, and
run 33 (``make -j 2 signoff`` in the same clean clone, on 8dbefba) started
from the slice's tree stage. At eight threads it gave the trial's figures
line for line, to ``groute_repair: setup WNS -69.2 ps, TNS -180.0 ps at
ss`` and hold +10.0 ps, and its detailed route had begun when this was
written. The output registers now lead the main tree
(368.6 ps against 387.7 ps at SS) where the plan has them late, and the
input registers no longer lead, so the project's floorplan and clock
check, which compares the two, is expected to fail its boundary item.

The top on narrower rail stacks
-------------------------------

Run 29's top ended its detailed route with 533 markers, 359 of them with
a supply net, at the rail stacks under the M7 pairs every 5.4 um in the
spine. Each stack had the strap's seven cuts on every rail, so each pair's
pads on M3 to M5 closed 1.34 um of the spine's vertical tracks in every
5.4 um. With ``-max_columns 2`` each pad is 0.11 um wide. The V5 cut of
each stack was a single cut already.

The trial ran the top on the old RTL (1bb994e) with the slice's views
from its tree database, at six threads. Its global route stage stopped in
the second incremental route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (5, 525) usage=65535 limit=3300

A full route of the same placement passed, and a second trial with run
29's grid on the same inputs passed the stage without it, so commit b98b63a routes every net again when
an incremental route stops on GRT-0228 or GRT-0229. The trial then read::

    groute: setup WNS -12.2 ps, TNS -12.3 ps at ss
    groute_repair: setup WNS 1.3 ps, TNS 0.0 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

and its detailed route left, pass by pass (run 29 in parentheses):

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
   * - Trial
     - 38,127
     - 7,301
     - 5,095
     - 345
     - 78
     - 42
     - 32
     - 3
     - 1
   * - Run 29
     - 57,667
     - 17,771
     - 15,629
     - 3,267
     - 1,611
     - 1,102
     - 807
     - 641
     - 533

The route took 119 minutes at six threads (18.7 GB at peak). The trial's
views and RTL differ from run 29's, so the comparison holds for the
spine's congestion, not for timing. The project's IR map on the trial's
routed database, with estimated cell power (``IR_ESTIMATE``) and each
slice copy at 71.25 mW, read::

    ir_map: pass VDD worst drop 13.30 mV (1.90% of 0.70 V) at 1.25 times the estimate power, budget 2.0%, at FILLER_79_12139/VDD at (656.6130, 257.3100)
    ir_map: pass VSS worst drop 11.77 mV (1.68% of 0.70 V) at 1.25 times the estimate power, budget 2.0%, at clk_slices_0_delay_0/VSS at (88.9110, 268.9200)

against 1.96% and 1.92% on run 28's placed top with the full stacks, in
the same map. With estimated power the map does not judge, and the
trial was not taken further.
