Top with a taller spine
=======================

Runs 12t and 13t showed that the spine's horizontal tracks cannot carry
the column links and the local wires at 30.24 um. This run raised the
spine to 45.36 um (168 rows, half again as many tracks) in
``flow/macro_plan/sce_top.tcl`` and rebuilt the top from its floorplan
to global route (``make top-place``, ``top-cts`` and ``top-groute`` at
three threads), on the same RTL and slice views as run 11t and the top's
global route derates of run 12t. The slices, channels and pins are
unchanged, and the die grows from 653.508 by 495.72 um to 653.508 by
510.84 um.

The bump array moved with the die, so the feed points of the top's
sign-off configuration were renewed from the grid stage's list (130 bumps,
13 columns by 10 rows). The committed points were already stale before
this run. They listed 140 bumps of an older die.

Results
-------

::

    floorplan: cell area 8814.0 um2, row area 27962.4 um2, utilization 31.5%
    place: setup WNS -32.2 ps, TNS -32.2 ps at ss
    top_trunk: 290 clock trees, 289 scan hops between two of them
    [INFO RSZ-0046] Found 3189 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7161 hold buffers.
    cts: setup WNS -346.7 ps, TNS -8527.7 ps at ss
    cts: hold WNS 6.6 ps at ff
    Total         16493174       2528130           15.33%             7 /  3 / 115
    [INFO GRT-0303] Global routing runtime = 00:08:25
    groute: setup WNS -367.6 ps, TNS -17319.5 ps at ss
    groute: hold WNS -39.0 ps at ff

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Spine 30.24 um (runs 11t, 12t)
     - Spine 45.36 um
   * - Spine rows, utilization at the floorplan
     - 48.7%
     - 31.5%
   * - Setup WNS at ss after placement (ps)
     - 6.5
     - -32.2
   * - Hold buffers after the tree, func and shift
     - 7,744 and 8
     - 7,161 and 1
   * - Setup WNS at ss after the tree (ps)
     - -234.6
     - -346.7
   * - Hold WNS at ff after the tree (ps)
     - 7.4
     - 6.6
   * - Global route overflow, ten iterations
     - 50,571
     - 115
   * - Global route time
     - 38 minutes
     - 8.5 minutes
   * - Setup and hold WNS at global route (ps)
     - -910.4 and -398.0
     - -367.6 and -39.0

The floorplan and scan check passes on the placed and on the tree
database. The overflow left is on M2 (42), M4 (39) and M6 (27), at most two
units on any edge. The clock no longer detours, so hold at global route
fell from -398.0 to -39.0 ps.

A second global route with 30 congestion iterations
(``GROUTE_ITERATIONS=30``) took 40 minutes and left 16 units of
overflow, but timing suffered as the router detoured more nets::

    M4             2091442        658349           31.48%             2 /  0 / 11
    Total         16493174       2565010           15.55%             4 /  0 / 16
    groute: setup WNS -459.3 ps, TNS -43668.3 ps at ss
    groute: hold WNS -152.8 ps at ff

The flow keeps ten iterations. Neither route reached zero overflow.

The spine's height departs from the plan's 30 um. The plan's review did not
cover the spine's tracks, so the change needs the same review as any
other change of the architecture.

Not run: detailed routing, post-route repair, the GDS and sign-off on this
floorplan.
