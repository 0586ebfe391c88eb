Slice internals
===============

The slice is split into a decode side and a data side. The decode side
(``sce_slice_ctrl``, ``sce_bit_reader``, ``sce_huffman_decoder``,
``sce_sequence_decoder`` and ``sce_table_rebuild``) parses headers, rebuilds
tables and turns each block into literals and copy commands. The data side
(``sce_window`` and ``sce_match_copier``) owns the sixteen banks, the staging
ring, the copy engine, the row scoreboard and the ``blk_``, ``out_``,
``spill_`` and ``fill_`` ports. ``sce_slice`` registers the ports and joins the
two sides with the signals below. ``COPY_BYTES`` comes from ``sce_pkg``.

Addresses
---------

Both windows use 13-bit byte addresses. Address ``a`` maps to bank ``a[5:3]``
of its window, row ``a[12:6]`` and lane ``a[2:0]``. Banks 0 to 7 hold the
active window and banks 8 to 15 the staging ring. Ring positions are 14-bit
pointers, the address with one wrap bit, so a full ring and an empty one
differ.

Each packet starts at a new 32-byte ring entry. The ring has 256 entries and
the top starts with 256 credits.

Staging ring, data side to decode side
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``pkt_valid``
     - out
     - 1
     - The oldest packet not yet popped has at least one beat in the ring
   * - ``pkt_ptr``
     - out
     - 14
     - Ring pointer of its first byte
   * - ``pkt_stream``
     - out
     - 6
     - Its stream
   * - ``pkt_slot``
     - out
     - 3
     - Its slot
   * - ``pkt_bytes``
     - out
     - 24
     - Its bytes written so far
   * - ``pkt_whole``
     - out
     - 1
     - Its last beat is written
   * - ``pkt_pop``
     - in
     - 1
     - The decode side is done with this packet's descriptor
   * - ``ring_release``
     - in
     - 1
     - Free the ring before ``ring_release_ptr``
   * - ``ring_release_ptr``
     - in
     - 14
     - Entries wholly before this pointer are returned as credits
   * - ``ring_rd_req``
     - in
     - 2
     - Read request, port 0 for the literal cursor, port 1 for the
       sequence cursor
   * - ``ring_rd_word``
     - in
     - 2 x 10
     - Eight-byte word address (``a[12:3]``)
   * - ``ring_rd_gnt``
     - out
     - 2
     - Request taken in this cycle
   * - ``ring_rd_valid``
     - out
     - 2
     - Read data, exactly two cycles after the grant
   * - ``ring_rd_data``
     - out
     - 2 x 64
     - Eight bytes, lane 0 in bits 7:0

The decode side reads only bytes already written, and releases ring space only
when neither side still needs it.

Copy commands, decode side to data side
---------------------------------------

A block becomes a list of commands. A command copies ``cmd_lit_len`` literals
from its literal source and then a match of ``cmd_match_len`` bytes at
``cmd_offset``. A raw block is one or more commands of ring literals, an RLE
block one command of a repeated byte, and the trailing literals of a
Zstandard block a command with no match.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``lit_valid``
     - in
     - 1
     - Decoded literal from the Huffman decoder
   * - ``lit_byte``
     - in
     - 8
     - Its value
   * - ``lit_ready``
     - out
     - 1
     - Literal taken into the literal FIFO
   * - ``cmd_valid``
     - in
     - 1
     - Command valid
   * - ``cmd_ready``
     - out
     - 1
     - Command taken
   * - ``cmd_stream``
     - in
     - 6
     - Stream, used for ``out_stream``
   * - ``cmd_lit_len``
     - in
     - 24
     - Literals ahead of the match
   * - ``cmd_lit_src``
     - in
     - 2
     - 0 literal FIFO, 1 staging ring, 2 repeated byte
   * - ``cmd_lit_ptr``
     - in
     - 14
     - Ring pointer of the first literal, for source 1
   * - ``cmd_rle_byte``
     - in
     - 8
     - Byte to repeat, for source 2
   * - ``cmd_match_len``
     - in
     - 24
     - Match length, 0 for none
   * - ``cmd_offset``
     - in
     - 14
     - Match offset, 1 to 8,192
   * - ``cmd_last``
     - in
     - 1
     - Last command of the block
   * - ``cmd_error``
     - in
     - 4
     - With ``cmd_last``: close the block's output with this error code
   * - ``cmd_done``
     - out
     - 1
     - One command has been written into the window, in command order
   * - ``block_done``
     - out
     - 1
     - The last command of a block is written
   * - ``block_error``
     - out
     - 4
     - With ``block_done``: error the data side found (``OFFSET``), else 0

The data side checks each offset against the history, ``min(frame_pos,
8192)``. On an error it closes the block's output with the error beat and
drops the block's remaining commands up to ``cmd_last``. A command with ring
literals is issued only after those bytes are in the ring.

