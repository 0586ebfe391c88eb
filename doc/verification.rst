Verification
============

The top-level testbench ``sce_tb`` drives ``sce_top`` (instance ``dut``) at its
ports only. It was written from the Interface chapter and the Specification,
not from the RTL. The compressed input comes from the test cases in
``tests/cases/``, which the reference model generates together with the
output it expects, and every output byte, response and register value is
checked against them. Models of the host stand at each interface: a stream
driver at ``s_axis_``, a checker and sink at ``m_axis_``, and a host memory
that takes spills and answers fill requests. Each of them also checks the
port rules of its interface.

The same bench serves the sign-off runs, so it follows their rules. It is
built once by Verilator (``--binary --timing``) with every slice as RTL, and
it runs once for each of twelve plusargs entries, from the repository root,
with ``+period_ns`` added last. A run passes when its last line is
``BENCH PASS``. Any failed check prints ``BENCH FAIL`` with the cycle and the
reason and ends the run at once.

Running the bench
-----------------

Build the bench and run all twelve runs from the repository root:

.. code-block:: sh

   tests/bench/run.sh

The script builds into ``build/tb/`` and prints one line for each run with its
time and its last line, followed by the figures that the run printed. Each
run's full log is kept beside the program (``build/tb/run.test=swap2.log``
for the swap2 run). To repeat one run with other settings, call the program
directly:

.. code-block:: sh

   build/tb/obj/bench +test=swap2 +seed=7 +period_ns=1.176

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Selects the run (see `Runs`_)
   * - ``+period_ns=P``
     - Clock period in ns, 1.176 by default
   * - ``+seed=N``
     - Seed of every random choice of the run. Without it, the seed is
       derived from the test name, so each run repeats exactly.
   * - ``+cases=DIR``
     - Folder of the test vectors, ``tests/cases`` by default
   * - ``+max_cycles=N``
     - Watchdog, 60,000 cycles by default

The bench uses its own random number generator (xorshift), so a seed gives
the same run in every simulator and at gate level.

Runs
----

Every run starts with a reset, after which the first configuration packet
programs ``TAIL_BASE`` and reads every register back. The ``STREAM[s]``
entries are read back in this packet only in ``config_reset``, whose resets
come in mid-traffic, because every other run starts from the first reset. The
run then sends its cases and waits until every expected beat has arrived.
Last, it reads the whole stream directory, the counters, the error registers
and ``ID`` in one packet, and repeats that packet every 128 cycles until every
``STREAM[s]`` entry reads free (state 0).

