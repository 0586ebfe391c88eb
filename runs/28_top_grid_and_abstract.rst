Run 28: the top's power grid, the slice abstract's strip and supply pins, and the own checks' fixes
==================================================================================================

Run 28 rebuilt the top from its floorplan, in the main build folder at
eight threads, on run 27's routed slice (copied from run 27's build folder)
with a new abstract, after three findings on run 26's routed top. The
own checks' fixes came first (commit f4646f6), then the grid (74c071d), and
then the abstract's strip and the rail stacks' cut pitch (commit of this
record).

Flat timing counted the ports from the ideal edge
-------------------------------------------------

Run 26's flat timing read -882.3 ps of setup at ``scan_out[27]`` and
-718.2 ps of hold at ``fill_data[47]``, and -250 to -633 ps into every
slice, each from a top ``scan_in`` port::

    -718.2   slack (VIOLATED)   fill_data[47] ... payload_q[55]: clock network delay 838.2 at the register, input external delay at 0.0

The top's constraints take the port budgets from ``at_mean_arrival``,
which adds a ``-reference_pin`` only once ``::clock_tree_built`` is set;
``flow/checks/flat_timing.tcl`` did not set it, so each port counted from
the ideal edge, 840 ps ahead of the registers. With it set before the
constraints (f4646f6), on the same databases and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst boundary hold (ps)
   * - func SS
     - -149.8 (m_axis_tready to port_n_q[71])
     - -107.9 (m_axis_tdata[201])
     - +38.4 into u_slice_2
   * - func FF
     - +153.6
     - -70.2 (m_axis_tdata[201])
     - -18.4 into u_slice_3 (u_fill/payload_q[199] to fill_data_q[191])
   * - shift SS
     - +4,021.2
     - -7.0 (fill_req_addr[32])
     - 
   * - shift FF
     - +4,330.7
     - -27.5 (fill_req_addr[32])
     - -10.2 into u_slice_7

Out of the slices hold is at least +132.6 ps. The flat mean clock arrival
counts every register of the engine, the slices' too, whose clocks arrive
90 to 190 ps after the top's, so the port paths are judged against a
later reference than in sign-off of the top alone (-5.9 ps on the same
``m_axis_tready`` path there). The check still judges every path. The
boundary report was appended to across runs; it is now written afresh in
each session.

The top's IR map and the slices' supply pins
--------------------------------------------

The project's map gave each slice copy sign-off's 0 W (its timing view
has no power) and refused the result because each copy had a single row in
the voltage file. OpenROAD's PDNSim joins that row's base node to a
terminal on every shape of the copy's supply pin (read in its network
builder, ``IRNetwork::generatePolygonsFromITerms``; the joins are 1 mOhm),
so the refusal now checks instead that the top's vias from M6 to M7 land
on the copy's pin shapes (35 of 35 per copy), and each copy draws the
slice's own mapped power (71.25 mW). Run 26's top then mapped::

    ir_map: workload power 605.67 mW at the workload, 757.09 mW at 1.25 times
    ir_map: FAIL VDD worst drop 47.67 mV (6.81% of 0.70 V) at 1.25 times the workload power, budget 2.0%, at u_slice_2/VDD
    ir_map: FAIL VSS worst drop 50.54 mV (7.22% of 0.70 V) at 1.25 times the workload power, budget 2.0%, at u_slice_5/VSS

Sign-off had read 5.52% and 5.83% at the workload, at the same nodes.
Trials in the same map on run 26's database, each with one layer's
resistance changed in the map alone (``set_layer_rc``):

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD at 1.25 times
     - Worst place
   * - as built
     - 6.81%
     - slice base nodes
   * - M6 nearly ideal
     - 2.52%
     - a clock tap in the spine
   * - M8 and M9 4.4 times wider
     - 4.14%
     - slice base nodes
   * - both
     - 1.63%
     - a clock tap in the spine
   * - M6 ideal, M8 2.5 and M9 5 times wider
     - 1.72%
     - a clock tap in the spine

The analysis draws a block's current at the middle of each supply pin
shape, so each of a slice's 147 um M6 straps (0.288 um wide, 0.38 ohm a
square) carried its whole current to its middle; in the slice its M5
straps take it down along the strap's length. The abstract now gives
each strap as pieces of at most 10.8 um overlapping by 1 um, the same
metal. M8 and M9 are 0.336 and 0.356 ohm a square in the kit, and the deck
allows at most 2 um on them (M8.W.5, M9.W.5), so each net now has four
1.8 um straps in every 50 um on both layers (74c071d). On the placed top
of this run, with estimated cell power (activity 0.1) and each slice copy
at 71.25 mW:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD at 1.25 times
     - Worst place
   * - run 26's grid (run 26's routed database, same estimate)
     - 6.86%
     - u_slice_2
   * - new M8, M9 and pieces, M7 pairs every 10.8 um
     - 2.49%
     - spine rows (slices 1.43%)
   * - the same with the spine's M1 and M2 rails ideal
     - 1.42%
     - slices
   * - the same with M7 ideal
     - 1.74%
     - spine
   * - the same with the rail stacks' cuts ideal
     - 2.31%
     - spine
   * - M7 pairs every 5.4 um
     - 1.96% (VSS 1.92%)
     - the output buffers at the east die edge, the output collector's clock gate

