Design review
=============

Before design work began, the plan was reviewed against the requirements by
engineers who had no part in it. They worked concrete cases through it and
reported the faults they could show, DR-01 to DR-11. The project found DR-12
to DR-17 itself on a second reading of the plan, and DR-18 to DR-20 in
its first layout runs. Each fix below is in the
current specification. The fifth column names the testbench run, protocol
model or flow run that shows the fix, and the status reads "planned" until
that run has been made. The run records give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A block for a slice busy with another stream's long block could be
       staged only once the swap began, so ``s_axis_tready`` stayed low for
       thousands of cycles while seven slices idled.
     - high
     - The second window is a staging ring for blocks of all the slice's
       streams, in arrival order, and the tail swaps in place in the active
       window.
     - ``test=swap2``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-02
     - B's output overtook a throttled fill of B's tail, and the late fill
       beats overwrote B's newest bytes.
     - high
     - Row scoreboard. The fill never overwrites what B has written, and B
       reads a byte only once it has been filled or written.
     - ``test=swap2`` with ``fill_valid`` throttled
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-03
     - A's spill stalled, and a fill for another stream overwrote A's rows
       before they were spilled.
     - high
     - A row is filled only after A's copy of it has been spilled and
       drained.
     - ``test=swap2`` with ``spill_ready`` held low, then A resumed, and
       ``make model``
     - Bench run passed at commit 0f8cb2b; the protocol model's result is in its chapter
   * - DR-04
     - A stream's next frame was bound to an idle slice and left before the
       last block of its previous frame.
     - high
     - A stream stays bound while it has a block queued or output not yet
       accepted (the draining state).
     - ``test=frame_boundary``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-05
     - Matches at offsets just above ``COPY_BYTES`` read a bank row on the
       edge it was written and got the old bytes.
     - high
     - The copier takes recently written bytes from a forwarding register.
     - ``test=offsets``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-06
     - Output read-back took bank read ports from the copier, so the copy
       ratio fell to about 0.94.
     - medium
     - The copier's reads come first, and read-back uses free cycles. The
       workload is the burst from a drained engine.
     - ``test=workload``
     - Passed at commit 0f8cb2b: 15.858 bytes a cycle at a width of 16 (0.991)
   * - DR-07
     - The ports accepted two beats after ``rst_n`` fell, and reopened before
       the farthest slice had left reset.
     - medium
     - The handshake outputs are gated asynchronously and open only after
       the deepest reset register is released.
     - ``test=config_reset``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-08
     - The slice's macros with their pin channels and halos did not fit the
       first outline of 104 by 156 um.
     - high
     - The outline is derived from a drawn macro plan at 46% utilization,
       about 110 by 165 um.
     - Slice floorplan stage, macro plan picture and utilization
     - Run: outline derived from the macro plan, 45.9% utilization (runs, slice placement with the test controls held)
   * - DR-09
     - B's first block waited behind A's spill on the shared channel, over
       512 cycles with two slices swapping.
     - high
     - A swap starts only when B's block is ready in the ring, and B's first
       symbol needs no history.
     - ``test=swap2``, ``test=swap8``
     - Passed at commit 0f8cb2b, longest swap 274 cycles. Open: a swap to a block with raw literals and three FSE tables at their largest takes up to 3,129 cycles (Table rebuild, Meeting the bound)
   * - DR-10
     - Boundary registers, column stages and skid buffers put the top at
       about 16,000 cells against its 12,000 estimate.
     - medium
     - Credit flow control on every bus, one column stage that is also the
       boundary register, no skid buffers.
     - Top's synthesis, cells by unit
     - Failed: 72,921 cells at the first synthesis, 45,549 after the rework of
       the top's units (runs, top synthesis after the rework), against 12,000
       planned
   * - DR-11
     - Boundary hold has about 10 ps at FF, and a top balanced to views that
       carry a driving cell missed hold on thousands of boundary bits.
     - medium
     - Input and output boundary flops on separate tree branches, views
       written without a driving cell, and flat timing at FF as the judge.
     - Flat timing at FF after the first full pass; until then the top's
       clock tree runs 7d, 8d and 10t and ``make flat-timing``
     - open: boundary hold is +14.6 ps (func) and +27.6 ps (shift) at FF on
       the top's trunk (run 10t, slice views from its clock tree); no
       routed flat run yet. The slice is routed and its views written from
       its routed database (run 25). Flat timing on run 26's routed top
       and run 25's slice first read -250 to -435 ps into the slices at
       FF, each from a top scan_in port: the check counted the ports from
       the ideal edge, 840 ps ahead of the registers (fixed in f4646f6).
       On the same databases, at FF: out of the slices at least +132.6 ps,
       into them -18.4 ps in func mode (the top's fill payload to
       u_slice_3's fill_data registers) and -10.2 ps in shift mode, so
       still open. Run 29 (both levels routed from a clean checkout, the
       top on the slice's final views): into the slices at FF -10.8 ps
       in func mode (column 1's fill payload to u_slice_3's fill_data)
       and -16.6 ps in shift mode (a column's credit register to a
       slice's ctl_req_credit_q), out of them at least +107.6 ps; still
       open
   * - DR-12
     - A stream that paused in mid-frame with nothing queued was freed and
       rebound to another slice, without its tables or history.
     - high
     - A stream stays bound while its frame is open.
     - ``test=swap2``, ``test=frame_boundary``, ``make model``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-13
     - A fill beat for a row that B had partly written was dropped, leaving
       the previous stream's bytes below B's resume position.
     - high
     - A fill beat writes exactly the bytes that B has not written since
       the swap, and a read needs every byte filled or written.
     - ``test=swap2``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-14
     - B wrote rows that A had spilled but not yet sent on ``m_axis_``,
       overwriting A's output.
     - high
     - B writes a row only after A's copy of it has been spilled and
       drained.
     - ``test=swap2`` with the output stalled during the swap
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-15
     - A swap waited for a block larger than the staging ring to be whole,
       so it never started and the input stayed held.
     - high
     - LZ4 and raw blocks stream through the ring. A packet's first three
       bytes are kept with its descriptor, so a compressed Zstandard block
       of 8,192 content bytes fills the 256 entries exactly. The rest of a
       compressed block's packet that finds the ring full (a content
       checksum) is counted and not stored.
     - ``test=lz4_traffic``, ``test=zstd_window_block``
     - LZ4 part passed at commit 0f8cb2b; ``test=zstd_window_block``
       passed at commit 9e43a0a (``make regress``)
   * - DR-16
     - A slice that could not take a fill beat stopped the in-order fill
       stream, while the collector waited for another slice's block that
       needed a fill behind it.
     - high
     - A row is requested only once it is spilled and drained, so every
       fill beat is written without waiting and ``fill_ready`` stays 1.
     - ``test=swap8``, ``make model``
     - Passed, ``tests/bench/run.sh`` at commit 0f8cb2b
   * - DR-17
     - The output and spill buses had credits but no buffer behind them, so
       beats were lost when ``m_axis_tready`` dropped, or the output ran at
       about 3 bytes a cycle.
     - high
     - Receive buffers of 10 slots, the credit round trip, at the collector
       and the spill port. Credits are issued only for free entries. The
       buffers are counted in the top's cell estimate.
     - ``test=backpressure`` (output rate) and the top's first synthesis
     - Bench run passed at commit 0f8cb2b, no beat lost. Open: ``output_bytes_per_cycle`` is 20.0, because the collector idles between blocks of different slices
   * - DR-18
     - The spine of about 30 um in the plan could not carry the four
       column links beside the spine's own wiring. The top's global route
       overflowed by 50,571 even with its derates lowered.
     - high
     - The spine is 68.04 um (252 rows), and the die 657.8 by 536.8 um.
       The channels between slices stay at 10.044 um. The global router
       derates M4 at the top by a quarter. The buses run in the spine: the
       global router did not take them into the M6 bands that the slices
       reserve (run 22t), and the bands stay reserved and empty.
     - Top global route, runs 12t, 14t, 19t and 22t; top detailed route,
       run 22t
     - Global route passed at runs 19t, 21t and 22t (overflow 0). On the
       168-row spine the detailed route had 58,113 markers after its
       second pass (run 21t); on the 252-row spine it ended its eight
       passes with 53 (run 22t). Open: the top's post-route stage and
       sign-off
   * - DR-19
     - The slices' ``scan_en`` and ``test_mode`` are held by case analysis
       in both modes, so no repair buffered them. One port buffer drove
       every scan flop of the top (15,402 ``SE`` pins, 2.6 us of slew), and
       global route stopped on that net.
     - medium
     - The tree stage buffers ``scan_en`` and ``test_mode`` at the top with
       the case analysis lifted for one ``repair_design``, and the slice
       buffers its own at placement.
     - Top clock tree, run 11t, and the slice's placement stage
     - Passed at the top in run 11t, and in the slice on run 20's netlist,
       where placement now buffers ``test_mode`` as well (it drove 29 gates
       with 549 ps of slew in run 20d)
   * - DR-20
     - The slice has 1,147 of its 1,149 pins on its south edge, and the
       9.7 um channel between them and the bottom bank row is about 70%
       full of port buffers, flops and hold buffers. The
       detailed route converged everywhere but there, where 236 of its 238
       markers lay after pass 12, with passes of five minutes and more.
     - high
     - The macro plan spreads each lane group evenly over its whole
       segment, alternately on M3 and M5 (0.249 um apart on each layer),
       where the pin placer had packed each group at 0.108 um from the
       segment's west end. The port strip is 12.96 um deep instead of
       8.64 um, at the same outline.
     - Slice detailed route, runs 20d and 21
     - Made in run 21: placement -24.3 ps and global route overflow 0.
       Open: the routed slice keeps 188 markers after its post-route
       stage, and sign-off's setup, slew, short and LVS misses lie in the
       same place, the copier's output beat stage in the port strip, which
       needs room of its own (run 22). Run 25 again: 617 markers after the
       post-route stage, 539 in one 20 um window (x = 80 to 100 um) that
       holds 466 pins along 60 um of the edge and 1,471 cells at 78% of
       its area, 529 of them hold buffers; sign-off's drc (34 markers),
       lvs (51 shorts) and worst setup paths lie there too. Run 27, with
       the SRAM clock pins behind leaf buffers of their own and the
       chains stitched again by clock leaf: 6 markers after the detailed
       route (M4 shorts at one bank's pin edge, not in the strip) and 0
       after the post-route round. Run 37, with the port registers
       keeping the clock lateness that their launched paths need: no
       marker after the post-route rounds, and sign-off's routing, drc,
       lvs, setup, hold and port skew (47.6 ps) pass
