Run 25: the slice routed with its repairs legalized in place, a trial top on new RTL
=====================================================================================

The build folder of run 24 was still in place. The slice went on from its
clock tree database of run 24 (``make slice-groute``, ``make
slice-groute-repair`` and ``make slice-gds``, all at ``FLOW_THREADS=12``,
on commits 5631fe9 and 3d8cb7c; the first post-route round with
``ECO_ROUNDS=1``, the second with the default of two). A trial of the top
on the RTL of commit b14faa6 and the constraints of 3ecb9db ran from
synthesis to its repaired global routes in a separate checkout and build
folder, on the slice's views from its tree database (``make
top-groute-repair FLOW_THREADS=3``), so that its figures compare with run
24's top.

The slice's global routes
-------------------------

Run 24's slice stopped in the global route stage: after the hold repair a
full legalization moved cells by 17,728 um in all, and the incremental
route over the nets that those moves touched ran 56 minutes and ended::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Diagnosis: the incremental route redoes every net whose pins moved. The
legalizer was free to move every cell to make room for the repair's new
ones, so the repair of a few nets became a reroute of thousands, against
routes that were already in place around them.

Fix (commit 5631fe9, ``flow/scripts/legalize_new.tcl``): each repair in the
global route and repair stages now runs inside its incremental route, and
every placed cell that the repair neither added nor resized is locked
while the legalizer runs, as the post-route stage already did. The stage
then ran in 28 minutes, start to end::

    [INFO GRT-0303] Global routing runtime = 00:04:13
    groute: before repair, setup WNS -282.8 ps, TNS -14085.5 ps at ss, hold WNS -73.1 ps at ff
    groute: 584 cells added, 94894 kept in place
    [INFO RSZ-0032] Inserted 209 hold buffers.
    groute: after repair, setup WNS -51.5 ps, TNS -826.6 ps at ss, hold WNS 10.0 ps at ff
    groute: 5191 cells added, 95242 kept in place
    groute: setup WNS -387.6 ps, TNS -5738.5 ps at ss
    groute: hold WNS -7.3 ps at ff

The first route had no overflow (38% of the resources used). The cell
count grew by 5,191 over the setup and hold repairs, although the hold
repair's summary counts 209 buffers; area grew 1.8%. After the
incremental route three port nets read far worse than the repair's
estimate: the worst path runs from ``blk_data[237]`` through an
``INVx1`` that drives 47.2 fF at a 528 ps slew. The repair stage that
follows (5 minutes) fixed 12 slew misses with 30 buffers and swapped 523
cells' threshold voltage::

    groute_repair: setup WNS -136.3 ps, TNS -427.8 ps at ss
    groute_repair: hold WNS -10.1 ps at ff

Three port paths (``blk_data[237]``, ``[219]``, ``[227]``, through such
inverters, with slews of 538 to 629 ps at their flops) gave the worst
-136.3, -111.4 and -87.4 ps; every other path was within 28.4 ps. These
nets have a fix in the post-route stage's design repair, so the detailed
route was started.

Detailed route and post-route stage
-----------------------------------

Ten passes took 49 minutes at twelve threads (31.5 GB at peak), against
96 minutes in run 22, and ended with far more markers::

    Markers after passes 0 to 10: 35,964, 11,544, 9,604, 3,166, 2,395,
    2,068, 1,871, 1,672, 1,660, 1,445, 1,058
    [INFO DRT-0267] cpu time = 05:59:28, elapsed time = 00:49:14, memory = 26091.96 (MB), peak = 31450.09 (MB)
    route: 1058 detailed route markers

Of the 1,058, 965 lie at x = 80 to 120 um, y = 0 to 20 um, 799 of them in
one window of 20 um at x = 80 to 100 um: end-of-line keep-outs (443),
shorts (295), metal spacing (116), on M3 (382), M2 and M4 (223 each). A
count of that window on the routed database gives the cause: the 60 um of
the bottom edge from x = 70 to 130 um hold 466 pins, and the strip
x = 80 to 100 um, y = 0 to 10 um holds 1,471 cells at 78% of its area,
529 of them hold buffers, beside 576 of the copier's cells and 117 input
buffers. The hold repair of the global route stage put its port buffers
there, on top of the port registers that run 22 already found crowded
(DR-20).

