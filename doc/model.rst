Reference model and test cases
==============================

The reference model is a Python package in ``model/`` that decodes input
packets the way the engine must. You give it the packets of every stream in
arrival order, and it returns the output packets that the engine sends for
each stream, with the error beats, the drop rule and the 8 KB window limit of
the Interface chapter. The Zstandard decoder is written from RFC 8878 and the
LZ4 decoder from the LZ4 frame and block format descriptions. It uses no
compression library. The generator ``tests/cases/generate.py`` builds the test
streams, runs them through the model and writes the files that the testbench
reads.

Running the model
-----------------

Regenerate every case, or only the cases you name, from the repository root:

.. code-block:: sh

   python3 tests/cases/generate.py
   python3 tests/cases/generate.py errors swap

The generator is deterministic from a fixed seed, so a rerun rewrites the
committed files byte for byte. It prints, for each case, the number of blocks
of each type, literals section and sequence table mode, and it stops with an
error when a case lacks a mode it must contain or when the model and the
library disagree on a stream.

Run the model's own tests with pytest (the ``zstandard``, ``lz4`` and
``pytest`` packages must be installed):

.. code-block:: sh

   python3 -m pytest model/tests

To decode packets yourself, create an ``Engine`` and pass it one packet at a
time. Each call returns a list of zero or one ``OutputPacket`` (stream, data,
error code):

.. code-block:: python

   from model import Engine
   from model.packets import split_frames

   engine = Engine()
   for packet in split_frames(frame):
       for result in engine.accept(5, packet):
           print(result.stream, len(result.data), result.error)

Decoding rules
--------------

Each stream is in one of three states: no open frame, open, or failed. With no
open frame, a packet that begins with a known magic number is a frame header
segment. The Zstandard and LZ4 magic numbers open a frame. A skippable frame
magic (``0x184D2A50`` to ``0x184D2A5F``) and the legacy Zstandard and LZ4
magic numbers (``0xFD2FB51E`` to ``0xFD2FB527``, ``0x184C2102``) give
``UNSUPPORTED``. Any other packet is a block packet with no open frame and
gives ``SEQUENCE``. A failed stream treats packets in the same way, except
that a packet without a known magic number is dropped silently.

While a frame is open, every packet is a block of that frame. A Zstandard
frame closes after the block with ``Last_Block`` set, and an LZ4 frame after
its end mark.

The model applies these rules, which the engine must follow too:

* The history of a match is the bytes of the current frame written so far,
  at most 8,192. An offset beyond it gives ``OFFSET``. This holds for LZ4
  frames with independent blocks as well.
* The block maximum of a Zstandard frame is its window size, which for a
  single-segment frame is the content size. A ``Block_Size`` over it, or a
  block that decodes to more bytes, gives ``CORRUPT``. An LZ4 block is held to
  the maximum named in its BD byte.
* A reserved value gives ``UNSUPPORTED``. That covers the reserved bit of the
  frame header descriptor, ``Block_Type`` 3, the reserved bits of the
  sequence modes byte, the LZ4 version, the reserved bits of FLG and BD, and
  BD block maximum codes 0 to 3.
* The checks on a frame header run in this order: reserved bits, segment
  length, dictionary ID, window size.
* Checksums, the LZ4 header checksum and the frame content size are not
  checked.
* An error ends the frame. The model's error packet holds the bytes it had
  decoded before the fault, but the expected files keep only the error beat,
  because the Interface chapter leaves the bytes ahead of it undefined.

Counts
------

The model counts only units that decode without error. The generator prints
these counts for each case, and the meta file holds the ones the testbench
needs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Count
     - Meaning
   * - ``blocks``
     - Block packets: Zstandard blocks, LZ4 blocks and LZ4 end marks (frame
       header segments excluded)
   * - ``blocks_zstd_raw``, ``_rle``, ``_compressed``
     - Zstandard blocks by type
   * - ``blocks_lz4_compressed``, ``_uncompressed``, ``_end``
     - LZ4 blocks by kind, and end marks
   * - ``literals_raw``, ``literals_rle``
     - Literals sections of these types
   * - ``literals_huffman_1``, ``_4``
     - Compressed literals sections with a tree, by stream count
   * - ``literals_treeless_1``, ``_4``
     - Treeless literals sections, by stream count
   * - ``huffman_direct``, ``huffman_fse``
     - Huffman tree descriptions by weight format
   * - ``literal_length_MODE``, ``offset_MODE``, ``match_length_MODE``
     - Sequence tables by mode (``predefined``, ``rle``, ``fse``,
       ``repeat``)
   * - ``literals_huffman_bytes``
     - Literals decoded from compressed and treeless sections
   * - ``literals_four_stream``
     - The part of those from four-stream sections
   * - ``sequences``
     - Zstandard sequences and LZ4 tokens, the last token of a block
       included
   * - ``blocks_without_sequences``
     - Compressed blocks whose sequences section is empty
   * - ``units``
     - Packets decoded without error, frame headers and end marks included
   * - ``sequences_repeat_offset``
     - Zstandard sequences that used a repeat offset code
   * - ``match_bytes``
     - Bytes written by matches
   * - ``error_corrupt`` to ``error_sequence``
     - Error beats by code
   * - ``error_status``
     - The value ``ERROR_STATUS`` must hold after the case, in decimal
   * - ``dropped``
     - Packets dropped by the drop rule
   * - ``output_packets``, ``output_bytes``
     - Data packets and their bytes, error packets excluded

