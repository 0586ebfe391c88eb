Top placed at a lower density, with late small clock gates
===========================================================

This run rebuilt the top from its floorplan to global route on the RTL of
commit 471a042 and the slice's views written from the slice's clock tree
database of that RTL (``make top-groute FLOW_THREADS=4``, with the slice's
folder copied from the slice's build and held by ``-o
build/sce_slice/sce_slice.lef``). The flow now repairs setup after the tree
(20 iterations) and on the global routes. Run 14t had left 115 units of
overflow and -346.7 ps of setup after the tree, at the clock gates' enable
checks.

Where the overflow lies
-----------------------

A trial before this run placed and routed the top on a slice abstract
written from the slice's placement. Its timing is meaningless, because that
view has no clock tree in the slice, but its congestion showed the pattern.
At the flow's density of 0.60 it overflowed by 441, and 402 of the 421 units
in the congestion report lay in two columns of gcells, x = 338.6 to 339.7 um
and 348.8 to 350.0 um, across the whole height of the spine, all on
horizontal edges. The stream directory's 8,654 cells sat at x = 280 to
360 um, at 53 to 58% of the row area there against 18 to 47% elsewhere, and
the nets in those gcells were its own (``u_stream_directory/_0nnnn_``), the
column links between columns 1 and 2 (``gen_column[1].u_column/u_spill/merged``,
``out_link_beat_n``) and the directory's gated clocks. Every column link
crosses the middle of the spine, and the placer had packed the directory
there up to the target density because the spine is only a third full.

The two columns of gcells are the M7 straps at x = 338.58 and 349.38 um.
Where a strap crosses the spine, the grid joins every rail of its net to
it by a stack of vias from M2 to M7, whose M4 and M6 pads each take about a
track in every row of 0.54 um. The spine therefore has less horizontal
capacity at each strap, and it overflows at the straps where the demand is
highest.

Fix
---

The top is now placed at a target density of 0.45 (``TOP_PLACE_DENSITY``),
near its real fill once the tree and repair buffers are in, so that the
directory spreads along the spine. On the trial this cut the overflow from
441 to 36, and on this run from 115 (run 14t) to 47:

::

    place: setup WNS 5.0 ps, TNS 0.0 ps at ss
    M2             2403878        484702           20.16%             2 /  0 / 14
    M4             2092231        689607           32.96%             1 /  0 / 17
    M6             2938344        484340           16.48%             1 /  0 / 16
    Total         16492467       2397617           14.54%             4 /  0 / 47
    groute: before repair, setup WNS -65.7 ps, TNS -328.6 ps at ss, hold WNS -7.7 ps at ff

The 47 units are still at the same two straps, y = 235 to 272 um, one to
three units an edge, among the directory's nets. Run 19t removes them.

Clock gate enables
------------------

The trial's tree, read before repair, showed why the enables miss. Every
gate hung on the column's gate branch of five stages, which stands in for a
gate and a deep tree under it. The 256 gates of up to 13 registers
(directory entries, receive and order FIFO entries) have shallow trees, so
their registers were clocked at 732 ps on average against 785 ps for the
plain registers at ss, while the gates themselves were clocked at 657 ps.
Their enables come from plain registers, so each lost about 130 ps to the
gate's early clock. The worst were the 32 order FIFO gates of
``u_spill_fill``, whose enable runs from ``candidate_request_q`` through the
64-way ``spill_open`` select (-154.3 ps), and the directory's bind gates
(-15.9 ps). The 30 gates of 267 to 306 registers were balanced with the
plain registers (780 against 785 ps).

``flow/scripts/top_trunk.tcl`` now hangs each gate of up to 32 registers on
a third branch of seven stages, two more than the gate branch. The trunk
and trees are also built in a session of their own, because the first
attempt of this run, which dropped the timing graph after the trunk
script (``sta::network_changed``), still stopped in ``repair_design`` on a
pin of the edited network::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

On the trial the same step had stopped with signal 11. Timing the written
tree database in a new session repaired without error. The stage's
figures::

    top_trunk: 290 clock trees, 289 scan hops between two of them
    cts: before repair, setup WNS -622.1 ps, TNS -4839.6 ps at ss, hold WNS -47.6 ps at ff
    [INFO RSZ-0094] Found 81 endpoints with setup violations.
    [INFO RSZ-0046] Found 2178 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4764 hold buffers.
    cts: setup WNS -10.2 ps, TNS -19.5 ps at ss
    cts: hold WNS 8.4 ps at ff

The first line of setup is taken before the test controls are buffered, so
it does not compare with run 14t. After the stage no clock gating check is
among the 20 worst paths. Those are ``s_axis_tkeep[31]`` into the parser's
``spare_q`` (-10.2 ps), a scan output (-5.0 ps) and the scan inputs of the
east slices.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 14t
     - This run
   * - Placement density target
     - 0.60
     - 0.45
   * - Setup WNS at ss after placement (ps)
     - -32.2
     - 5.0
   * - Hold buffers after the tree, func and shift
     - 7,161 and 1
     - 4,764 and 1
   * - Setup WNS and TNS at ss after the tree (ps)
     - -346.7, -8,527.7 (no setup repair)
     - -10.2, -19.5 (20 setup iterations)
   * - Hold WNS at ff after the tree (ps)
     - 6.6
     - 8.4
   * - Global route overflow, ten iterations
     - 115
     - 47
   * - Setup and hold WNS at global route, before repair (ps)
     - -367.6 and -39.0
     - -65.7 and -7.7

The two runs differ in RTL, slice views and the setup repair after the
tree, so the gain in setup after the tree is not the branch change alone.

The stage's line of register latency reads 448.9 to 550.2 ps at ss in the
new session, against 707.2 to 827.2 ps for the same tree in the session
that built it, while ``report_clock_skew`` and the slacks are the same in
both. That line is therefore not compared here.

Not run
-------

The global route stage was stopped after 35 minutes in its incremental
route after ``repair_design``, which wrote nothing while the overflow
stood, so the stage's repair and its timing after repair were not reached.
The gating checks of the trial came from a tree without hold repair on a
placement-based slice view. Flat timing, shift mode setup and sign-off
were not run. The slice's views rest on its clock tree database with
estimated wires, so every figure is an estimate.
