Top spine tracks
================

Run 21t's detailed route gathered its markers in the middle of the spine
(20,235 of the 40,643 listed after pass 1 at x = 300 to 400 um), while its
global route reported no overflow. This run measured where the global
routes put the spine's horizontal wires, changed the floorplan and the
top's global-route derates from what that showed, and took the top to
detailed routing again, on the frozen RTL and the slice abstract of run 21
(written from its tree database).

Global routes by layer
----------------------

Four global routes were made in a scratch session from a tree database
(``global_route -congestion_iterations 10 -allow_congestion``, then
``write_guides``), one thread each, beside the slice's route. A scratch
script (not committed) summed the horizontal guides that lie in the spine
over 10 um bins along it, as a share of the layer's tracks over the
spine's height (M2 at 0.039 um, M4 at 0.048 um, M6 at 0.064 um).

On run 21t's tree database with the committed derates (a tenth on M2 and
M3, none above), the global route reproduced run 21t's (overflow 0, the
same usage per layer to 0.1%). In the middle of the spine it filled the
horizontal tracks far beyond what a detailed router can take:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - x (um)
     - M2
     - M4
     - M6
     - Markers of run 21t, pass 1, per 20 um
   * - 240
     - 71.6%
     - 86.6%
     - 66.5%
     - 2,335
   * - 300
     - 69.9%
     - 85.0%
     - 70.2%
     - 2,249
   * - 340
     - 85.0%
     - 102.3%
     - 89.1%
     - 6,698
   * - 350
     - 95.2%
     - 104.7%
     - 90.7%
     - (same bin)
   * - 360
     - 90.8%
     - 96.2%
     - 86.5%
     - 4,390
   * - 500
     - 51.4%
     - 76.0%
     - 45.5%
     - 259

The markers follow the horizontal fill. The four 256-bit buses, the
request lanes, scan and resets cross every cut of the spine, about 2,000
horizontal wires in its middle, and 168 rows do not hold them beside the
spine's own wiring.

Two ways to keep the spine at 168 rows were tried and failed:

* Derating M2 to M4 by a quarter and M5 to M7 by a tenth everywhere:
  overflow 4,863 after ten iterations (19:48), with M4 at 111% in the
  middle of the spine.
* Derating only the spine's M4 and M6 by 35% (a region adjustment), so
  that the buses would take the M6 bands reserved over the slices: the
  router moved the wires onto M2 instead (143% in the middle of the
  spine), overflow 23,962 after ten iterations (31:03). It put 19,622 um
  of M6 over the slices, about 30 wires' worth of the 1,000 bus wires.

FastRoute does not detour the buses into the reserved bands, so the
spine was raised instead.

Fix
---

* ``flow/macro_plan/sce_top.tcl``: the spine is 68.04 um (252 rows, half
  again as many tracks). The die grows from 657.828 by 514.080 um to
  657.828 by 536.760 um; the slices, channels and ports are unchanged.
* ``flow/scripts/groute.tcl``: the top derates M4 by a quarter. With the
  taller spine and no derate on M4, the global route filled M4 to 83% in
  the spine's middle and left M6 at 35% there; with the derate the peaks
  were 69% on M2, 62% on M4 and 58% on M6, still without overflow.
* The bump array grew to 13 by 11 (143 bumps). The top's sign-off power
  sources are now written from the grid stage's listing by
  ``flow/scripts/bump_sources.py``; the committed lists had been stale
  since run 21t's die.

Build and detailed route
------------------------

The top was rebuilt from its floorplan to its repaired global routes in a
separate checkout at three threads (``make top-groute-repair
FLOW_THREADS=3``, then once more from the tree after the M4 derate), and
routed at eight (``make top-route FLOW_THREADS=8``), beside the slice's
route and post-route stage. The top's synthesis was not repeated (its hash
was equal), and it was placed on the slice views of run 21's tree database,
as in run 21t::

    floorplan: cell area 8814.0 um2, row area 43018.4 um2, utilization 20.5%
    top_pdn: 143 bumps, 13 columns by 11 rows
    place: before timing repair, setup WNS -238.7 ps, TNS -768.1 ps at ss
    place: setup WNS 3.3 ps, TNS 0.0 ps at ss
    place: hold WNS -65.8 ps at ff, ideal clocks
    cts: setup WNS -39.5 ps, TNS -45.3 ps at ss
    cts: hold WNS 9.2 ps at ff
    Total         18999841       2451690           12.90%             0 /  0 /  0
    groute: setup WNS -24.9 ps, TNS -73.8 ps at ss
    groute: hold WNS 9.4 ps at ff
    groute_repair: setup WNS -22.9 ps, TNS -22.9 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

The one path that misses after the repaired global route runs from slice
6's ``scan_out[0]`` along the spine to the top's ``scan_out[24]`` port in
``func`` mode, through five long-wire buffers (-22.9 ps).

The detailed route, bounded to eight passes (``TOP_ROUTE_ITERATIONS``),
ended with 53 markers::

    [INFO DRT-0199]   Number of violations = 40252.
    ...
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0267] cpu time = 14:17:20, elapsed time = 02:21:13, memory = 8818.39 (MB), peak = 12120.72 (MB)
    route: 53 detailed route markers
    [INFO DPL-0001] Placed 1068260 filler instances.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
   * - Run 21t (45.36 um, 6 threads)
     - 100,411
     - 58,113
     - stopped
     -
     -
     -
   * - This run (68.04 um, 8 threads)
     - 40,252
     - 7,727
     - 5,797
     - 761
     - 356
     - 53

Passes 5 to 7 gave 210, 144 and 110. The passes took 38, 44, 23, 14, 6,
5, 4.5, 3 and 2.6 minutes. The 53 markers are metal spacing (26),
rechecks (11), shorts (7), end-of-line keep-outs (6) and cut spacing (3),
on M3 (29), M2 (15), M4 (7) and V3 (2); 39 of them lie in two 50 um
squares of the spine at x = 300 to 350 and 400 to 450 um.

Post-route stage
----------------

The routed database was moved into the main build folder, and the
post-route stage started with ``make top-gds FLOW_THREADS=8 -o
build/sce_slice/sce_slice.lef -o build/sce_slice/final.gds -o
build/sce_top/place.odb``. Without the last ``-o`` make placed the top
again: the top's placement hash includes the slice's timing views, and
those of run 22's routed slice differ from the tree database's. The
abstract itself is byte-identical. Read on the route stage's SPEF and the
routed slice's views, the top's routes gave::

    eco: before repair, setup WNS -102.8 ps, TNS -760.8 ps at ss, hold WNS 3.6 ps at ff
    eco: 230 cells added, 70030 kept in place
    eco: 720 nets changed
    [INFO DRT-0199]   Number of violations = 5294.

The first pass of its route over the changed nets raised the markers from
53 to 5,294, as the slice's had (run 22).

Not known yet
-------------

The post-route stage, the GDS and the top's sign-off run follow on this
routed database; their figures go into a later record. The top's tree was
balanced to the slice views of run 21's tree database, while the post-route
stage and sign-off read the views of run 22's routed slice, so hold across
the slice boundary can move between them.