Case files
----------

Every case has three files in ``tests/cases/``, all written by the generator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``NAME.in.hex``
     - Input beats in arrival order, one per line
   * - ``NAME.exp.hex``
     - Expected output beats. Packets of one stream are in order. Packets of
       different streams are in the model's order, which is only one of the
       orders the engine may use
   * - ``NAME.meta.hex``
     - Counts of the case, one 32-bit hexadecimal word per line

A beat line is one hexadecimal word of 304 bits, with underscores after the
first 4 and the next 8 digits, so that ``$readmemh`` loads a file into
``logic [303:0] beats [N]``. The last line is all ones and ends the list.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 255:0
     - ``tdata``, byte 0 in bits 7:0
   * - 287:256
     - ``tkeep``
   * - 293:288
     - ``tid``
   * - 294
     - ``tlast``
   * - 295
     - ``s_axis_tuser`` (input files)
   * - 296:295
     - ``m_axis_tuser`` (expected files)
   * - 303:297
     - Zero

An error packet appears in the expected file as its error beat alone. The
engine may send data beats ahead of it, and your checker must accept any
number of them (none included) and compare only the error beat.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Word
     - Name
     - Meaning
   * - 0
     - ``input_beats``
     - Lines of the input file, the end line excluded
   * - 1
     - ``expected_beats``
     - Lines of the expected file, the end line excluded
   * - 2
     - ``literals_four_stream``
     - Literals from four-stream sections
   * - 3
     - ``sequences``
     - Zstandard sequences and LZ4 tokens
   * - 4
     - ``output_bytes``
     - Bytes of the data packets
   * - 5
     - ``streams``
     - Streams used
   * - 6
     - ``match_bytes``
     - Bytes written by matches (``COPY_BYTES_COUNT`` summed over slices)
   * - 7
     - ``blocks``
     - Block packets decoded (``BLOCKS`` summed over slices)
   * - 8
     - ``input_packets``
     - Input packets
   * - 9
     - ``output_packets``
     - Data packets, error packets excluded
   * - 10
     - ``error_status``
     - ``ERROR_STATUS`` after the case, from a cleared register
   * - 11
     - ``literals_huffman_bytes``
     - Literals from compressed and treeless sections
   * - 12
     - ``frames``
     - Frame header segments decoded

Cases
-----

The counts below are those of the committed files. In every case each
stream's packets keep their order. Where the table says the order is fixed,
the packets arrive exactly as listed, and elsewhere the seed interleaves the
streams packet by packet.

.. list-table::
   :header-rows: 1
   :widths: 14 52 8 8 8 10

   * - Case
     - Content
     - Streams
     - In beats
     - Exp. beats
     - Blocks
   * - ``zstd_traffic``
     - Eight library frames (levels -3 to 19, window logs 10 to 13, blocks of
       256 bytes to 2 KB, checksums and content sizes on and off, text,
       records, noise and byte runs) and four hand-built frames that contain
       every block type, literals mode, tree format and table mode, every
       repeat offset case, two-byte sequence counts, 14-bit literal sizes and
       codes of 1 to 11 bits. Besides these, every slice gets a table frame
       of its own (below). The headers come first, table frames first, so
       that in a fresh engine the stream in position *i* binds to slice
       *i* mod 8, and the other frames go one stream a slice, the largest to
       the slice with the least content
     - 16
     - 1,226
     - 2,087
     - 84
   * - ``lz4_traffic``
     - Library frames with every block maximum code, linked and independent
       blocks, block and content checksums, content size, uncompressed blocks
       and an empty frame, and two frames over 8 KB from the model's encoder,
       whose matches reach up to 8 KB back. Headers first, one stream a
       slice
     - 8
     - 537
     - 998
     - 26
   * - ``literals``
     - One stream, 6,144 literals in a four-stream section with a tree, then
       2,048 in a treeless one, and no sequences
     - 1
     - 179
     - 256
     - 2
   * - ``sequences``
     - One stream, 1,000 sequences of 0 to 2 literals and 3 to 18 match bytes
       in two blocks with FSE tables, one with one literal stream and one
       with four
     - 1
     - 79
     - 365
     - 2
   * - ``swap``
     - 24 streams, three per slice. Headers come first in a fixed order, so
       that in a fresh engine the stream in position *i* binds to slice
       *i* mod 8. Three streams write 10 KB with matches up to 8,192 bytes
       back across blocks. The others are 1.0 to 1.8 KB library Zstandard
       frames and LZ4 frames from the model's encoder. Each slice's packets
       after the headers take at most 116 staging entries
     - 24
     - 781
     - 1,916
     - 80
   * - ``swap_tables``
     - 16 streams, two per slice, in a fixed order: all headers, then one
       block of each stream in turn, so that every slice swaps before each
       block. The first block brings tables of every code. The second uses a
       treeless literal section, repeats two tables and brings an offset
       table of all 32 codes. Codes 24, 26 and 28 of that table are at -1,
       and so is the code that the third block sends most. The third block
       brings a new Huffman tree and repeats two tables, which only the
       saved descriptor can restore
     - 16
     - 433
     - 624
     - 48
   * - ``offsets``
     - Every offset from 1 to 128 at lengths 3, 8, 31, 32, 33, 64 and 97,
       and from the literals just written (Zstandard), and at lengths 4, 32,
       33 and 64 (LZ4). Slice *k* takes the offsets *k* + 1, *k* + 9 and so
       on in one Zstandard and one LZ4 frame, headers first
     - 16
     - 636
     - 2,228
     - 40
   * - ``frame_boundary``
     - Three streams of six back-to-back frames each, Zstandard and LZ4, with
       empty frames, empty raw blocks and a 1.5 KB block ahead of a small
       frame
     - 3
     - 242
     - 266
     - 45
   * - ``errors``
     - Twenty scenarios, one stream each, listed below. Each ends with a good
       frame on the same stream
     - 20
     - 2,788
     - 610
     - 67
   * - ``workload``
     - Streams 0 to 7 each write a 1 KB raw seed, a block with Huffman and
       FSE tables of their own and a short raw block, then one block of four
       1,792-byte matches at offsets of 256 to 1,024 (57,344 match bytes in
       all). Streams 8 to 15 share their slices. Their second block brings a
       new Huffman tree and repeats two FSE tables of every code, and comes
       after the other stream's tables, so that each slice makes the longest
       kind of swap of swap_tables. The order is fixed, and the match blocks
       come last, together
     - 16
     - 517
     - 2,328
     - 48