The wait for the directory is needed because a unit that gives no output (a
frame header segment, an LZ4 end mark or an empty block) can finish long after
the last output beat, when it waits for a swap behind the previous stream's
spill. A stream is freed only once its last packet has finished, and reads
take effect in order, so the counters read behind a free directory hold every
unit. The bench fails when a stream is still bound after 40,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Run
     - Cases
     - What it covers
   * - ``zstd_traffic``
     - zstd_traffic
     - Zstandard traffic on all eight slices, with mild throttling on every
       interface and register polls mixed into the input. Every slice gets
       the same kind of table frame and one stream of the other frames, so
       that each slice copy builds and decodes the same tables (the case is
       described in :doc:`model`).
   * - ``lz4_traffic``
     - lz4_traffic
     - LZ4 traffic with and without checksums, including the large blocks
       and two frames longer than the window, one stream on every slice
   * - ``literals``
     - literals
     - Literal rate of one slice over four-stream Huffman sections, with the
       engine otherwise idle and ``m_axis_tready`` held high
   * - ``sequences``
     - sequences
     - Sequence rate of one slice, measured the same way
   * - ``swap2``
     - swap
     - Two slices swap among their three streams while the other six decode
       one stream at a time. Spill beats stall for hundreds of cycles, fill
       returns and requests are throttled and ``m_axis_`` stalls. The run
       checks the output byte for byte (DR-01, DR-02, DR-03, DR-09), that
       the input keeps accepting packets for other slices, and ``SWAP_MAX``.
   * - ``swap8``
     - swap_tables
     - All eight slices swap at once to streams with the largest tables,
       with ``m_axis_`` stalls and register polls. Every ``SWAP_MAX[k]``
       must read 1 to 300. The offset table that each stream's third block
       restores gives counts to codes 24 to 31, so its last saved row holds
       eight fields and four of padding. A restore that loses those codes
       moves the less-than-one code that the third block sends most, and
       the output is then wrong.
   * - ``offsets``
     - offsets
     - Every match offset from 1 to 128 at several lengths, and matches that
       read literals just written (DR-05), in Zstandard and LZ4. Slice *k*
       takes the offsets *k* + 1, *k* + 9 and so on, so every slice copies
       offsets below, at and above ``COPY_BYTES``.
   * - ``frame_boundary``
     - frame_boundary
     - ``m_axis_tready`` is held low until the input backs up, so a stream's
       next frame arrives while its previous frame's last block waits. The
       scoreboard checks the order of every stream (DR-04).
   * - ``backpressure``
     - zstd_traffic, lz4_traffic
     - Random gaps and stalls on every interface at once, with the two
       cases interleaved (their streams are apart), and the output rate
       while the output is backed up. Streams with more output than 3,800
       bytes (zstd_traffic) or 4,096 bytes (lz4_traffic) are left out to
       keep the run short, which leaves the table frame on every slice and
       six LZ4 streams.
   * - ``errors``
     - errors
     - First all 64 streams decode a frame at once, which takes every
       directory slot. The frames are built by the bench from raw and RLE
       blocks, with every window size up to 8 KB and block sizes that start
       the blocks at varied window positions. The first block of every
       stream goes first, so that every stream is spilled when its slice
       moves on and filled when it resumes. Every slice gets one frame with
       a block of exactly its window size (1,920 bytes) and one with a block
       a byte over it, which must fail with ``CORRUPT``, followed by two
       single-segment frames with content sizes of one and two bytes. Then
       come corrupt input and window-limit errors, each followed by a good
       frame. The corrupt input includes a compressed block of 8,192 bytes
       whose packet fills the staging ring and ends with a beat of ten
       bytes too many, an FSE-compressed Huffman tree whose weight states
       read no bits, so only the limit of 255 weights ends it, a
       three-byte sequence count followed by RLE tables and no bitstream,
       and two blocks of Huffman literals whose sequence bitstream fails:
       one without its end marker, which leaves all 442 literals untaken,
       and one with a byte too many ahead of it, which leaves the 400
       literals after its two sequences. The decoder must still take those
       literals from the Huffman decoder, or the slice never ends the block
       and the good frame behind it never comes. A third such block, of 40
       literals in one Huffman stream, has 8 bits left over after its two
       sequences, and its last sequence takes the last 30 literals. That
       sequence is held until the block's checks are done, and its literals
       must be taken all the same. A fourth, of 38 literals, is 7 bits
       short, so that the bitstream runs out inside that held sequence,
       whose 7 extra bits are zero. An RLE last block, which the stream
       drops, and a frame of one raw block follow each of the two.
       These streams are sent in groups: the failing stream with the fewest
       beats alone, then eight, then the rest, and after each group
       ``ERROR_STATUS`` and ``ERROR_STREAM`` are read and cleared.
   * - ``config_reset``
     - swap
     - Every register's reset value and access rule, response order and
       ``tid``, then four resets in mid-traffic (swap) aimed at the input,
       output, spill and fill interfaces (DR-07). After the last, a decode of
       LZ4 frames on every slice that reads the directory while a fill is
       held and pulses ``rst_n`` in test mode (see `Directory checks`_).
       Last come twelve resets, each followed by a frame header on slice 0
       and its raw block 40 to 73 cycles later. Because the swap count runs
       while the slice waits for the block, ``SWAP_MAX[0]`` less the
       cycles between the two packets must read the same every time.
   * - ``workload``
     - workload
     - The match-copy workload from a drained engine, after a swap of the
       longest kind on every slice, with the swap and copy figures and the
       burst window for power

Regression runs
---------------