Frames and swaps, decode side to data side
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``frame_start``
     - in
     - 1
     - The active stream begins a new frame at position 0
   * - ``swap_start``
     - in
     - 1
     - Begin a context swap from stream A to stream B
   * - ``swap_out_stream``
     - in
     - 6
     - A
   * - ``swap_out_spill``
     - in
     - 1
     - A has an open frame, so its tail is spilled
   * - ``swap_in_stream``
     - in
     - 6
     - B
   * - ``swap_in_pos``
     - in
     - 32
     - B's frame position, loaded into ``frame_pos``
   * - ``swap_in_fill``
     - in
     - 1
     - B has history to fill, ``min(swap_in_pos, 8192)`` bytes ending at
       ``swap_in_pos``
   * - ``frame_pos``
     - out
     - 32
     - Bytes written in the active stream's frame, saved by the decode side
       when the stream is parked
   * - ``swap_busy``
     - out
     - 1
     - The last swap's spill or fill is still running

A swap starts only when the copier has finished A's commands. The decode side
does not wait for ``swap_busy`` to rebuild B's tables or to issue B's
commands. The row scoreboard holds B's window accesses back until each row
allows them:

* A row is filled only after A's copy of it has been spilled and drained to
  the output, and the slice requests a row only then.
* B writes a row only after A's copy of it has been spilled and drained.
* In the row that holds ``swap_in_pos``, a fill beat writes only the bytes
  below ``swap_in_pos`` (through the bank write mask), because B writes from
  there on. In any other row B has written, the fill beat is dropped.
* B reads a byte only after it has been filled or written.

Test vectors
------------

Test vector format (fixed; the model engineer writes these files, the testbench and unit harnesses read them with $readmemh):
- tests/cases/CASE.in.hex: one input beat per line, 76 hex digits = a 304-bit word: [255:0] s_axis_tdata (bytes beyond tkeep are zero), [287:256] tkeep, [293:288] tid, [294] tlast, [295] tuser (always 0 here: cases hold data packets only; configuration packets are made by the testbench), [303:296] zero. The list ends with a line of 76 'f' digits.
- tests/cases/CASE.exp.hex: the expected output beats of data and error packets, in the model's order (the checker matches them stream by stream, because packets of different streams may leave in any order): [255:0] m_axis_tdata (bytes beyond tkeep zero), [287:256] tkeep, [293:288] tid, [294] tlast, [296:295] tuser, [303:297] zero. For a block that fails, only its error beat is listed (tuser 2'b10, tlast 1, tkeep 1, tdata[7:0] = code); the checker skips the beats of that packet ahead of the error beat. Ends with a line of 76 'f' digits.
- tests/cases/CASE.meta.hex: 8-digit hex words, one per line: 0 input beats, 1 expected beats, 2 literals decoded from Huffman-coded literal sections, 3 sequences (Zstandard sequences and LZ4 tokens), 4 output bytes, 5 streams used, 6 match bytes, 7 blocks; more words may follow.
- Each generated file begins with the line `// Generated by tests/cases/generate.py from its seed; do not edit` ($readmemh skips // comments).
Binding of streams to slices: an unbound stream is bound to the slice with the most free slots, ties to the lowest slice number, so in a fresh engine the first eight distinct streams land on slices 0 to 7 in order of first arrival, the next eight on slices 0 to 7 again, and so on while none is freed.
Case files (names fixed; sizes kept small, because all twelve bench runs of the whole engine in Verilator must finish in 40 seconds together, so aim at no more than about 40 KB of output per case): zstd_traffic (Zstandard on all eight slices, many streams, every block type, literals mode and sequence table mode, windows up to 8 KB), lz4_traffic (LZ4 frames on all eight slices, offsets up to 8 KB, with and without block and content checksums, an LZ4 block of about 20 KB and a Zstandard compressed block of 8,190 content bytes), literals (one stream, blocks of about 4 KB of four-stream Huffman literals with few sequences, 11-bit codes so the Huffman table is at its largest), sequences (one stream, blocks of many short sequences with FSE-compressed tables at their largest logs), swap (24 streams with multi-block frames interleaved so every slice swaps between its streams repeatedly, including a stream that pauses mid-frame and resumes), offsets (matches at every offset 1 to 128 at lengths 3 or 4, 31, 32, 33 and 100, and matches whose source is literals just written), frame_boundary (a stream whose frame ends with an 8 KB block and whose next frame is tiny, among other traffic), errors (corrupt headers, block type 3, bad Huffman and FSE descriptions, truncated and overlong block packets, an offset beyond the history, a window over 8 KB, a dictionary ID, a block with no open frame, each followed by a good frame on the same stream), workload (eight streams, one a slice, first a block with the largest Huffman and FSE tables, then blocks of long matches at offsets of 64 bytes or more, about 8 KB of match output a slice), swap_tables (eight streams on eight slices then eight more, so that all eight slices swap at once to streams whose tables are at their largest).
