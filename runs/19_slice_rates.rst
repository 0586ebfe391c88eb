Slice literal and sequence rates
================================

This run traced the engine bench's ``literals`` and ``sequences`` runs cycle
by cycle in slice 0, which decodes both cases, on the RTL of commit a037df1
(merged at 8912bd8). The trace came from a probe module added to a scratch
copy of the bench in the build folder, which is not part of the project.
Both runs gave the figures of run 18::

    [cycle 9376] literals: 8192 counted from cycle 329, when the first block was in, to the last output beat at cycle 9311 (first output beat at cycle 5053)
    FIGURE literals_per_cycle 0.9120
    [cycle 4303] sequences: 1000 counted from cycle 238, when the first block was in, to the last output beat at cycle 4238 (first output beat at cycle 1769)
    FIGURE sequences_per_cycle 0.2500

The bounds of the Performance section need a span of at most 8,623 cycles
for the 8,192 literals and 3,158 cycles for the 1,000 sequences. The spans
are 8,982 and 4,000 cycles.

Where the cycles go
-------------------

Neither decode loop loses a cycle. The sequence decoder spent exactly 1,000
cycles in each of ``Z_READ``, ``Z_EXTRA`` and ``Z_STATE``, and never waited
in ``Z_EXTRA`` or ``Z_STATE`` for cursor bits or for the command register.
The copier issued 738 literal chunks and 1,123 match chunks over the span and
waited 262 cycles for the start of a match, so it kept up with the commands.
The Huffman decoder decoded its 8,192 literals in 8,194 cycles of
``STREAM_LOOP`` (two cycles waiting for cursor bits), and in the
``literals`` run the literal FIFO never held it. The cycles missing from both figures are spent at the
block boundaries, which the bench's span includes.

.. list-table:: ``sequences``, two blocks of 500 sequences with FSE tables of their own
   :header-rows: 1
   :widths: 20 12 68

   * - Cycles
     - Length
     - Work
   * - 238 to 246
     - 8
     - First block's header, jobs start
   * - 246 to 728
     - 482
     - Section header and the three FSE tables. The builder is busy for 460
       of these cycles: literal length 165 (count load 12, spread 71,
       entries 82, accuracy 6), offset 107 (23, 35, 49, accuracy 5) and
       match length 180 (32, 66, 82, accuracy 6)
   * - 728 to 2228
     - 1,500
     - 500 sequences, three cycles each
   * - 2228 to 2252
     - 24
     - First block closes, controller reads the second block's header
   * - 2252 to 2722
     - 470
     - Second block's tables, builder busy for 448 (154, 106 and 180)
   * - 2722 to 4222
     - 1,500
     - 500 sequences
   * - 4222 to 4238
     - 16
     - Last commands, copy and output beat

.. list-table:: ``literals``, a 6,144-literal section with an FSE-coded tree and a 2,048-literal treeless section, both in four streams
   :header-rows: 1
   :widths: 20 12 68

   * - Cycles
     - Length
     - Work
   * - 329 to 337
     - 8
     - First block's header, jobs start
   * - 337 to 931
     - 594
     - Huffman table of the first block: weight table build 167 (count load
       21, spread 67, entries 74), 126 weights at one a cycle in 125
       cycles, then the fill, 263 cycles of row writes for a 2,048-entry
       table
   * - 931 to 7090
     - 6,159
     - 6,144 literals and three stream switches of 5 cycles
   * - 7090 to 7127
     - 37
     - First block closes, second block's header (18), jump table (8), seek
       and end marker (5)
   * - 7127 to 9198
     - 2,071
     - 2,048 literals, three stream switches (8, 8 and 5 cycles) and two
       cycles of waiting for bits
   * - 9198 to 9311
     - 113
     - The second block's output. At 2,048 bytes it is under the 4,096
       bytes that raise ``out_pending``, so it starts when the block closes
       (cycle 9214) and its 64 beats leave at two every three cycles

Cause
-----

The Performance section states a rate a slice, and the decode loops meet
it. The figures of the Verification chapter count from the acceptance of
the first block's last beat to the last output beat, so the span also holds each block's table builds, the block
turnarounds and the last output. In ``sequences`` the FSE builder, which the
Table rebuild chapter shares between the three tables and runs one table
after another, takes 908 of the 1,000 cycles over the 3,000 of the loop. In
``literals`` the first block's Huffman table takes 594 of the 790 cycles
over the literals, and the last block's output 113.

Runs 7a and 7b reached the same split on their RTL, from a trace in the
slice harness (``07a_table_rebuild``, ``07b_stream_decoders``). This trace
repeats it in the engine bench on the RTL of run 18, whose timing changes
since then added no cycle to either loop.

What a fix would take
---------------------

No RTL change in reach meets either bound on these cases, so this record
makes none.

For ``sequences`` the block boundaries must take at most 158 cycles in all.
Building the second block's tables while the first block decodes would
save about 470 cycles, giving about 3,530 cycles (0.283). It needs a second
set of FSE tables, because the builder now writes the tables that the
decoder reads and the upper halves of the macros are its scratch rows, and
it needs the second block's header and table descriptions read while the
sequence cursor still serves the first block's bitstream. The first block's
482 cycles would then have to fall to about 110, which takes three builders
working at once, each about twice as fast as the present one, whose largest
table takes 180 cycles. The Table rebuild chapter puts a builder at 530 bits
of next states, and the slice's size check counts 73,451 cells against its
limit of 75,000 (run 18).

For ``literals`` everything but the literals must fit in 431 cycles. The
Huffman table is built from weights that need the weight table first, and
the fill can place no row before the last weight. With the weights at two a
cycle, the 256 row writes of the single-port Huffman macro, the stream
switches and turnaround as measured, and the last block's 64 beats at one
a cycle, the total is still 8 + 63 + 256 + 36 + 37 + 67 = 467 cycles
before any weight table build. A faster table build alone therefore does
not meet the bound on this case. The stream switches, the block turnaround
and the start of a short block's output would have to shrink as well.

Smaller changes were considered and not made. Letting the count parser run
ahead of the builder would save the count loads of the offset and match
length tables, about 54 cycles a block (0.257), but changes the builder,
whose next-state path was 4 ps behind the worst path of run 18b, with the
slice placed 0.7 ps inside its goal. Reading the end marker before the
tables are ready saves one cycle a block.

Checks
------

The sign-off benches ran on this branch, whose RTL, bench and cases are
those of a037df1. ``signoff run signoff/sce_slice.toml --only
lock,design,bench -j 3`` and the same for ``signoff/sce_top.toml`` each
passed 15 of 15 bench items (164 s and 163 s) with the figures of run 18::

    figures: bench_cycles=8331 bench_literals_per_cycle=0.912 bench_sequences_per_cycle=0.25
    bench_output_bytes_per_cycle=20 bench_copy_bytes_per_cycle=15.858 bench_copy_width=16
    bench_context_swap_cycles=264 bench_workload_start_ns=4992.7 bench_workload_end_ns=5524.3

The top's ``goals`` check judges the two figures::

    FAIL  goals        2 of 4 items passed, 0 s
            fail bench_literals_per_cycle: 0.912 (at least 0.95)
            fail sequence_rate: 0.75 (at least 0.95)

No pending row covered them, so a full sign-off of the top would have ended
in FAIL. Both now stand in ``signoff/pending`` with their figures, and the
same check reads ``OPEN  goals``.

Not run or not checked
----------------------

The RTL did not change, so the unit benches, placement and the mutants
check were not run again. Their figures are those of run 18. The lock
check found no lock folder beside the work tree and compared nothing. The
trace covers slice 0 in these two runs only.