The first post-route round (``eco.tcl`` on the route stage's SPEF, then
``eco_route.tcl``, ten passes in 30 minutes)::

    eco: before repair, setup WNS -49.6 ps, TNS -888.5 ps at ss, hold WNS -15.4 ps at ff
    eco: after repair, setup WNS -9.9 ps, TNS -15.6 ps at ss, hold WNS 0.1 ps at ff, on the parasitics read
    eco: 284 cells added, 100725 kept in place
    eco: 725 nets changed
    Markers after passes 0 to 9: 15,282, 3,345, 2,476, 1,772, 1,557,
    1,349, 1,172, 1,047, 987, 713, then 617

On its own extraction the routed slice reads::

    finish: setup WNS -66.1 ps, TNS -479.3 ps at ss
    finish: hold WNS -22.7 ps at ff
    Design area 21346 um^2 65% utilization.
    finish: 617 detailed route markers (eco1_drc.rpt)

539 of the 617 markers lie in the same 20 um window. The worst setup
path is again a port path through an ``INVx1`` on a long wire
(``blk_data[147]``, 32.4 fF, 361 ps slew); the worst hold paths run from
the ``fill_data`` ports through five hold buffers each, to registers that
the tree clocks 80 ps after the ports' reference.

A second round on the first's extraction (``eco1.spef``) estimated
-7.6 ps and -0.1 ps after its repair (248 cells, 575 nets), but its route
went the other way::

    Markers after passes 0 to 10: 23,585, 7,503, 5,666, 4,854, 4,416,
    4,253, 4,065, 4,022, 3,958, 3,930, 3,482
    [INFO DRT-0267] cpu time = 04:12:59, elapsed time = 01:00:07, memory = 29471.14 (MB), peak = 33346.69 (MB)

The slice therefore keeps the first round (commit 899f8a5:
``SLICE_ECO_ROUNDS`` 1, ``TOP_ECO_ROUNDS`` 2), and the final report now
counts the markers of the rounds that ``final.odb`` holds; it had counted
the discarded second round's 3,482 at first.

The DEF and GDS were written (``gds: wrote build/sce_slice/final.gds``,
the four SRAM models black boxes as before), and the slice's three timing
views and its abstract from the routed database, one corner a session
(``make slice-abstract ABSTRACT_SOURCE=final``)::

    abstract: wrote build/sce_slice/sce_slice.lef with 3 open M6 bands

The top on new RTL, to its global routes
----------------------------------------

Run 24's routed top missed setup by 58.9 ps on one path, from the port
``m_axis_tready`` to the output port register's clock gate
(``u_output_collector/u_port_gate.u_icg/ENA``), which the tree clocks at
599.6 ps against 860.4 ps for the registers that set the port budgets.
Commit b14faa6 takes tready out of the gate's enable: the gate opens
whenever a load may come, and the register selects its load (a reason
from a report, listed under the RTL freeze in ``README.rst``). The top's
bench, coverage and mutants gave the figures of run 24 again (``signoff
run signoff/sce_top.toml --only design,bench,coverage,mutants``: 15 of
15, 95.5% and 94.1%, 28 of 30 and 16 of 20).

A trial of that RTL in a separate checkout, on the slice's tree views as
in run 24, read on its first global routes::

    scan_in[26] -> u_slice_6/scan_in[2]   -140.7 ps, 106.6 fF on one wire, 2,548.8 ps of slew at the slice's pin
    m_axis_tready -> u_output_collector/port_n_q[109]   +0.6 ps (the worst tready path)

The wire from ``scan_in[26]`` at x = 0 to the slice's pin at x = 569 um
had no buffer: the slices' timing views carry no slew limit, so the
design repair saw none at that pin. Commit 3ecb9db sets the cells' own
320 ps limit on every pin of the top (``set_max_transition``); placed
again, the design repair buffered that wire (``wire15830``, BUFx16f at
x = 435 um) at 0.1% more area (279,561 against 279,254 um2 in run 24).
The trial then ran through its tree and global routes::

    cts: setup WNS -20.4 ps, TNS -40.8 ps at ss
    cts: hold WNS 9.0 ps at ff
    global route: overflow 0, 12.96% of the resources used
    groute: setup WNS -55.6 ps, TNS -553.6 ps at ss
    groute: hold WNS 10.0 ps at ff
    groute_repair: setup WNS -10.4 ps, TNS -10.4 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

