Mutants with the same mix on every slice
========================================

At commit 434d6bb the top's mutants check caught 23 of 30 and 14 of 20, three
under the bar of 26. A mutant sits in one slice copy, and the survivors were
changes that only traffic on that copy could show:

.. code-block:: text

   survivor 3 (all): sce_table_rebuild_fse.sv:114: 'write_symbol == 6'(s)' stuck at 0 ...
       u_slice_3.u_rebuild.u_sequence_tables.gen_state[37].u_gate.enable
   survivor 6 (all): sce_stream_directory.sv:66: u_stream_directory.read_entry_q[2] inverted
       in 'state == queued_state(k)', in the logic of u_registers.dir_read_value
   survivor 11 (all): sce_huffman_decoder.sv:578: bit 7 of 'stream_size[stream]' inverted ... u_slice_5
   survivor 14 (all): sce_table_rebuild_counts.sv:130: u_slice_2.u_rebuild.u_counts.value_bits[3] stuck at 0
   survivor 15 (all): sce_spill_fill.sv:213: 'spill_count_q[s] != 2'd0' stuck at 0 ... gen_open[58].finish

The cases bound their streams by arrival, so each slice got whatever the
shuffle gave it, and some content reached few slices: the four frames with
every table mode sat on four streams, the offset table of accuracy 8 on one,
the offsets sweep on two slices and lz4_traffic on five. No run filled stream
58 after a spill. The directory's queued count was read only after traffic,
when it is 0 in every entry, and the RTL keeps the count as a state of a
shift sequence, so a mutant on one compare of its conversion shows at one
count alone.

Fix
---

Every case whose streams share the slices now sends its frame headers first,
so that in a fresh engine the *i*-th stream binds to slice *i* mod 8, and
gives every slice the same kind of content. In zstd_traffic every slice gets
a table frame of its own: an eight-byte content size, a raw seed that takes
the staging ring past entry 128, raw literals, a Huffman tree of all 256
values with a weight count of less than one, every literal length code up to
24 and match length code up to 42, an offset table of accuracy 8 and a
four-stream section of no literals. The other frames go one stream a slice.
lz4_traffic has one stream a slice, and the offsets sweep is split over all
eight slices. The errors sweep sends the first block of every stream before
the rest, so that all 64 streams are spilled and filled.

The register polls of zstd_traffic, lz4_traffic and swap8 now read the
directory entries of the case's streams and hold them to what the Interface
chapter allows over the whole span of a read. After its last reset,
config_reset holds a stream in its fill with 1 to 16 packets queued behind a
block that cannot give a byte, and reads each count exactly, then pulses
``rst_n`` in test mode. The Verification chapter gives the rules.

At d923721 survivor 6 was caught by the held fill, survivor 15 by the errors
sweep, and the other three by backpressure:

.. code-block:: text

   6:  BENCH FAIL [cycle 6675] STREAM[20] reads 00010004 with its fill held and 1 packets queued,
       expected filling (4), frame open, slice 0
   15: BENCH FAIL [cycle 8239] no transfer on any port for 5000 cycles; waiting for stream 10: 7 beats; ...
   3:  BENCH FAIL [cycle 5392] stream 36 beat 58: error beat with code 1 where data was expected

At d923721 the polls of lz4_traffic caught a mutant of the directory's
completion compare, which wrote into the entry of a stream that no packet had
named. At 90c3bfa the check names offsets as the run that caught it:

.. code-block:: text

   22: BENCH FAIL [cycle 5516] STREAM[62] reads 1e010000 in a poll after 12 packets, a stream that the run never used

Commit ef47149, with a smaller seed and no raw literals in the table frame,
caught 27 of 30 and 14 of 20 but lost two mutants that the larger cases of
434d6bb had caught: a ring entry bit of slice 5 (mutant 16, caught once the
seed takes every ring past entry 128) and the raw literal source of slice 2
(mutant 93). Commit d923721 added both.

Bench time
----------

Under ``signoff`` the twelve runs took 65.4 s by the sum of Verilator's
walltimes, against the 40 s of ``designs/sce_top.json``, and the check noted::

    note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow

Each run spent about 440 cycles in its first configuration packet and 620 in
its last reads, and most runs decoded their cases on one to five slices
while the others idled. The cases are now spread over all slices and cut
where a run needs only the event: the offsets sweep runs on eight slices,
the LZ4 frames longer than the window repeat pieces instead of carrying new
text, the frame boundaries need no 8 KB frame, and the sequence rate is the
same over two blocks as over four (0.2503 against 0.2506). The last reads are
one packet, the first packet reads the directory only in config_reset, the
output is held until the input has stopped for 500 cycles instead of 2,000,
and the counters are read five places apart along the adder's rotation. The workload run no longer sends swap_tables
ahead of its burst, and makes the longest kind of swap of that case on every
slice instead. The watchdogs fall from 400,000 and 30,000 cycles to 60,000
and 5,000, so that a hung mutant ends sooner.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Cycles, 434d6bb
     - Seconds, 434d6bb
     - Cycles, now
     - Seconds, now
   * - ``zstd_traffic``
     - 14,146
     - 5.6
     - 9,894
     - 3.9
   * - ``lz4_traffic``
     - 17,809
     - 7.0
     - 5,984
     - 2.2
   * - ``literals``
     - 10,242
     - 3.7
     - 9,721
     - 3.4
   * - ``sequences``
     - 9,141
     - 3.4
     - 4,660
     - 1.6
   * - ``swap2``
     - 11,662
     - 4.6
     - 9,700
     - 3.7
   * - ``swap8``
     - 11,141
     - 4.4
     - 7,519
     - 2.8
   * - ``offsets``
     - 17,208
     - 6.6
     - 6,103
     - 2.3
   * - ``frame_boundary``
     - 13,170
     - 5.7
     - 4,777
     - 1.8
   * - ``backpressure``
     - 17,047
     - 6.8
     - 10,281
     - 3.8
   * - ``errors``
     - 15,272
     - 6.2
     - 12,490
     - 4.2
   * - ``config_reset``
     - 16,320
     - 6.1
     - 8,974
     - 3.3
   * - ``workload``
     - 14,732
     - 5.4
     - 8,331
     - 2.7
   * - Total
     - 167,890
     - 65.4
     - 98,434
     - 35.8

