Top detailed route on the congested global route
=================================================

This run started detailed routing from the global route of run 12t with
the lower derates, which still carried 50,571 units of overflow, with
``make top-route FLOW_THREADS=3 ROUTE_ITERATIONS=3``. The router's passes
were bounded to three so that the stage would end in the time left. It was
stopped in its first pass, and no routed database was written.

Pin access alone took 26 minutes, and track assignment four more::

    [INFO DRT-0084]   Complete 38148 groups.
    [INFO DRT-0267] cpu time = 01:16:37, elapsed time = 00:25:36, memory = 1210.72 (MB), peak = 1260.48 (MB)
    [INFO DRT-0181] Start track assignment.
    [INFO DRT-0267] cpu time = 00:05:47, elapsed time = 00:03:41, memory = 2353.24 (MB), peak = 2537.69 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 30174 violations.
        elapsed time = 00:20:50, memory = 6518.10 (MB).

At that rate the first pass alone would have taken over three hours, and
its violations would have grown as it reached the spine. The run was
stopped at that point, 52 minutes after it started, with 6.8 GB in use.
The router cannot repair an overflow of this size, so the next run
widened the spine instead (run 14t).

The post-route stage was changed after this run, and has not run yet. A
detailed route of any changed net starts with a full pin access pass, so
the stage has a switch, ``ECO_REPAIR``, which skips the repair when set
to 0 and keeps the routed wires as they are. Extraction now runs in a
session of its own (``flow/scripts/extract.tcl``), because it drops the
router's patches from the database in memory.

Not run: the rest of detailed routing, post-route repair, the GDS and
sign-off.