against run 24's -20.6 ps and +10.0 ps on its repaired global routes. The
worst path left is a scan output (``u_slice_6`` to ``scan_out[27]``),
which the flow times at the function clock because scan enable is free
there and sign-off times in shift mode at 10 ns; the worst function path
reads +2.7 ps. No slew or load miss was left.

Pictures: ``runs/sce_slice_route.png`` is this run's routed slice, drawn
from its GDS. ``runs/sce_top_route.png`` is the top's GDS, streamed in this
run (``make top-gds ABSTRACT_SOURCE=final -o build/sce_top/final.odb``)
from run 24's routed top, whose RTL is that before commit b14faa6 and
whose timing was closed on the slice's tree views, merged with this run's
slice GDS. It is the first GDS of the top; its layout is not the one that
sign-off is to judge, which is being rebuilt on the new RTL and the
routed slice's views (below). The top's own timing on the routed slice's
views, from its final report on that database: setup -58.9 ps (TNS
-71.1 ps), hold -4.3 ps.

Sign-off of the routed slice
----------------------------

``signoff run signoff/sce_slice.toml --out build/so-slice -j 6`` on
commit 899f8a5, 35 minutes::

    SIGNOFF FAIL sce_slice (not signed off): 18 passed; failed: gatesim, drc, electrical, record; open: rtl, routing, ir, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Against run 22:

==============  =====================================  =====================================
check           run 22                                 run 25
==============  =====================================  =====================================
gatesim         0 of 24 runs                           24 of 24 runs pass on the routed
                                                       netlist; fails only because the
                                                       pending row is now unused (removed)
structure       scan outputs driven twice              passes
slack, setup    -128.0 ps, 56 endpoints                -117.1 ps, 185 endpoints, 3.79 ns
slack, hold     -10.7 ps (FF), 12 endpoints            -21.3 ps (FF), 32 endpoints
slew            44 pins, worst 0.795 ns                44 pins, worst 0.714 ns
fanout          passed                                 10 clock leaves at 26 loads (24)
clock slew, TT  112.4 ps on 105 pins                   257.3 ps on 309 pins
port skew, SS   157 ps, one register                   106.9 ps, 217 of 1,152 registers
routing         59 shorts and other markers            cut shorts and spacing, end-of-line
                                                       keep-outs, all in the port strip
lvs             24 shorts                              51 shorts
drc             passed on 69 windows                   34 markers in 4 rules, port strip
ir              1.16% (VDD), 1.18% (VSS)               0.99% and 1.05% (limit 0.8%)
power           71.3 mW                                68.1 mW
==============  =====================================  =====================================

``record`` failed on the power figure alone (68.121 against the recorded
71.261 mW). ``rtl`` stays open for the inverted flops, as before.

The ten clock leaves over the fanout limit each drive 24 registers and 2
SRAM clock pins, which the flow hangs on the register tree after it is
built. The tree's leaves were bounded to 20 um in run 24; the SRAM pins
then came on top of full leaves.

The project's own checks on the routed slice and run 24's routed top:
``make scan-sim`` passed (40 chains at both levels shift out after exactly
their traced length, the longest 3,779 flops), and ``make
physical-figures`` passed (slice SLVT 21.4% of 101,101 cells, input
boundary flops clocked at 405.1 ps against 424.3 ps for the output ones on
average, insertion delay 456.4 ps mean and 565.8 ps latest at SS, skew
208.3 ps; top channels 9.94 to 10.08 um, SLVT 14.4%, skew 353.1 ps).

``make ir-map`` on the routed slice with sign-off's power per instance
first refused the file (``ir_map: FAIL build/so-slice/power/instances.tsv
has no instance and total power columns``): sign-off writes watts in a
``total_w`` column, which the script now reads. It then gave::

    ir_map: workload power 27.46 mW at the workload, 34.32 mW at 1.25 times
    ir_map: FAIL VDD worst drop 9.12 mV (1.30% of 0.70 V) at 1.25 times the workload power, budget 1.0%, at FILLER_186_1771/VDD at (96.7680, 51.5700) over 443927 pins
    ir_map: FAIL VSS worst drop 9.55 mV (1.37% of 0.70 V) at 1.25 times the workload power, budget 1.0%, at clkbuf_leaf_35_clk/VSS at (101.0340, 44.2800) over 443927 pins

