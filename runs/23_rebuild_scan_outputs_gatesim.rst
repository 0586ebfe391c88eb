Run 23: rebuild on an empty build folder, scan outputs, gate-level trace
========================================================================

The build folder was empty at the start of this run: no database, view or
sign-off report of runs 22 and 22t was left, and the top's post-route stage
of run 22t had ended without a database (below). Both levels were built
again from the committed files, and two of run 22's sign-off misses were
traced in the meantime.

Commands: ``make slice-route FLOW_THREADS=12`` on commit 314dd2a, stopped
in its global route and started again on 37e8bb3; ``make top-groute-repair
FLOW_THREADS=3`` on 37e8bb3, on the slice's views from its clock tree
database (``ABSTRACT_SOURCE=cts``, the default).

The top's post-route stage of run 22t
-------------------------------------

Run 22t's post-route stage (eight threads) was stopped by the kernel's
out-of-memory killer in the seventh pass of its detailed route, with the
router at 33.4 GB of resident memory on the 47 GB machine. Its passes had
left 5,294, 416, 228, 34, 26, 25 and 25 markers. No ``final.odb``, GDS or
sign-off run of the top exists. The slice's own post-route route had
peaked at 34.3 GB at twelve threads (run 22), so the stage's memory is not
set by the thread count alone; the next try runs it with nothing else
beside it and fewer threads.

Scan outputs driven twice
-------------------------

Sign-off's ``structure`` check failed run 22's slice on ``scan_out[0]`` to
``scan_out[3]``, and the own scan trace failed the same nets at both
levels. The synthesized netlist drives each scan output from a buffer on a
shared tie cell (``assign scan_out = '0`` in the RTL)::

    TIELOx1_ASAP7_75t_L _2375_ ( .L(_1182_) );
    BUFx2_ASAP7_75t_L _2376_ ( .A(_1182_), .Y(scan_out[0]) );

The stitch moved the port to the chain's last flop but deleted only a tie
that drove the port's net directly, so the buffers stayed on the old net,
which kept the port's name, and the netlist written from the database
drove ``scan_out[0]`` from both. The stitch now removes every cell that
drives only the old net, and then their input nets in turn (commit
37e8bb3). Both levels' placement logs show it::

    scan_stitch: removed _2376_ (BUFx2_ASAP7_75t_L)
    ...
    scan_stitch: removed _2379_ (BUFx2_ASAP7_75t_L)
    scan_stitch: removed _2375_ (TIELOx1_ASAP7_75t_L)

(the top: ``_1104_`` to ``_1107_``). ``signoff run signoff/sce_slice.toml
--only structure -D database=place`` on the new placed slice::

    FAIL  structure    6 of 7 items passed, 24 s
            fail pending/drivers: nothing fails under the pending row sce_slice:structure:drivers: remove the row

so the row is removed from ``signoff/pending``.

Gate-level runs
---------------

All 24 ``gatesim`` runs of run 22 stopped at the stream directory's
assertion at 2 ns, the first or second clock edge::

    [2000] %Error: sce_stream_directory.sv:356: Assertion failed in sce_tb.dut.u_stream_directory.gen_entry[15]: 'assert' failed.

``signoff run signoff/sce_slice.toml --only gatesim -D database=synth``
repeated this on the new synthesized netlist: all 24 runs failed, each
from all four starts. Two further runs located the cause:

* The RTL alone, built as sign-off builds the gate-level bench
  (``--x-initial unique``) and run with ``+verilator+rand+reset+2``, stops
  at 1 ns on other assertions, for example
  ``sce_bit_reader.sv:188`` in ``u_slice_6.u_sequence_cursor`` and
  ``sce_copy_literal_fifo.sv:70``; from a zero start it passes.
* The synthesized slice netlist inside the top's RTL, from sign-off's own
  build of the bench with ``+verilator+rand+reset+0``, passes all twelve
  runs (``BENCH PASS``).

So the netlist is not at fault: every assertion is guarded by its unit's
reset alone, and from a random or all-ones start the reset synchronizers
and the column reset chain read released before the bench's reset has
acted, so the assertions judge random state. A first guard, a flag per
module set when the unit's reset is seen low, was tried in a scratch
build and not committed: with all ones, column 0's merge stage saw its
reset low for one cycle at 1 ns (a random chain flop), armed, and stopped
at 2 ns on its neighbours' random valid bits. The guard needs a reset held
longer than the deepest reset chain, or one taken from the top's port.
The ``gatesim`` row of ``signoff/pending`` says so.

Figures
-------

Slice (37e8bb3)::

    floorplan: cell area 9969.0 um2, row area 21683.7 um2, utilization 46.0%
    place: before timing repair, setup WNS -272.8 ps, TNS -74091.9 ps at ss
    place: setup WNS -24.3 ps, TNS -594.5 ps at ss
    place: hold WNS -16.4 ps at ff, ideal clocks
    cts: setup WNS -43.1 ps, TNS -395.1 ps at ss
    cts: hold WNS 1.2 ps at ff
    groute: before repair, setup WNS -335.7 ps, TNS -17352.1 ps at ss, hold WNS -163.5 ps at ff

The placement and tree match runs 21 and 22 (the tree read -41.0 ps there,
before the five cells were removed). The global route's repair had not
ended when this record was written, and no detailed route of this build
exists.

Top (37e8bb3, on the slice's tree views)::

    place: setup WNS 3.3 ps, TNS 0.0 ps at ss
    cts: setup WNS -39.5 ps, TNS -44.2 ps at ss
    cts: hold WNS 9.2 ps at ff
    groute: setup WNS -23.6 ps, TNS -78.6 ps at ss
    Total         18999841       2451783           12.90%             0 /  0 /  0
    groute_repair: setup WNS -20.6 ps, TNS -20.6 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

Placement and tree repeat run 22t's; the global routes' repair ends
2.3 ps better than run 22t's -22.9 ps, whose worst path was a scan output.

Next
----

* Detailed route and post-route stage of both levels on this build; the
  top's post-route stage alone on the machine.
* A reset-proof guard for the assertions, then ``gatesim`` again.
* The own scan trace on the new placed databases.
