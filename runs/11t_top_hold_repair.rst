Top hold repair after the tree
==============================

This run took the top from synthesis to its clock tree with hold repair,
on the RTL of commit 434d6bb and the slice's views written from the
slice's clock tree database of run 13's netlist (``make slice-abstract
ABSTRACT_SOURCE=cts``), with ``make top-cts FLOW_THREADS=3``. Hold repair
finished in both modes for the first time. The stage took 11.5 minutes.

Cause
-----

In run 10t the worst hold misses were scan hops between registers of two
gated trees, whose latencies lie up to 220 ps apart at ss. The chains were
stitched by place, so they crossed between trees thousands of times, and
hold repair did not finish its first pass. A trial of the tree and global
route, built before this run on views written from the slice's placement,
stopped on ``scan_en``::

    [WARNING GRT-0281] Net scan_en has a large fanout of 15412 terminals.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (273, 448) usage=65535 limit=3400

Case analysis holds ``scan_en`` and ``test_mode`` constant in both modes,
so no repair had buffered them, and the port buffer of ``scan_en`` drove
every scan flop and clock gate of the top (a slew of 2.6 us at 15,402
``SE`` pins in this run's placement report).

Fix
---

``flow/scripts/top_trunk.tcl`` now stitches the top's chains again once
the trees are built. It finds each flop's tree, which is the first clock
gate or column root above its clock pin, orders the trees along the spine
by their mean x and the flops of each tree along a serpentine, and cuts
the order into the four chains. The buffers of the old hops are removed::

    top_trunk: chain 32 has 3779 flops
    top_trunk: 291 clock trees, 290 scan hops between two of them
    top_trunk: removed 1032 buffers of the old scan hops

The floorplan and scan check passes on the tree database (four chains of
3,779 flops, every scan flop on a chain). The clock tree stage then lifts
the case analysis on ``scan_en`` and ``test_mode`` for one
``repair_design``, which inserted 1,470 buffers in 24 nets, and reads the
constraints again before the timing repair.

Results
-------

::

    cts: gated registers 15118, latency at ss 685.6 to 905.7 ps, mean 770.3 ps
    cts: before repair, setup WNS -437.0 ps, TNS -9071.6 ps at ss, hold WNS -132.6 ps at ff
    [INFO RSZ-0046] Found 4326 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7744 hold buffers.
    cts: shift mode hold WNS 9.6 ps at ff before repair
    [INFO RSZ-0032] Inserted 8 hold buffers.
    cts: setup WNS -234.6 ps, TNS -8603.5 ps at ss
    cts: hold WNS 7.4 ps at ff

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 10t
     - This run
   * - Top register latency at ss (ps)
     - 740.7 to 909.0
     - 685.6 to 905.7
   * - Hold WNS at ff, func, before repair (ps)
     - -103.3
     - -132.6
   * - Endpoints with a hold violation (10 ps margin)
     - 10,179
     - 4,326
   * - Hold buffers, func and shift
     - not reached
     - 7,744 and 8
   * - Hold WNS at ff after repair (ps)
     - 
     - 7.4
   * - Setup WNS at ss after the stage (ps)
     - -686.7, before repair
     - -234.6

The two runs differ in RTL and slice views, so only the hold repair's end
compares directly. The worst hold path before repair was a functional one,
from the parser's ``head_data`` on column 0's gate tree to column 0's
dispatch ``payload_q``, whose clock gate hangs on column 1's tree
(-132.6 ps). Repair buffered it like the rest.

Setup at ss is now bound by clock gating checks: ``m_axis_tready`` into
the output collector's port gate (-234.6 ps) and
``u_spill_fill/candidate_request_q`` into the order gates (-189.5 ps). A
gate is clocked at its tree's root, ahead of the registers that launch
its enable. Setup repair after the tree stays off (``CTS_ITERATIONS`` 0).

Not run here: boundary hold per column, the latency trim of each gated
tree's root (not needed once repair finished), and flat timing. The slice
views rest on the slice's tree with estimated wires, so every figure is an
estimate.