The drops are about 1.3 times sign-off's, as the factor of 1.25 would
give, but the total that the script prints, 27.46 mW, is well below
sign-off's 68.1 mW; whether the SRAMs' share enters the analysis has not
been traced. The top had no sign-off power run in this build, so its
level failed as it should (``no workload power per instance``). Flat
timing was not run: it needs the top's sign-off parasitics of the layout
that it times, and the top is being rebuilt.

The top's rebuild
-----------------

With the slice's views from its routed database, the top was started from
synthesis on the new RTL (``make top-final ABSTRACT_SOURCE=final
FLOW_THREADS=6``, commit 899f8a5). On its repaired global routes::

    cts: setup WNS -139.8 ps, TNS -176.8 ps at ss
    cts: hold WNS 9.8 ps at ff
    groute: before repair, setup WNS -88.0 ps, TNS -588.1 ps at ss, hold WNS -19.0 ps at ff
    groute: after repair, setup WNS -265.3 ps, TNS -480.1 ps at ss, hold WNS 10.0 ps at ff
    groute_repair: setup WNS -180.4 ps, TNS -248.8 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

The two worst paths are scan outputs (``u_slice_6`` to ``scan_out[27]``,
-180.4 ps, and ``u_slice_7`` to ``scan_out[31]``, -59.4 ps), which the flow
times at the function clock because scan enable is free there, and which
sign-off times in shift mode at 10 ns. The worst function path reads
-9.1 ps, and the ``m_axis_tready`` paths +0.2 ps and better. The detailed
route started at six threads and was started again at twelve once the
slice's sign-off run had ended (``make top-final ABSTRACT_SOURCE=final
FLOW_THREADS=12 -o build/sce_slice/sce_slice.lef``: commit d044c52 changed
the slice's tree stage, and without ``-o`` make began to rebuild the slice
from its tree, which was stopped before it wrote anything but the stage's
hash). It was running when this record was written; its stages keep
their databases for the next session.

Next
----

* The slice's hold buffers. A count on the routed database, following
  each chain of ``hold*`` buffers to the pin that it ends at: about 9,100
  in all, 5,360 of them ending at scan inputs (``SI``) and about 2,200 at
  the inputs of ``BUFx2`` and ``INVx1`` cells. In the port strip (y below
  20 um) there are about 3,500: 1,095 ending at scan inputs, 895 at the
  ports' input buffers (``input*``), about 930 at synthesized inverters,
  six to each, and 448 at data inputs. The
  chains are stitched by placement before the tree; stitched again after
  the tree so that neighbours in a chain share a leaf, the scan paths
  might need far fewer, since the skew between two registers of one leaf
  is small whatever the wire estimate. The tree stage read -112.0 ps of
  hold before its repair and +0.2 ps after it, and the global routes took
  the slice back to -73.1 ps, so both the order and the tree's wire
  estimate count; how many of the 5,360 sit between leaves has not been
  counted. The port paths need a look at the ports' hold
  budget against the boundary registers' clock.
* The slice's port strip: spread the port pins over more of the bottom
  edge, or keep the placer's density down there.
* Four registers hang directly on branch nets of the slice's tree, each
  beside 7 to 11 buffers, read on the routed database: the worst clock
  slew pin (``u_copier/u_output/fold_high_q[27]``, on
  ``clknet_4_5__leaf_clk_regs``, whose loads span 37 by 67 um), the
  earliest port register of the port skew check (``blk_stream_q[3]``),
  ``gen_reset[7].rst_q`` and ``u_copier/fill_data_q[172]``. They were
  there in the tree database already; the top's has none. A step after
  the slice's tree (``flow/scripts/cts_branch_sinks.tcl``, added after
  this run) gives each a leaf buffer of its own. Tried on this run's tree
  database, it buffered the four, moved no other cell, left none behind
  and left the worst setup (-42.8 ps) and hold (-4.9 ps) as they were;
  the slice has not been built with it yet.
* The slice's leaf clock nets on M2 and M3, against the tree's estimate on
  M5, which costs 73 ps of hold at global route and about 5,000 cells of
  repair; and the SRAM clock pins, which take leaves past the fanout
  limit.
* The top's post-route stage and GDS on the new layout, then its sign-off
  run, flat timing and the IR map at the top.