Ten more runs of the same bench cover faults that the twelve runs did not
reach. Sign-off does not read them, because it allows twelve runs, and CI
runs them with ``make regress``, which builds the bench and calls
``tests/bench/run.sh`` with their names. Each failed on the RTL before its
repair. ``+form=NAME`` (or ``+form=N`` for the first two) runs one form of a
run on its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``slot_release``
     - A stream binds on a slice while another of its streams drains and
       is freed, two streams of a slice are freed close together, and new
       streams bind while ``m_axis_tready`` is 35% high. The gap is swept
       over attempts on all eight slices, and every new frame's 37 bytes
       must leave on ``m_axis_``.
   * - ``frame_start_order``
     - A frame start follows a swap on slice 0 while the output is held for
       0 to 160 cycles: the parked stream's spill, a resumed failed stream
       that opens a frame (a match before the frame's start gives
       ``OFFSET``), and a stream parked just after it opens a frame. The
       host checks every spilled byte against its frame position and every
       fill request against the spills before it.
   * - ``lz4_large_block``
     - LZ4 compressed blocks of 16,383, 16,384, 16,385, 40,000 and 65,536
       bytes of data under a 256 KB block maximum
   * - ``zstd_window_block``
     - Compressed Zstandard blocks of raw literals of 8,190 to 8,192
       content bytes in an 8 KB window, one with a content checksum, each
       with another stream's frame behind it
   * - ``oversize_packet``
     - LZ4 and Zstandard frame header packets 8,200 bytes too long, and raw,
       RLE and compressed Zstandard blocks, an LZ4 block and an LZ4 end mark
       9,000 bytes too long. Each must give ``CORRUPT``, be taken whole and
       leave the input moving.
   * - ``spill_fill_rate``
     - Slices 0 and 7 swap between two streams with 8 KB tails while the
       host answers each fill request 60 cycles after it. Each spill must
       reach 0.95 beats a cycle and each fill 0.95 of 32 bytes a cycle.
   * - ``lz4_token_rate``
     - The cycles of each token beyond the first 300, from blocks of 1,500
       and 300 tokens with 4- or 5-byte and 20-byte matches, must be at most
       3 / 0.95
   * - ``lz4_literal_rate``
     - The same measure from blocks of 1,000 and 200 tokens with 4- or 5-byte
       matches behind an 8,192-byte stored block, for literal runs of 2 to 8,
       9 to 14 and 15 to 20 bytes
   * - ``lz4_long_literals``
     - LZ4 blocks of literal runs of 8, 9, 4,095, 4,096 and 4,097 bytes, one
       length a stream, sent with ``s_axis_tvalid`` low in 97% of cycles for
       the short runs and 90% for the long ones, so that the slice reaches
       each run before its last byte is in the staging ring
   * - ``fse_low_symbols``
     - Zstandard frames whose FSE table gives every symbol but one a count
       of -1, eight frames for each of five tables, so that every slice
       decodes one frame of each table. The tables are match length tables of accuracy 5 and 6 (26 and
       52 such symbols), an offset table of accuracy 5 (31) and literal
       length tables of accuracy 5 (31) and 6 (35). Streams 40 to 47 share
       the slices with these frames. Between a frame's two blocks comes a
       block of the slice's other stream with its own Huffman tree and FSE
       tables, which evicts the frame's table. The frame's second block
       repeats the table, so the slice must restore it from the descriptor.
       A form is named by its table (``match_length_5``).

Host models
-----------

The stream driver queues whole packets and presents one beat at a time. It
holds a beat and its payload while ``s_axis_tready`` is low and can leave
random gaps between beats. It records the cycle at which marked beats are
accepted, which the runs use for timing.

The output checker drives ``m_axis_tready`` high, at random, or in long stall
windows, as each run sets it. It collects each packet whole and then checks
it. A data packet is compared beat by beat with the next expected beats of
its stream, including ``m_axis_tkeep`` and ``m_axis_tlast``. When the last
beat of a packet is an error beat, only that beat is compared, because the
bytes ahead of it must not be used. A response packet is matched with the
oldest configuration packet that had reads. Packets of different streams may
arrive in any order, so the expected beats are kept in one queue per stream.

The host memory holds the tail areas of all 64 streams, 8 KB each from
``TAIL_BASE``. Every spill beat is written into it, and each spill that ends
with ``spill_last`` is acknowledged on ``spill_done`` after a random delay.
Fill requests are answered in request order with two beats each, low half
first, read from the same memory. Words that no spill has written return a
marked pattern, so a fill of bytes that were never spilled shows up in the
output. After a reset the memory is marked again, because the host discards
its tail areas. Acknowledgements and fill beats still pending when ``rst_n``
falls are delivered during the reset, where the engine must ignore them, and
dropped when it rises.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Run
     - ``s_axis_`` gaps
     - ``m_axis_tready``
     - ``spill_ready``
     - ``fill_req_ready``
     - ``fill_valid`` gaps
     - ``spill_done`` delay
   * - ``zstd_traffic``, ``lz4_traffic``, ``frame_boundary``, ``errors``
     - 10%
     - 90%, stalls of 20 to 150
     - 85%
     - 85%
     - 15%
     - 2 to 60
   * - ``swap2``
     - none
     - 85%, stalls of 50 to 250
     - 90%, 40% of spills stall 200 to 500
     - 60%
     - 50%
     - 10 to 150
   * - ``swap8``
     - none
     - 90%, stalls of 50 to 300
     - 90%, 10% of spills stall 100 to 300
     - 80%
     - 20%
     - 2 to 20
   * - ``backpressure``
     - 30%
     - 60%, stalls of 20 to 200
     - 60%, 20% of spills stall 100 to 300
     - 50%
     - 40%
     - 0 to 200
   * - ``config_reset`` traffic before the last reset
     - 10%
     - 70%, stalls of 20 to 150
     - 85%, 20% of spills stall 50 to 200
     - 85%
     - 15%
     - 2 to 60
   * - ``literals``, ``sequences``, ``offsets``, ``workload``, the rest of
       ``config_reset``
     - none
     - 100% (95% in ``offsets``)
     - 100%
     - 100%
     - none
     - 2 to 20