Each slice's table frame in ``zstd_traffic`` has an eight-byte content size
and a 1.6 KB raw seed, so that the frame alone takes its slice's staging ring
past entry 128. A block of raw literals with predefined tables follows. The
next block has a Huffman tree of all 256 byte values, whose FSE weight table
has a count of less than one, uses every literal length code up to 24 and
every match length code up to 42, and has an offset table of accuracy 8 in
which one code takes more than half the table, so that next states pass 255.
The generator draws that block again until a weight occurs only once. A
treeless block that repeats the literal length and match length tables
follows, which the slice restores from the descriptor when it has swapped in
between, and then a treeless four-stream section of no literals, with matches
only.
``libzstd`` refuses four streams of fewer than six literals, so the library
decodes the frame without that block, and the model's output for the whole
frame is held to the built content.

The ``errors`` scenarios give these codes, and ``ERROR_STATUS`` reaches 31
over the case.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Code
     - Scenarios
   * - ``CORRUPT``
     - Block packet one byte long and one byte short, raw block over the
       1 KB block maximum, Huffman stream without its end marker, LZ4 block
       cut inside a sequence, LZ4 block size over 64 KB, a short packet
       followed by blocks that are dropped, sequence bitstreams without
       their end marker and with a byte left over in blocks of Huffman
       literals, and two whose last sequence takes the last literal, one
       with a byte left over and one that runs out inside that sequence
   * - ``WINDOW``
     - Window of 16 KB, single-segment frame of 9,000 bytes
   * - ``OFFSET``
     - Zstandard offset before the frame start, LZ4 offset of 8,200 with
       9 KB of history, LZ4 offset before the frame start
   * - ``UNSUPPORTED``
     - Zstandard and LZ4 dictionary IDs, skippable frame, legacy magic
       number, reserved frame header bit, reserved block type
   * - ``SEQUENCE``
     - Block with no frame, block after the last block of a frame

Two encodings cannot occur within the 8 KB window: the five-byte literals
header (18-bit sizes) and the three-byte sequence count. The model decodes
them, but no case contains them.

Hand-built frames
-----------------

The library compressor does not produce RLE literals, RLE or repeat tables on
demand, treeless sections or direct Huffman weights, so ``model/`` also holds
small encoders. ``ZstdFrameBuilder`` writes a frame block by block from
commands (literals, offset, match length) with the literals mode, stream
count, tree format and table mode you choose. It tracks the repeat offsets
and the last tables as the decoder does, so it sends a repeat offset code
wherever one applies and can repeat a table. The LZ4 encoder in
``lz4_format`` writes tokens directly or from a greedy parse that keeps every
offset within 8,192 bytes. Every frame written this way is decoded by the
``zstandard`` or ``lz4`` package before it enters a case, and the generator
stops if the result differs from the intended bytes. The one exception is the
last block of each table frame, which the library refuses. ``fse_fine`` tables
take the largest accuracy that their field allows, and an ``fse_low`` tree
gives a weight that occurs once a count of less than one. A table's
normalized counts can also be given outright (``counts``), and its accuracy
then follows from their sum.
