Top global route
================

This run took the tree database of run 11t through global route, first
with the slice's layer derates (``make top-groute FLOW_THREADS=3``), then
with two lower derates for the top, each in a session of its own on one
thread from a copy of ``flow/scripts/groute.tcl``. None of them routed
without overflow.

First route
-----------

With a quarter of M2 to M4 and a tenth of M5 to M7 held back, the router
ran its ten congestion iterations in 38 minutes and stopped with 150,238
units of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1755259        497920           28.37%             8 /  1 / 62671
    M4             1604890        551013           34.33%             7 /  1 / 32915
    M6             2214542        532392           24.04%             6 /  1 / 14799
    M7             3163965         58921            1.86%             1 /  3 / 20056
    Total         12526583       2513758           20.07%            25 / 20 / 150238
    groute: setup WNS -723.9 ps, TNS -93280.2 ps at ss
    groute: hold WNS -265.6 ps at ff

The die as a whole is a fifth used, but the overflow lies in and next to
the spine. In the first 20,000 entries of the congestion report, the
horizontal overflow spans y = 210 to 290 um and the vertical overflow
y = 190 to 230 and 260 to 300 um, around the spine at 232.7 to 263.0 um.
Of the 31,138 units listed, 19,550 are in cells of zero capacity. These
lie over the slices next to the spine, where the slice's abstract covers
M1 to M6 up to the first M6 band, 37 um from the spine edge, so the
router has pushed spine wires out into space that has no tracks.

The spine is 30.24 um tall, which gives 775 M2, 630 M4 and 472 M6 tracks,
about 1,480 after the derates. Every cut between two columns is crossed
by the four bus links (256 data bits each, with their control), the
request lanes, the chains and the resets, and the spine's cells need the
same layers for their local wires. The floorplan has no room for that
many wires. The clock suffers with the rest. The worst hold path after
global route is the parser's ``head_bytes`` into column 0's dispatch
``payload_q``, whose clock now arrives at 1,274.1 ps at ff, against about
480 ps after the tree, because its tree's wires detour through the
overflow.

Lower derates
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - M2 to M4 0.25, above 0.10
     - 0.15, 0.05
     - 0.10, 0
   * - Total overflow
     - 150,238
     - 84,020
     - 50,571
   * - Overflow on M2, M4, M6
     - 62,671, 32,915, 14,799
     - 33,695, 19,355, 9,188
     - 17,011, 9,869, 5,199
   * - Setup WNS at ss (ps)
     - -723.9
     - -781.1
     - -910.4
   * - Hold WNS at ff (ps)
     - -265.6
     - -389.0
     - -398.0

Each took about 40 minutes. The flow now keeps a tenth of M2 to M4 and
nothing above at the top, and the slice keeps its own derates. The third
route's database is the one that detailed routing continued from, so it
carries the overflow of 50,571.

Open
----

Derates alone cannot clear the overflow, because the spine lacks tracks.
Two fixes follow from the floorplan and neither was tried. A taller spine
adds tracks in proportion; one of 45.36 um (168 rows) would give about
half again as many, at 15 um more die height, and would need the bump
list and the sign-off feed points renewed. Alternatively the links that
pass a column can be routed in the M6 bands over the slices, which the
plan reserves for the buses that reach the far slices, but the router
does not go there by itself, so it would need region derates or guides.
The clock nets should also be routed ahead of the signal nets.

Not run: global route with a taller spine, and timing repair at global
route.