Stalls are in cycles. A spill stall starts one to eight beats into the spill
and holds ``spill_ready`` low for its whole length.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Where
     - Rule
   * - Output data
     - Every byte under ``m_axis_tkeep``, ``m_axis_tkeep`` itself and
       ``m_axis_tlast`` equal the model's, stream by stream. Every beat of a
       data packet but the last carries 32 bytes. An error beat has
       ``m_axis_tlast`` = 1, ``m_axis_tkeep`` = ``0x00000001`` and the
       model's code.
   * - Output packets
     - ``m_axis_tkeep`` is contiguous from bit 0. A packet has one
       ``m_axis_tid`` and one kind, and no other packet's beat comes before
       its ``m_axis_tlast``. ``m_axis_tuser`` is never ``11``.
   * - Responses
     - One beat for each read, in command order, with the address in bits
       43:32, zeros above, ``m_axis_tkeep`` = ``0x000000FF`` and the
       ``tid`` of the configuration packet. Responses leave in the order of
       their configuration packets, and a packet of writes gives none.
   * - Stalls
     - On ``m_axis_``, ``spill_`` and ``fill_req_``, a beat that is not
       taken stays valid with the same payload.
   * - Spill
     - ``spill_addr`` is ``TAIL_BASE`` + 8192 x ``spill_id`` + 64 x row + 32
       x half, inside the stream's own area. Beats of different streams are
       not interleaved within a spill.
   * - Fill
     - ``fill_req_addr`` is 64-byte aligned inside the stream's area.
       ``fill_req_valid`` is never 1 for a stream whose last spill has not
       been acknowledged on ``spill_done``. ``fill_ready`` is 1 whenever the
       ports are open.
   * - Reset
     - ``s_axis_tready``, ``m_axis_tvalid``, ``spill_valid``,
       ``fill_req_valid`` and ``fill_ready`` are 0 from the first edge after
       ``rst_n`` falls until the ports open. They open at edge 8 after
       ``rst_n`` rises, as the Specification gives it, and a beat offered
       during the reset is accepted at exactly that edge. No port
       handshakes in between.
   * - Registers after reset
     - The first packet after every reset reads every register, the
       ``STREAM[s]`` entries in ``config_reset`` only. All read zero except
       ``ID``, which must be ``0x5CE101`` followed by ``COPY_BYTES`` from 16
       to 32.
   * - Counters
     - After each run that sends whole cases without errors, the
       ``COPY_BYTES_COUNT[k]`` add up to the cases' match bytes and the
       ``BLOCKS[k]`` to their units, as the model counts them (frame
       header segments and block packets, LZ4 end marks included).
       No slice copies more than ``COPY_BYTES`` a cycle, and a slice with
       copy bytes has copy cycles.
   * - Directory
     - After a run, a stream never used reads zero in ``STREAM[s]``, and a
       used stream reads free (state 0) with no open frame, nothing queued
       and zeros in its unused bits, because every case closes its frames.
   * - Error registers
     - ``ERROR_STATUS`` matches the codes that the model expects, and
       ``ERROR_STREAM`` bit 31 is set exactly while ``ERROR_STATUS`` is not
       zero. ``ERROR_STREAM`` names a stream that failed, and the first one
       where the errors run sends a single stream. Writing 1 to a clear bit
       of ``ERROR_STATUS`` changes nothing.

Directory checks
~~~~~~~~~~~~~~~~

A register read takes effect at some cycle between the acceptance of its beat
and its response, and the Interface chapter fixes no latency in between. A
``STREAM[s]`` read during traffic is therefore held only to what is true over
that whole span. In ``zstd_traffic``, ``lz4_traffic`` and ``swap8`` every
register poll also reads the entries of the case's streams and of two streams
that the run never uses, and each entry must meet these rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Entry
     - Rule
   * - Every entry
     - Bits 3, 7, 15:11 and 23:17 are 0, the state is 0 to 6 and at most 16
       packets are queued
   * - A stream that the run never uses
     - Reads 0
   * - Free (0) or draining (5)
     - Nothing queued and no open frame
   * - Open frame
     - Active, parked, spilling or filling
   * - Failed (6)
     - Only a stream that the model fails
   * - A stream whose frame header went at least one packet ahead of the
       poll and whose frame's last packet comes after it
     - Active, parked, spilling or filling, with its frame open or packets
       queued. The same slice and slot in every such poll, and no other
       such stream in its slot.
   * - The same, in a case whose first packets are the frame headers of
       different streams
     - The *i*-th stream to arrive is on slice *i* mod 8, because a fresh
       directory binds to the slice with the most free slots, the lowest
       on a tie, and no stream is freed before all have arrived

