Slice timing in the RTL
=======================

These runs placed the slice with ``make slice-place FLOW_THREADS=3`` from
synthesis (50 repair iterations, the flow of run 13 unchanged), once after
each group of RTL changes below. Run 14a is the RTL of commit 4d3420b, run
14e that of commit 0864525, whose last edits to comments and to where an
assertion stands leave the netlist unchanged (a new synthesis wrote the
same ``synth.v``), run 14f that of commit 87da6e4, and run 14g that of
commit 36a57a6, which adds an assertion to the slice whose register
synthesis drops. Paths are from ``place_setup.txt`` and from a report of
the worst failing endpoint between each pair of units on the placed
database (estimated parasitics, ideal clocks, slow corner). Run 14e ends
within the -60 ps goal::

    place: before timing repair, setup WNS -361.3 ps, TNS -159334.9 ps at ss
    place: setup WNS -26.1 ps, TNS -459.7 ps at ss
    place: hold WNS -9.6 ps at ff, ideal clocks

and run 14g, the current RTL, stays within it::

    place: before timing repair, setup WNS -339.0 ps, TNS -138031.3 ps at ss
    place: setup WNS -28.5 ps, TNS -650.9 ps at ss
    place: hold WNS -8.9 ps at ff, ideal clocks

Synthesis mapped the slice of run 14g into 148 cells more than that of run
14f, although the only change is a register that it removes, so the two
runs show how far a netlist change alone moves the placed figures.

Paths of run 13
---------------

The slice's reset register ``rst_q`` reached every unit through about ten
buffers across the whole outline, and synthesis folds the reset deep into
each unit's logic. In the report of a netlist equal to run 13's, the reset
reached the Huffman decoder 578 ps into the cycle. The slice now loads
``rst_n`` into nine registers in the same cycle, one for the port registers
and one for each unit, and each unit takes its reset from its own copy.
The copies carry ``keep``, because synthesis merges equal registers
otherwise. The release edges of the specification's reset table do not
change.

In the Huffman fill, each weight from the decoder's queue selected a class
position (``cursor[weight]``), incremented it and wrote it back, and the
weight total added ``1 << (weight - 1)``. Synthesis shared that shifter with
the short-code scanner's, so the scanner's row compare (``small_row``)
reached ``total``. Each class position is now stepped from its own register
in a loop over the twelve classes, and every addend of a picked weight comes
from a decoder with constant outputs, so no shift by a variable amount is
left on these paths. The scanners pick their first match as a one-hot lane.

In the sequence decoder, ``length_ll == 0`` selected the repeat offset, whose
zero check and the literal and output limit checks gated the command push,
and that one push also drove the raw chunk and LZ4 updates (``lz_literals``).
Whether the literal length is zero is now registered with the length in
``Z_EXTRA``, the checks compare the new lengths with registered counts of
the literals and output left to the block, and each phase has a push of its
own. The counts are registered in every cycle, and an assertion checks that
they are current in every ``Z_STATE`` cycle.

The FSE builder's read data was selected by ``job_table``, whose fan-out
took about 280 ps before the 64-bit select. A decoded copy of the select now
has no other load. Run 14a then showed the rest of that path, from the
table macro through the slot select, the 53-way next-state read, the
increment and the next-state fan-out (-139.0 ps). The builder now registers
each position's symbol before it reads and steps that symbol's next state.
The read and the write of a next state stay in one cycle, so a position
still sees the state that the one before it wrote, and the entry pass ends
one cycle later at the same rate.

Paths that the changes exposed
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Slack (ps)
     - Path and fix in the next run
   * - 14a
     - -179.8
     - The fill's phase waited for the descriptor grant, which also depends
       on the long-code fetch and through it on the scanners. Urgent
       requests are granted exactly when the controller leaves the port, so
       they now take that condition, and an assertion compares it with the
       grant.
   * - 14a
     - -169.3
     - The literal cursor's byte count at a stream switch ran through the
       decoder's stream size select and two adds. The next stream's pointer
       and bound are now registered in every cycle of the stream.
   * - 14b
     - -230.5
     - Masking the fill beat by the scoreboard's expected row put that row's
       subtract in front of the mask. The scoreboard now counts the row down
       in a register of its own (asserted equal to the subtract).
   * - 14b
     - -223.9
     - The long-code scanner's lane compares (``last_lane``, ``big_ptr``)
       reached the descriptor macro through the row fetch. Both scanners now
       keep their open lanes in a register, set when a row loads.
   * - 14b
     - -90.6
     - The parser's cursor select ``parse_on_seq`` drove 71 mux selects. A
       second register of the opposite value now selects the literal cursor.
   * - 14c
     - -153.2
     - The same byte count at the seek of a stream's first literal
       (``STREAM_SEEK``) still ran through the size select and an add. The
       stream's last byte is now registered when the decoder moves to the
       stream.
   * - 14c
     - -147.3
     - The cursors' ``valid`` came from the bit count, which also drives the
       stage's 64-bit shifter, and from a compare of the byte counts. Each
       cursor now keeps a second copy of the count for ``valid`` and
       registers the drained flag from its next state. Run 14d kept only the
       copy with ``keep``, and synthesis merged the other register into it,
       so run 14e keeps both.
   * - 14d
     - -111.3
     - ``huffman_ready`` compared the table's slot tag with the controller's
       slot, which reached the literal cursor's consume. The tag compare is
       now registered from its next state, see below.
   * - 14d
     - -86.7
     - The short-code placement selected a class position before its lane
       compares. The lanes and the row-full flag are now worked out for each
       class from its own position, and the class only selects.
   * - 14e
     - -26.1
     - The literal FIFO's ``lit_ready`` subtracted its pointers before the
       decoder's literal step. The FIFO now counts the literals it holds in
       a register of its own (asserted equal to the difference).

