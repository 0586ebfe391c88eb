Top detailed route on the clean global route
============================================

This run started the detailed route from the repaired global route of run
19t (``make top-route FLOW_THREADS=4``), at 17:06 UTC, once more than
20 GB of memory was free beside the slice's own detailed route. It was
stopped at 18:31 UTC, 84 minutes in and at 60% of its first pass, and no
routed database was written.

Pin access and track assignment took half the time of run 13t, whose
global route still carried 50,571 units of overflow::

    [INFO DRT-0267] cpu time = 00:46:25, elapsed time = 00:11:47, memory = 1215.75 (MB), peak = 1311.62 (MB)
    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0267] cpu time = 00:03:10, elapsed time = 00:01:19, memory = 2185.90 (MB), peak = 2186.17 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 8624 violations.
        elapsed time = 00:07:59, memory = 6647.40 (MB).
        Completing 20% with 26011 violations.
        elapsed time = 00:18:57, memory = 6803.63 (MB).
        Completing 30% with 29830 violations.
        elapsed time = 00:26:36, memory = 7302.90 (MB).
        Completing 40% with 50148 violations.
        elapsed time = 00:39:48, memory = 7534.86 (MB).
        Completing 50% with 57925 violations.
        elapsed time = 00:48:24, memory = 7052.89 (MB).
        Completing 60% with 62981 violations.
        elapsed time = 01:02:25, memory = 8263.64 (MB).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 13t
     - This run
   * - Global route overflow at the start
     - 50,571
     - 0
   * - Pin access, elapsed (threads)
     - 25:36 (3)
     - 11:47 (4)
   * - Track assignment, elapsed
     - 3:41
     - 1:19
   * - First pass at 10%, violations and elapsed
     - 30,174 at 20:50
     - 8,624 at 7:59
   * - Resident size of the router
     - 6.5 GB at 10% of the first pass
     - 8.8 GB at its peak (``VmHWM``), under the 12 GB limit

The violations grew fastest from 30% to 60%, as the router's workers
crossed the spine. At a tenth of the pass every 8 to 14 minutes the first
pass alone would have taken over 100 minutes, with its later passes still
to come, so the run was stopped to free the machine.

Not known
---------

No pass completed, so the router wrote no marker report, and the
violations are known by count only, not by type or place. Two causes are
open. The spine's cells reach their pins on M1 and M2 at 31.5% fill, but
the global route of run 19t holds back no track of M4 and above, so the
detailed router may find less room there than the global router counted.
The M7 straps' via stacks also leave short gaps of M4 and M6 between the
rails. A completed first pass, with its markers by type and layer, should
decide between them before the derates or the grid change again.

Not run: the rest of detailed routing, fill, the antenna check, the
post-route stage (``make top-final``), the DEF and sign-off.