``config_reset`` also reads entries whose value is known exactly. After its
last reset, streams 20 to 28 open LZ4 frames in a fresh directory, so that streams 20 and 28 share slice
0 and streams 21 to 27 take slices 1 to 7. Stream 20 gets 2 KB of history and
is spilled while stream 28 runs. The host then holds every fill beat, and
stream 20 resumes with a block that starts with a match 2,000 bytes back,
which cannot give a byte before its row is filled. The stream's later packets
wait behind that block. With 1 to 16 of its packets queued, which is every
count that a slice can hold, stream 20 must read filling (4), with its frame
open, on slice 0, in one slot, and with exactly that count. Stream 28 must
read parked or spilling with its frame open, nothing queued and a slot of its
own. Streams 21 to 27 must read active or parked with their frames open.

The run then raises ``test_mode``, pulses ``rst_n`` low for 24 cycles
and offers a packet of register reads during the pulse. ``test_mode`` holds
the reset synchronizer released, so the ports must stay open and the reads
must return ``TAIL_BASE``, ``BLOCKS[k]`` and the entries of streams 20 to 28
as they were before the pulse. ``scan_en`` has no function that the
Specification defines outside scan shift, and the RTL has no scan chains, so
no run drives it.

Watchdogs
~~~~~~~~~

A watchdog ends a run that passes 60,000 cycles, and another ends it when no
port has moved a beat for 5,000 cycles. Both print the expected beats still
missing for each stream. The longest pause in a passing run is the held
output of ``frame_boundary``, about 700 cycles after the input backs up, and
the longest run takes about 12,500 cycles, so a hung mutant ends well inside
the sign-off's time-out.

Figures
-------

The runs print these figures as ``FIGURE name value`` lines. Every run also
prints ``cycles``, its length in clock cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Run
     - Measurement
   * - ``literals_per_cycle``
     - ``literals``
     - The case's four-stream literals (word 2 of its meta file) over the
       cycles from the acceptance of the last beat of its first block to
       the last output beat
   * - ``sequences_per_cycle``
     - ``sequences``
     - The case's sequences (word 3) over the same span
   * - ``output_bytes_per_cycle``
     - ``backpressure``
     - Data bytes accepted on ``m_axis_`` per cycle, from the edge at which
       ``m_axis_tready`` rises after the output has backed up, over at most
       512 cycles and until the output stays empty for 16 cycles
   * - ``copy_bytes_per_cycle``
     - ``workload``
     - ``COPY_BYTES_COUNT[k]`` over ``COPY_CYCLES[k]`` for the burst, the
       lowest of the eight slices
   * - ``copy_width``
     - ``workload``
     - ``ID[7:0]``
   * - ``context_swap_cycles``
     - ``workload``
     - The largest ``SWAP_MAX[k]`` read during the run
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - The burst window for power, in ns

A slice may start a block's output while it decodes the block or only once
the block is done, and the bench cannot tell which. The span of the rate
figures therefore runs from the earliest cycle at which decoding can start,
when the first block is whole in the engine, to the latest at which it has
certainly ended, the last output beat. It includes the header and table
builds and the output of the last block, so the figures are lower bounds of
the decode rate.

The workload case gives every slice two streams. Each slice first decodes its
own stream's seed and a block with tables of its own, then swaps to the other
stream, whose block brings a new Huffman tree and repeats two FSE tables of
every code. That is the longest kind of swap in the swap_tables case (277
cycles there, against 96 for its other blocks). The slice then swaps back to
its own stream. The run sends all of this and waits for its output, so that
every slice holds its stream and its history. It clears the counters and
sends the long-match blocks, one for each stream back to back. The window
starts when the last of them is accepted and lasts for the fewest
``COPY_CYCLES[k]`` of any slice. It is an estimate from the ports, because
the slices start copying a few cycles after their block is accepted and a few
cycles apart.

Known limits
------------

The Interface chapter does not say whether a stream whose last packet has
finished stays its slice's current stream, so the directory checks take
either active or parked for it.

The bench sees only the ports, so some timing is inferred. The swap2 run
holds the other slices' first packet to twice the beats of the swapping
slices' packets plus 200 cycles, which assumes that those packets fit the
staging rings (the run checks this and leaves the bound out otherwise). The
burst window of the workload is taken from the input side and from the
counters, not observed inside the slices.

On the RTL before e09acc2 the ``fse_low_symbols`` run fails on the first
block of each failing frame, where the table is built from its
description, so it does not show on its own that a wrong restore fails.