Seconds are those of ``signoff run signoff/sce_top.toml --only
lock,design,bench,mutants -j 3`` at 434d6bb and ``--only lock,design,bench -j
3`` at 90c3bfa, with other engineers' jobs on the machine. The slice's
configuration took 36.8 s for the same runs at 90c3bfa, and no note on the
time was printed at either level.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 434d6bb
     - Now
   * - ``literals_per_cycle``
     - 0.9121
     - 0.9121
   * - ``sequences_per_cycle``
     - 0.2506
     - 0.2503
   * - ``output_bytes_per_cycle``
     - 19.849
     - 19.875
   * - ``copy_bytes_per_cycle``
     - 15.858
     - 15.858
   * - ``context_swap_cycles``
     - 277
     - 264

The output rate depends on the block sizes that are waiting when
``m_axis_tready`` rises. backpressure now sends a different mix, and read
14.826 at ef47149, when it kept only streams up to 2,500 bytes, most of them
in small blocks. The swap figure of the workload run now comes from eight
swaps of the longest kind instead of the 48 swaps of swap_tables. swap8,
which runs swap_tables with 400-byte blocks in three blocks a stream, reads
270 cycles at most.

Catch figures
-------------

Each column is one ``signoff run CONFIG --only lock,design,bench,mutants -j
3`` on the commit named. The RTL has not changed between these commits, and
the draw follows its text, so the runs of one level drew the same mutants.
The slice's run at 434d6bb was made from an exported copy of that commit.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Top, 434d6bb
     - Top, d923721
     - Top, 90c3bfa
     - Slice, 434d6bb
     - Slice, d923721
     - Slice, 90c3bfa
   * - All modules (bar 26 of 30)
     - 23
     - 28
     - 28
     - 27
     - 27
     - 27
   * - Control logic (bar 14 of 20)
     - 14
     - 16
     - 16
     - 16
     - 15
     - 16
   * - Time of the check (s)
     - 1,107
     - 849
     - 870
     - 623
     - 565
     - 538

At d923721 the slice lost one control mutant that 434d6bb caught, a lane
count of the descriptor row that is padded past a table's last symbol
(``sce_table_rebuild_fse.sv`` line 382). Only a restore of such a row shows
it, and the smaller cases restored none. Commit 90c3bfa repeats two tables
of every table frame in a later block, and catches it again. The top's row
``sce_top:mutants:all`` is gone from ``signoff/pending``.

Survivors left
--------------

These survive at the top:

* ``sce_table_rebuild.sv`` line 619 (bit 1 of ``tag_valid`` cleared whenever a
  block's own table claims the builder, slice 7). A cleared tag only makes
  the next block that repeats the offset table restore it again from the
  descriptor, which holds the same counts, so the output does not change. It
  costs time alone, and no run bounds a block's decode time that closely.
* ``sce_clock_gate.sv`` (the test enable of one clock gate in slice 6 stuck
  at 0). It shows only while ``scan_en`` is 1. The Specification gives
  ``scan_en`` no function outside scan shift, and the RTL has no scan
  chains, so no bench check can follow the Specification there. Sign-off
  would set it aside, but notes that the design is too large for that
  analysis.
* Four control mutants: a descriptor dump handshake of slice 3's sequence
  tables, a read-back path of slice 4's output, a reset of slice 2's spill
  flag and a memory enable of slice 1's weight table. The bar is met, and
  they were left.

The slice keeps the survivors it had at 434d6bb: the Huffman weight count
held (``sce_huffman_decoder.sv`` line 468), the count parser's error set while
a count is taken (``sce_table_rebuild_counts.sv`` line 144), bit 3 of the
swap length set (``sce_slice_ctrl.sv`` line 504, which the bench bounds but
cannot know exactly), and four control mutants.

What was not checked
--------------------

The Interface chapter does not say whether a stream whose last packet has
finished stays its slice's current stream, so the held-fill reads take active
or parked for streams 21 to 27, which the RTL reads as parked. The test-mode
check passes on the RTL. To see it fail, the twelve runs were built from a
scratch copy whose reset synchronizer ignores ``test_mode``, and
config_reset stopped at the pulse while the other eleven passed::

    [cycle 7809] rst_n fell in test mode
    BENCH FAIL [cycle 7810] fill_ready is 0 out of reset

Gate-level runs, coverage and the rest of sign-off were not run for this
record.
