Slice with its ports spread over two layers and a deeper port strip
===================================================================

This run took the frozen RTL (49163c8) through the whole slice flow on the
pin plan of commit 0c9bf22, with ``make slice-groute-repair FLOW_THREADS=8``
and then ``make slice-route FLOW_THREADS=8``. Its synthesized netlist is
byte-identical to that of run 20.

Diagnosis
---------

Run 20d's detailed route ended its twelfth pass with 238 markers, 236 of
them in the port strip under bank 6 (DR-20). Reading that run's floorplan
showed why the strip was so full at the pins: the pin placer had put each
lane group at its closest spacing, three M3 tracks (0.108 um), from the
west end of its segment, and left the rest of the segment empty. Ten of the
fifteen 10 um bins along the edge held 92 or 93 pins, one on every third
M3 track. The strip behind them held 1,840 hold buffers at global route
(859 of them on paths from a port), in 8.64 um.

Changes (commit 0c9bf22):

* The macro plan places every port itself: each lane group spread evenly
  over its whole segment, the control ports over the middle 16 um,
  alternately on M3 and M5. Pins on one layer now stand 0.249 um apart
  (0.262 um for the control ports), 573 on M5 and 574 on M3 besides
  ``clk``. The top meets these pins across its spine, so half of them
  reach it a layer higher.
* The port strip is 12.96 um deep instead of 8.64 um. The outline does not
  change (149.472 by 224.370 um), because the upper bank row is held at the
  top of the lowest M6 band: the gap between the bank rows is 14.69 um
  instead of 19.0 um.

Figures
-------

::

    21 macro plan: outline 149.472 by 224.370 um for 9969 um2 of cells
    21 macro plan: lane group 0, 256 ports from 1.08 to 33.91 um, 0.249 um apart on each layer
    21 macro plan: 122 control ports in the middle 16 um, 0.262 um apart on each layer
    21 place: before timing repair, setup WNS -272.8 ps, TNS -74091.9 ps at ss
    21 place: setup WNS -24.3 ps, TNS -594.5 ps at ss
    21 place: hold WNS -16.4 ps at ff, ideal clocks
    21 cts: setup WNS -41.0 ps, TNS -380.3 ps at ss
    21 cts: hold WNS 1.2 ps at ff
    21 groute: before repair, setup WNS -293.7 ps, TNS -12813.5 ps at ss, hold WNS -60.7 ps at ff
    21 groute: setup WNS -344.0 ps, TNS -8129.6 ps at ss
    21 groute: hold WNS -13.3 ps at ff
    21 groute_repair: setup WNS -6.8 ps, TNS -30.5 ps at ss
    21 groute_repair: hold WNS 2.8 ps at ff

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 20 (frozen RTL)
     - This run
   * - Setup WNS and TNS at SS after placement
     - -43.8 ps, -1.83 ns
     - -24.3 ps, -0.59 ns
   * - Hold WNS at FF after placement, ideal clocks
     - -6.1 ps
     - -16.4 ps
   * - Setup WNS and TNS at SS after the tree
     - -82.9 ps, -4.84 ns
     - -41.0 ps, -0.38 ns
   * - Hold buffers at the tree (function, shift)
     - 9,668, 638
     - 9,813, 204
   * - Global route overflow
     - 0
     - 0
   * - Setup WNS and TNS at SS after ``groute_repair``
     - -14.0 ps, -0.12 ns
     - -6.8 ps, -0.03 ns
   * - Hold WNS at FF after ``groute_repair``
     - -20.7 ps
     - +2.8 ps
   * - Design area after ``groute_repair`` (um2)
     - 
     - 21,273

The floorplan check (``make slice-check``) passed all 22 items on the
placed database, among them every signal port on the spine edge and every
pin on its layer.

Global route still loses hold when it replaces the tree stage's wire
estimate: +1.2 ps after the tree became -60.7 ps on the global routes, and
the 2,433 hold buffers that the global-route stage then added took setup
from -293.7 ps to -344.0 ps. The repair stage after it recovered both.

Detailed route
--------------

The first detailed route of this run (``make slice-route FLOW_THREADS=8``,
then bounded to 64 passes, beside the top's route of run 21t) followed run
20d's course pass for pass:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Markers after pass
     - Run 20d
     - This run, first route
   * - 0
     - 33,996
     - 36,358
   * - 1
     - 
     - 8,710
   * - 2
     - 7,163
     - 7,453
   * - 3
     - 1,836
     - 1,678
   * - 4
     - 
     - 1,039
   * - 5
     - 
     - 776

It was stopped in its sixth pass, two hours in, by a mistake: a command
meant to stop the top's route of run 21t matched this router's process
too. No routed database was written.

The markers after pass 1 show that spreading the pins did not empty the
hot spot. 2,663 of the 8,710 lay at x = 80 to 140 um, y < 20 um, on the
nets of the copier's output beat stage (``u_copier/u_output/u_beat``, 825
marker sources on its own nets and 335 on its ``stage`` registers), the
``out_data`` port registers and the output clock branch. The strip's
cells fill it as densely as before, 59 to 86% in each 10 um bin at global
route, because the placer spreads the design at one density and the deeper
strip took more of the logic beside it. What crowds the router there is
the output rotator's wiring into its 256 port registers, not the pins.

The route was started again from the same repaired global routes with
``make slice-route FLOW_THREADS=12``, bounded to ten passes (commit
ffce8ca), so that it ends with its markers written and the post-route stage
routes again. It repeated the first route's counts pass for pass and went
on to 579, 555, 346 and 339 after passes 6 to 9, in 1 hour 43 minutes::

    route: 210 detailed route markers
    [ERROR DPL-0050] No fillers found for RVTN.
    Error: route.tcl, 22 DPL-0050

The final report holds 210 markers (run 20d had 238 after pass 12). Of the
339 after pass 9, 272 lay at x = 100 to 120 um, y < 20 um, and 55 at
x = 80 to 100 um, y = 40 to 60 um. The stage then stopped in its fill step,
which offered only LVT fillers, before it wrote the routed database, so
this route is lost as well. The route stage now saves the routes before it
fills and offers the fillers of all three threshold voltages, as does the
post-route stage (a fill of this run's repaired global routes placed
340,199 fillers with them).

Next
----

The output beat stage needs room of its own: padding for its cells, or a
lower placement density under the port strip, judged by the density of
the strip and the markers of the first passes.