The rate runs time LZ4 tokens whose literals and match each fit one copier
chunk, and longer tokens run at the copier's rate.

Mutants that survive the twelve runs in sign-off's mutants check. The
slice's draw on the RTL of 7b23399 leaves the first and the third, the
top's the last six; the second survived the slice's draw on the RTL of
027c3b3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run catches it
   * - ``sce_table_rebuild.sv``, ``job_type == JOB_HEADER`` stuck at 1
       (slice)
     - It only delays the end of a table restore while a Huffman weight
       description is parsed. The output is the same, and the swap bound
       is an upper bound in that case.
   * - ``sce_slice_ctrl.sv``, ``flight_count != 0`` stuck at 1 (slice)
     - The copier reports a command done exactly once for each command that
       it took, so the count is never 0 when the report comes.
   * - ``sce_slice_ctrl.sv``, ``unit_literals`` inverted in reset (slice)
     - ``unit_literals`` has no reset, and the mutant only changes the value
       that it holds while reset is asserted. Every unit passes through
       ``UNIT_SEEK``, which clears it before ``Z_LITERALS_BYTE`` sets it and
       before the unit end check or the sequence decoder's final push reads
       it. All twelve runs pass on a hand-made copy of the mutant, and
       ``config_reset`` with seeds 1 to 8, which resets the engine in
       mid-traffic.
   * - ``sce_table_rebuild.sv``, bit 1 of ``tag_valid`` after
       ``header_claim`` stuck at 0 (top)
     - It restores the offset table once more from its descriptor, which
       builds the same table. Only the timing changes.
   * - ``sce_clock_gate.sv``, ``test_enable`` stuck at 0 (top)
     - It acts only while ``scan_en`` is 1.
   * - ``sce_copy_output.sv``, ``match_high[3]`` stuck at 0 in the capture
       select (top)
     - The lanes that it stops capturing are read back from the window,
       which holds the same bytes. The workload run was the same cycle for
       cycle with it.
   * - ``sce_slice_ctrl.sv``, ``rst_n`` stuck at 1 for ``swap_out_spill``
       (top)
     - ``swap_out_spill`` is written together with ``swap_start`` every
       time, and reset clears ``swap_start``, so its value in reset is never
       used.
   * - ``sce_table_rebuild_fse.sv``, ``row_last || spread_last`` stuck at 1
       for the weight table's enable (top)
     - It adds reads of a Huffman table row that nothing uses while the
       weight table is built.
   * - ``sce_table_rebuild_fse.sv``, ``dump_valid`` stuck at 0 in
       ``visit_ready`` (top)
     - A miss. It corrupts a saved row of FSE counts when the Huffman fill
       holds the descriptor port in the cycle that the row is due, and a
       later restore then builds a wrong table. ``swap8`` passes through
       that path but never meets that cycle on slice 3, and no input at the
       ports was found that aims at it.