Global routing had used 0.04% of M7 in run 26, so M7 pairs now stand every
5.4 um, which halves the rails' run to a stack.

The top's DRC and LVS on the placed slices
------------------------------------------

The GDS of run 26's top, streamed again by gds.py of commit 2b46b41, was
checked with ``signoff run signoff/sce_top.toml --only drc,lvs``. The
slices now stand in place (the ``gds/cells`` item passes) and LVS traces
the connections: 47 shorts, such as ``VDD to column_blk[157] to
column_blk[701]`` and ``fill_data[129] to net18424``. DRC (5,273 s at four
cores) fails 10 of 13 items::

    fail rule/V6.S.1-2-3: 90685 of 'Min. spacing between V6 : 45nm' ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    fail rule/M4.S.2: 282 of 'Min. horizontal spacing between M4 : 40nm' at (653.41, 264.88) ...
    fail rule/M5.S.2: 140 ...  rule/V4.S.1-2-3: 85 ...  rule/M4.S.1: 36 ...  rule/M4.AUX.3: 28 ...
    fail rule/M6.S.1: 24 ...  rule/M5.S.1: 8 ...  rule/V5.S.1-2-3: 7 ...  rule/M3.S.6: 2

The V6 markers are in the rail stacks from M2 to M7, which had pdngen's
default arrays; they now use a cut pitch of 0.078 um, as the M6 to M7
arrays over the slices do. Many of the others lie at the slices' pin
edges (y = 228 to 234 um and 302 um). The abstract covered M1 to M5 only
from 0.18 um above the pin edge, and the slice has 486 shapes on M2 to M6
in that strip (its pins' wires, rails and port-strip routes) that the top's
router could not see. The abstract now keeps them as obstructions, less
the 10 that touch a signal pin on their layer. Which of the markers and
shorts each change removes was not traced one by one; the 47 shorts also
come with run 25's slice GDS, whose own LVS found 51 shorts in its port
strip.

Run 28's stages
---------------

A first pass of the top on the new grid (M7 every 5.4 um, the rail stacks
with pdngen's default arrays, the abstract without the strip) read on its
placement +1.5 ps and +1.0 ps (ideal clocks), -111.4 ps and +9.0 ps after
the tree, and on its repaired global routes -20.4 ps (TNS -21.5 ps) and
+10.0 ps, worst ``u_slice_7/scan_out[3]`` to ``scan_out[31]`` through six
``BUFx12f`` wire buffers; no overflow, M7 0.06% used. Its detailed route
was stopped for the strip and the cut pitch, and the top started again
from its floorplan on commit f0afd2e, at eight threads::

    abstract: 486 shapes of the slice below the cover kept as obstructions, 10 that touch a pin left out
    abstract: 71 M6 supply straps given in pieces of at most 10.8 um
    place: setup WNS 1.5 ps, TNS 0.0 ps at ss
    place: hold WNS 1.0 ps at ff, ideal clocks
    cts: setup WNS -111.4 ps, TNS -131.4 ps at ss
    cts: hold WNS 9.0 ps at ff
    groute: after repair, setup WNS -15.3 ps, TNS -69.2 ps at ss, hold WNS 10.0 ps at ff
    groute_repair: setup WNS 3.6 ps, TNS 0.0 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

Global routing ended with no overflow (13.65% of the resources used). The
detailed route's passes left 57,416, 18,118, 15,662, 2,875, 1,347, 899,
629, 503 and 383 markers::

    route: 383 detailed route markers
    eco: before repair, setup WNS -39.9 ps, TNS -145.3 ps at ss, hold WNS -9.4 ps at ff
    eco: after repair, setup WNS -4.2 ps, TNS -6.6 ps at ss, hold WNS 0.6 ps at ff, on the parasitics read
    eco: 264 cells added, 72612 kept in place

Run 27's top (run 26's grid and abstract) also ended its route with 383
markers, 78 of them with a supply net; here 299 of the 383 have one, most
of them shorts on M3 between signal wires and VDD or VSS in the spine
(100 in one 50 by 20 um window at x = 300 to 350 um, y = 240 to 260 um).
The M7 pairs every 5.4 um put a rail stack, with its pads on M3 to M6,
under each M7 strap on every rail, twice as many as before, and the router
shorts its wires to them where the spine is crowded.

The post-route round's first attempt stopped on a pin without an access
point::

    [ERROR DRT-1231] Pin u_stream_parser/spare_q\[131\]$_DFF_P_/D does not have access point
    eco_route: attempt 2, wires taken off 1070 more nets of 717 cells beside 341 new and resized cells

and its second attempt's passes left 9,952, 1,550, 1,176, 403, 271, 215,
213, 199 and 194 markers (run 27's first round ended at 221 on the old
grid, run 26's at 153). The second round (``TOP_ECO_ROUNDS`` is 2) was
running when this was written, so run 28 has no final database, GDS or
sign-off yet. Whether the denser rail stacks should
stay, or the M7 pitch go back to 10.8 um with the rails helped some other
way, is to be judged on the round's end and on the drop map of the routed
top.