.. list-table:: Slice synthesis and placement, slow corner, ideal clocks
   :header-rows: 1
   :widths: 16 11 11 11 11 11 11 11 11

   * - Figure
     - Run 13
     - 14a
     - 14b
     - 14c
     - 14d
     - 14e
     - 14f
     - 14g
   * - Cells after synthesis
     - 76,532
     - 75,908
     - 75,608
     - 76,239
     - 76,525
     - 76,510
     - 76,430
     - 76,578
   * - Setup WNS before repair (ps)
     - -548.1
     - -692.8
     - -732.6
     - -716.4
     - -535.2
     - -361.3
     - -472.1
     - -339.0
   * - Setup WNS (ps)
     - -148.1
     - -179.8
     - -230.5
     - -153.2
     - -111.3
     - -26.1
     - -25.7
     - -28.5
   * - Setup TNS (ns)
     - -65.2
     - -60.2
     - -149.4
     - -16.5
     - -16.9
     - -0.46
     - -0.15
     - -0.65
   * - Failing endpoints
     - 
     - 1,037
     - 1,308
     - 402
     - 514
     - 60
     - 38
     - 47
   * - Hold WNS at FF (ps)
     - -9.2
     - -8.3
     - -9.1
     - -8.8
     - -6.9
     - -9.6
     - -8.6
     - -8.9
   * - Design area (um2)
     - 19,506
     - 19,458
     - 19,429
     - 19,503
     - 19,543
     - 19,533
     - 19,530
     - 19,549

The cell counts include the 21 macros. Sign-off's size check counts 72,552
cells without buffers and ties for run 14g, 72,399 for run 14f, 72,487 for
run 14e and 71,894 for run 14a, against a limit of 75,000.

Several paths moved by 50 to 100 ps between runs whose RTL did not touch
them (the fill port's ``fill_valid_q`` fan-out into the copier went from
-46.1 ps in run 14a to -157.9 ps in run 14b and -20.1 ps in run 14c), so a
single run decides a change only by a margin larger than that.

The worst paths of run 14f are the sequence cursor's drained flag through
the parser and the FSE builder's count load (-25.7 ps, 14 endpoints) and
the builder's own phase into its next states (-6.9 ps, 24 endpoints). Those
of run 14g are the fill beat's byte mask from the swap's resume position
into the banks (-28.5 ps, 32 endpoints), the sequence cursor's drained flag
into its own window (-26.1 ps) and the controller's literal pointer into
the literal cursor (-19.3 ps).

Behaviour
---------

Every change keeps the cycle behaviour except the FSE builder's stage, which
ends each table build one cycle later. The builder bench's restores grew by
at most one cycle (the table-rebuild chapter, under Swap schedule, has the
new figures), and its longest rebuild from counts went from 1,190 to 1,192
cycles at the 60% descriptor grant. In the engine bench
``sequences_per_cycle`` went from 0.2506 to 0.2503 and
``literals_per_cycle`` from 0.9121 to 0.9120, and ``context_swap_cycles``
stayed at 277. The slice unit benches (20 runs), the data side benches (24
runs) and the engine bench (12 runs) pass on the RTL of runs 14e, 14f and
14g (the data side benches were not run again for 14g, whose change is in
``sce_slice`` only), with the same engine figures.

The registered Huffman tag compare is exact except in the cycle of a table
state load, in which the slot has just changed. The controller loads a slot
only after the previous block has ended, literals included, and the literal
decoder does not read the table before its next section starts. The
assertion beside the register checks it in every other cycle, and one in
the slice checks that no literal section is open in the load cycle.

Each new assertion was seen to fail once, on a copy of the RTL with its
invariant broken and the bench named below (a script in the build folder,
not part of the project):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Assertion
     - Break
     - Bench that failed on it
   * - Sequence decoder's counts
     - ``literals_left`` one too high
     - slice harness, ``sequences``
   * - Fill's urgent grant
     - ``urgent_gnt`` inverted
     - Huffman bench
   * - Literal decoder's switch seek
     - ``switch_bound`` one too high
     - Huffman bench
   * - Huffman tag register
     - ``huffman_here`` stuck at 1
     - Huffman bench
   * - Cursor's drained flag
     - stage count of this cycle in place of the next
     - bit reader bench
   * - Scoreboard's expected row
     - ``expect_q`` never counted down
     - data side bench, ``swap``
   * - Literal FIFO's count
     - freed literals never subtracted
     - data side bench, ``random``
   * - No literal section open at a load
     - the section never closed
     - slice harness, ``swap``

The fill's urgent grant stuck at 1 was not caught by the Huffman bench,
which ties the controller's request to 0, nor by the slice harness's
``swap_tables`` case, so no unit bench run has the controller on the
descriptor port while the fill makes an urgent request.

Not run or not checked
----------------------

On the RTL of runs 14e, 14f and 14g, ``signoff run --only mutants`` passed
with 26 of 30 caught over all modules and 15 of 20 in control logic, against
bars of 26 and 14, so the first figure has no margin. Two survivors lie in
changed code. A table error in the Huffman decoder's ``TABLE_WAIT`` stuck at
0 is not caught, because no bench run ends a tree with a table error at that
step. The fill's ``fetch_capture`` stuck at 1 in the branch where the
long-code scanner keeps its open lanes changes no value there, but the
check's prover cannot model the design and did not try it. ``make xsim``
passed on all three with none of 121 control outputs unknown.

No stage after placement ran on this RTL, and hold at FF is with ideal
clocks. Coverage and the equivalence checks were not run. The
``fill_valid_q`` fan-out into the copier's hold is still
placement-dependent. A copy per consumer needs a new copier port, which the
data side bench does not drive.