A fault in the sequence decoder that inverts the literal source compare of
the push after a fault (``lit_src == 2'd0`` to ``lit_src != 2'd0`` in
``rest_push``'s branch for a failed block with no held last sequence, not
among the sign-off's mutants) stops the ``errors`` run with no transfer for
5,000 cycles. It has two effects:

* With Huffman literals, the literals that no sequence took stay in the
  Huffman decoder and the block never ends, so the stream's next frame
  never comes. Either of the run's two blocks of Huffman literals with
  literals left after their failing sequence bitstreams stops the run on
  its own.
* With raw or RLE literals, it only sends those literals as output bytes
  ahead of the error beat, which the Interface chapter (Errors) says must
  not be used, and the bench compares only the error beat of such a packet,
  so no output that the interface defines shows this half.

Project checks
--------------

The sign-off command does not trace scan chains, simulate with unknowns, time
the engine flat or measure several of the floorplan and power targets. Five
scripts in ``flow/checks/`` cover these, driven by ``flow/checks.mk``. Run
them all from the repository root:

.. code-block:: sh

   make own-checks

Each check prints its progress and ends with a ``PASS`` or ``FAIL`` line that
carries its figure, and exits non-zero on a miss. ``own-checks`` goes on past
a failed check and closes with a line such as ``own-checks: 3 passed, 2
failed``. Scratch files go to ``build/checks/``.

Every check reads the latest database of each level, in the order
``final.odb``, ``route.odb``, ``cts.odb`` and ``place.odb``, and stops with a
``FAIL`` line when a level has none. You can name others on the command line.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Variable
     - Default
     - Use
   * - ``SLICE_DB``, ``TOP_DB``
     - The latest stage in ``build/sce_slice/``, ``build/sce_top/``
     - The database that every check reads
   * - ``SLICE_FLOORPLAN_DB``
     - ``build/sce_slice/floorplan.odb``
     - The starting utilization
   * - ``SLICE_SIGNOFF``, ``TOP_SIGNOFF``
     - ``build/signoff/sce_slice``, ``build/signoff/sce_top``
     - Extracted SPEF (``parasitics/SS.spef``, ``FF.spef``) and the
       workload's power of every instance (``power/instances.tsv``)
   * - ``SYNC_FIRST_STAGE``
     - ``*u_sync.stage?0?*``
     - Instance names of the synchronizer's first stage

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Checks
     - Limit
   * - ``scan-sim``
     - Every chain of both levels shifts a pattern out after exactly its
       length, and no chain ends on a synchronizer's first stage
     - Delay equal to the traced length, in all 40 chains
   * - ``xsim``
     - No control output of the top or of a slice is unknown once reset has
       been applied
     - None unknown
   * - ``flat-timing``
     - Setup and hold of the whole engine in ``func`` and ``shift`` at SS
       and FF, and hold across every slice boundary
     - No negative slack
   * - ``physical-figures``
     - Starting utilization of the slice, channels between slices, SLVT
       share of each level, clock insertion delay and skew of each level
     - 46% +/- 3, at most 12 um, at most 35%
   * - ``ir-map``
     - Worst static drop of each rail of each level at 1.25 times the
       workload's power
     - 1.0% in the slice, 2.0% at the top

A figure that misses stands in ``signoff/pending`` under the check's own key
(``xsim_control_unknown``, for example), and the row is removed once the
check passes.

Each check has a target ending in ``-bad`` that runs it on a damaged input
and passes only if the check fails there for the right reason. ``make
own-checks-bad`` runs them all.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scan_trace.tcl`` follows each chain in the database from its ``scan_in``
bit through buffers and inverters to the ``SI`` pin of the next flop, counts
the flops and inversions, and writes the netlist. At the top, a chain that
enters a slice adds that slice chain's traced length. The trace fails if a
chain does not reach its own ``scan_out`` bit, if a scan flop is on no chain,
or if a chain ends on, or a scan output is driven by, a flop that matches
``SYNC_FIRST_STAGE``. It also fails on a net that carries a port's name
without being the port's net, because the netlist written from the database
then drives that port twice. Stitching leaves such a net where the RTL tied
a scan output low through a buffer. To check the chains alone while such a
net remains, run the target with ``SCAN_RENAME_STALE=1``, which renames those
nets in memory before the netlist is written. That run is a diagnostic and
does not replace the check.

Verilator then builds the netlist with cell models that Yosys writes from
the kit's slow Liberty, the project's clock-gate model (Yosys leaves ICG
cells out) and the SRAM models. The slice is a hierarchical block, so the
eight copies are compiled once. The testbench holds ``scan_en`` and
``test_mode`` at 1, shifts a separate pseudo-random pattern into every chain
at 100 MHz for twice the longest chain, and finds the delay and inversion at
which each output repeats its input. A chain passes when both equal the
trace. SDFH flops have only ``QN``, so a chain with an odd number of flops
inverts. To look at a failing chain, run
``build/checks/scan/LEVEL/obj/scan_sim`` again with its ``+expect=`` file and
``+dump=FILE``, which writes each chain's input and output bits.

``scan-sim-bad`` renames such nets, bypasses one slice flop in the netlist
after the trace, so that the simulation must find its chain one flop short,
and moves ``scan_out[35]`` of the top onto the reset synchronizer's first
stage, which the trace must report. Note that the simulation is two-state
and has no delays, so it shows connectivity and order but not shift timing,
which the ``shift`` mode of sign-off judges. A build takes 5 to 20 minutes a
level on one job, and the shift seconds to minutes.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Icarus (version 13, first on the path) simulates ``sce_top`` with its eight
slices. Reset is asserted from the start for 16 cycles, and from cycle 8, when
every reset register has seen it, the testbench checks before every edge that
these outputs are 0 or 1:

* at the top: ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
  ``m_axis_tuser``, ``m_axis_tkeep``, ``spill_valid``, ``spill_last``,
  ``fill_req_valid`` and ``fill_ready``,
* at each slice: ``blk_credit``, ``out_pending``, ``out_valid``,
  ``out_last``, ``out_error``, ``spill_pending``, ``spill_valid``,
  ``spill_last``, ``fill_req_valid``, ``stat_block_done``,
  ``stat_frame_open``, ``stat_error``, ``stat_swap_done`` and
  ``stat_copy_busy``.

After reset it sends one configuration packet that reads ``ID`` and the next
register while ``m_axis_tready`` toggles at random, and runs 400 cycles in
all. It lists each output that was unknown, with its first and last cycle.

Icarus cannot parse the RTL's constant arrays (``localparam`` with an
unpacked dimension) or a variable driven per element from generate blocks.
The check therefore simulates the RTL as Yosys elaborates it (``read_slang``
and ``proc`` only, no optimization or mapping), with Yosys's cell library
for the multiplexers. An ``if`` on an unknown condition becomes a
multiplexer, which gives an unknown where its inputs differ, so this model
is more pessimistic than the RTL. Confirm a reported output in the RTL before
you change it. ``xsim-bad`` forces ``out_valid`` of ``u_slice_5`` to X for
one cycle.

