Slice scan enable tree and first detailed route
===============================================

The first detailed route of the slice started from the global routes of
run 15d (``make slice-route FLOW_THREADS=4``). Pin access took 13.8 minutes
for 568 unique instance patterns. The router then warned about one net and
grew by about 650 MB for each per cent of its first pass:

::

    [WARNING DRT-0120] Large net scan_en has 9101 pins which may impact routing performance.
    [INFO DRT-0267] cpu time = 00:02:25, elapsed time = 00:00:51, memory = 2836.38 (MB), peak = 2970.23 (MB)
        Completing 10% with 0 violations.
        elapsed time = 00:05:25, memory = 8853.47 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:11:08, memory = 15598.45 (MB).

It was stopped there, at 17.3 GB resident, because the runs share the
machine's memory and were held to 16 GB.

``scan_en`` reached every scan flop of the slice on a single net. Both modes
hold it by case analysis, so ``buffer_ports`` and ``repair_design`` left it
alone, and the placement's electrical report listed nothing but its loads:

::

    scan_en                               320.00 36647.96 -36327.96 (VIOLATED)
    u_rebuild/u_weight_table/state[81]$_DFF_P_/SE  320.00 64921.73 -64601.73 (VIOLATED)

A 65 ns slew would also fail sign-off's electrical check in the shift mode.
The placement stage now frees ``scan_en`` from case analysis for port
buffering and design repair and reads the constraints again afterwards. The
top keeps its flow as it was. The slice was placed again from the same
netlist and taken to global routing (``make slice-groute``, five threads):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 15d
     - This run
   * - Buffers from ``repair_design`` at placement (nets)
     - 1,755 (449)
     - 2,614 (450)
   * - Slew, capacitance and fanout violations after placement
     - 9,101 (all on ``scan_en``)
     - 0
   * - Setup WNS and TNS at ss after placement
     - -170.9 ps, -51.1 ns
     - -168.2 ps, -50.4 ns
   * - Hold buffers at the tree stage (function, shift)
     - 11,004, 659
     - 11,013, 647
   * - Setup WNS at ss after the tree
     - -306.0 ps
     - -306.1 ps
   * - Design area after the tree (um2)
     - 20,660
     - 20,806
   * - Overflow at global route (30 iterations)
     - 0
     - 0, at the sixteenth iteration
   * - Setup WNS and TNS at ss on global routes
     - -473.2 ps, -295.8 ns
     - -452.2 ps, -285.9 ns
   * - Hold WNS at ff on global routes (ps)
     - -78.9
     - -100.6

The router's guide step took 2 seconds instead of 1 minute 43, and the
large-net warning was gone. Its memory did not change, however, and neither
the thread count nor the allocator's arenas moved it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Start
     - Memory after track assignment (MB)
     - At 10% of the first pass (MB)
     - Stopped at
   * - Run 15d's global routes, four threads
     - 2,836
     - 8,853
     - 15,598 MB at 20%, 17.3 GB resident
   * - This run's, five threads
     - 2,734
     - 9,114
     - 13.5 GB resident at about 12%
   * - This run's, four threads, ``MALLOC_ARENA_MAX=4``
     - 2,921
     - 8,931
     - 15.7 GB resident at about 19%

The last start was stopped by a watch on its resident size at 15 GB. Its
growth slowed only a little, from about 800 to 580 MB a half minute over
its last three minutes. The router grows with the share of the slice that
it has routed, not with its threads, so a run of the whole first pass would
need well over 16 GB. A start with ``MALLOC_ARENA_MAX=2`` at five threads
was stopped during pin access, which it ran at about half speed, and with
four arenas pin access took 15.2 minutes against 13.8 without.

A last start at two threads took 29.9 minutes for pin access, began its
first pass at 2,786 MB and was at 7.3 GB resident about six minutes later,
still growing by some 400 MB a half minute before its first 10%. It was
stopped too. A detailed route of the slice needs more memory than a run may
take here, at any thread count tried. Nothing after the route stage has
run: the post-route repair, the finish, the GDS, the
routed picture, the views from the routed database and the whole sign-off.
The slice's views for the top come from this run's tree database
(``make slice-abstract ABSTRACT_SOURCE=cts``), with the new pin plan.

The hold miss that run 15d found before the tree's hold repair is still
there (-177.6 ps at ff into bank 7). On this run's tree database both banks
of the fourth pair, 3 and 7, hang on one leaf net (``clknet_leaf_503_clk_regs``,
11 pins), whose driver lies 37 um from bank 3's clock pins and 56 um from
bank 7's. Every other macro clock pin is within 19 um of its net's driver.
No net near the fourth pair lies within the 20 ps window around the
registers' median latency, and the rule takes the nearest net in that
window however far it is.

With the new placement, ``make flow-ci`` passed from the synthesized netlist
(placed utilization 48.5%, no electrical violation), and so did the early
sign-off on the placed database (``signoff run --early``, five checks).
