Top on the slice's spread pins
==============================

This run took the top's frozen netlist (its synthesis is byte-identical to
run 20t's) from the floorplan to detailed routing on the slice abstract of
run 21, written from run 21's tree database
(``make slice-abstract FLOW_THREADS=4``, then
``make top-groute-repair FLOW_THREADS=6 -o build/sce_slice/sce_slice.lef``
and ``make top-route FLOW_THREADS=6 -o build/sce_slice/sce_slice.lef``,
on the flow of commit 0c9bf22). The ``-o`` keeps make from rebuilding
the slice's abstract while the slice's own run goes on in the same build
folder. The slice is 149.472 by 224.370 um (148.608 by 223.020 um in
run 20t), so the top's outline is 657.828 by 514.080 um.

::

    21t floorplan: cell area 8814.0 um2, row area 28147.8 um2, utilization 31.3%
    21t place: before timing repair, setup WNS -293.3 ps, TNS -2941.4 ps at ss
    21t place: setup WNS 14.4 ps, TNS 0.0 ps at ss
    21t place: hold WNS -65.5 ps at ff, ideal clocks
    21t cts: gated registers 15118, latency at ss 442.6 to 550.8 ps, mean 503.0 ps
    21t cts: before repair, setup WNS -552.0 ps, TNS -2113.0 ps at ss, hold WNS -61.5 ps at ff
    21t cts: setup WNS -30.6 ps, TNS -45.7 ps at ss
    21t cts: hold WNS 9.3 ps at ff
    21t groute: before repair, setup WNS -39.9 ps, TNS -555.5 ps at ss, hold WNS -38.7 ps at ff
    21t groute: setup WNS -1.3 ps, TNS -1.3 ps at ss
    21t groute: hold WNS -3.2 ps at ff
    21t groute_repair: setup WNS 3.1 ps, TNS 0.0 ps at ss
    21t groute_repair: hold WNS 10.0 ps at ff

Global route ended without overflow (total usage 14.28%; M4 31.86%,
M2 20.31%, M3 19.47%).

Detailed route
--------------

The detailed route (``TOP_ROUTE_ITERATIONS`` 12) took 7:37 for pin access
and 1:02 for track assignment at six threads, beside the slice's route::

    [INFO DRT-0199]   Number of violations = 100411.
    [INFO DRT-0267] cpu time = 07:12:39, elapsed time = 01:18:09, memory = 8695.96 (MB), peak = 10420.31 (MB)
    [INFO DRT-0199]   Number of violations = 58113.
    [INFO DRT-0267] cpu time = 07:56:43, elapsed time = 01:25:27, memory = 8851.89 (MB), peak = 11084.05 (MB)

Its first pass grew through the spine as in run 20t (64,487 at 60%,
against 62,981 there), so the slice's pins were not the cause. At 85
minutes a pass, the remaining ten would not have ended in this session,
and the run was stopped in its third pass to free the machine for the
slice. No routed database was written.

The marker report after pass 1 (``route_drc.rpt-1.rpt``) lists at most
10,000 markers of a type, 40,643 of the 58,113 in all:

* Types: short, metal spacing and end-of-line keep-out (10,000 each,
  capped), end-of-line spacing 5,107, cut spacing 3,840, recheck 1,054,
  cut short 640.
* Layers: M2 11,361, M3 9,799, M4 9,147, M5 3,122, V3 2,402, M6 2,356.
* Place: all within the spine (y = 230 to 280 um). Half of them, 20,235,
  lie at x = 300 to 400 um, the middle of the spine, and the rest fall off
  to both ends (1,332 at x < 50 um, 119 at x > 650 um).
* Nets: in the middle, 14,150 marker sources are nets of the stream
  directory (``u_stream_directory``), 12,412 repair buffers' nets and
  5,124 the column stages' nets. Over the whole report 11,486 markers
  touch a stream-directory net, between x = 218 and 458 um.

The stream directory's 8,738 cells (1,178 um2) are spread from x = 172 to
460 um, but its wires gather in the middle, where the column links cross
it. The cell density there is not the highest of the spine (59 to 61% in
the worst 10 um bins at x = 340 to 350 um; the west end reaches 68% with
few markers), so the crowding is of wires: the directory's 64 entries
fan into the dispatcher and the column links in the middle of the spine.

Placement trials
----------------

Global routing shows none of this (overflow 0), so the placed database
was measured by the wire density of each net's bounding box (RUDY) in
10 um bins over the spine. Its peak lies at x = 360 um, y = 240 um, where
the markers gather: 5,413 against a spine mean of 3,064. The nets that
cross that bin are repair buffers' nets (385 nets), the stream directory's
(388), the column spill stages' (182) and the column output stages' (71).

Two placements were made beside the routes, from this run's grid database
with this run's settings, each with one change to ``global_placement``
(a scratch copy of ``flow/scripts/place.tcl``, not committed):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placement
     - RUDY peak
     - Spine mean
     - Setup WNS after repair
   * - This run
     - 5,413
     - 3,064
     - +14.4 ps
   * - ``-routability_driven``
     - 5,413
     - 3,064
     - +5.6 ps
   * - ``-routability_driven -routability_target_rc_metric 0.80``
     - 5,322
     - 2,988
     - +11.3 ps

The placer's own congestion figure was 0.88, under its default target of
1.01, so the first trial inflated no cell. With a target of 0.80 it
inflated 0.06% of the area over six iterations, and its congestion figure
stayed at 0.877. Neither trial was routed.

Next
----

Routability-driven placement does not move the peak. The stream directory
and the column spill stages meet in the middle of the spine, so the next
trial gives the stream directory a region of its own toward the spine's
west end, where the stream ports enter, and is judged by the RUDY peak and
then by a first routing pass.

Not run: the rest of the detailed route, the post-route stage, GDS and
sign-off at the top.