Flat timing
~~~~~~~~~~~

OpenSTA links the slice netlist under each of ``u_slice_0`` to
``u_slice_7`` of the top netlist, both written from the databases, and reads
the top's SPEF and the slice's under each copy with ``read_spef -path``. Each
mode and corner runs in a session of its own with the top's constraints,
plus the 10% derate of the SRAMs' typical-only views that the slice's
constraints carry. The script reports setup and hold over the whole engine
and, for each slice, the worst hold path into it and out of it. It fails on
negative setup slack at SS, negative hold slack at either corner, or a slice
copy with no cells, which would leave its paths untimed.

Until sign-off has extracted SPEF of both levels, the parasitics are a
placement estimate (``estimate_parasitics -placement``), and the line says
so. The script looks for ``SS.spef`` and ``FF.spef`` (or the same in lower
case) in each level's ``parasitics`` folder, the corner names of sign-off's
timing folders. No extraction has been run yet, so those names and the
match of their net names with the written netlists are untried. Clocks are ideal on a database from before the tree and propagated
after it. Hold inside a slice reads 4 to 6 ps worse flat than alone, so the
slice keeps that margin. ``flat-timing-bad`` renames the slice module, so
that no copy links. A session on the placed databases takes about six
minutes and 5.5 GB.

Floorplan and clock figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``physical_figures.tcl`` measures on each level's database:

* the starting utilization of the slice as the Specification defines it,
  on the floorplan database (cell area without taps, fill or clock tree
  over the rows beside the macros and their halos), against 46% +/- 3, and
  the same ratio at the stage, which is not judged,
* the channels between neighbouring slices of a row, at most 12 um,
* the SLVT share of the level's own cells, at most 35%,
* on a database with a clock tree, the clock insertion delay and skew at SS
  over the registers' clock pins, and that the slice's input boundary flops
  are clocked before its output boundary flops on average. The slice's
  input flops have stood on the main tree since run 32, so this item
  measures the plan's early inputs, which the tree no longer sets out to
  give.

The boundary flops are those that a port reaches through buffers and
inverters only. Without a tree the clock item fails. The insertion delay and
skew are reported, not judged, because the Specification gives them no
bound. The clock items have been tried only on a trial tree that the stock
tree builder made on a scratch copy of the placed slice (482.6 ps mean
insertion, 262.3 ps skew, 539 input and 590 output boundary flops), not on
a database of the flow.
``physical-figures-bad`` swaps every LVT cell of the slice to SLVT.

IR drop map
~~~~~~~~~~~

``ir_map.tcl`` runs OpenROAD's ``analyze_power_grid`` on each rail of each
level at the typical corner (0.7 V). The slice is fed at its own M6 supply
pins, and the top at the bump points listed in ``signoff/sce_top.toml``. The
power of every instance comes from sign-off's workload run
(``power/instances.tsv``), entered less the timer's own figure because the
analysis adds the two. Each slice copy at the top draws the slice's total. The
drop is analyzed at the workload's power and scaled by 1.25, which is exact
because static drop is linear in the sink currents. The worst drop at any
instance supply pin is judged against 1.0% in the slice and 2.0% at the top.
Maps of both rails are written as PNG into ``runs/`` (blue for no drop, red
at the budget, black above it).

The script refuses a figure, and fails, when the analysis warns of open
grid pieces or of layers without resistance, gives no pin voltages, gives a
voltage outside 0 to 0.7 V, attaches a slice copy at a single node, or
gives rails that differ by more than three times. M8 and M9 take the resistances that the top's grid stage sets, since
the platform leaves them at zero, so the top's figure can differ from
sign-off's, which uses the kit's own.

Without the workload's power the check fails. ``IR_ESTIMATE=1`` then runs
it with the cells at an input activity of 0.1 and the SRAMs at the
requirement's figures, and keeps the maps in ``build/checks/ir/``. That
figure is an estimate and is never judged. ``ir-map-bad`` removes the
slice's M5 straps of VDD, which cuts the rails from the supply pins, and
must see the analysis refused.
