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

The first three bytes of a packet are kept in its descriptor, and its fourth
byte starts a new 32-byte ring entry. ``pkt_ptr`` points three bytes ahead of
that entry, so byte *n* of the packet lies at ``pkt_ptr`` + *n* for every *n*
from 3 on. The ring has 256 entries and the top starts with 256 credits.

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
     - Ring pointer of its byte 0, three bytes ahead of its first entry
   * - ``pkt_first_bytes``
     - out
     - 24
     - Its first three bytes, byte 0 in bits 7:0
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
   * - ``ring_drop``
     - in
     - 1
     - Store no more of the head packet once it fills the ring
   * - ``ring_rd_req``
     - in
     - 2
     - Read request, port 0 for the literal cursor, port 1 for the
       sequence cursor. The sequence decoder's LZ4 token reads use both
       ports and take them ahead of the cursors.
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

Every output of the ring to the decode side except ``ring_rd_gnt`` comes from a
register. The ring keeps the head descriptor in its own register, loaded with
the value that the queue will hold after each edge, so ``pkt_valid`` and the
descriptor fields change in the same cycles as they would if read from the
queue. ``ring_rd_gnt`` is decided in the cycle of the request, because it
depends on the banks that the copier reads in that cycle. A requested bank
is read whether or not the request is granted, so no bank address waits for
the grant. The ring registers
``ring_release`` and ``ring_release_ptr`` before it frees any entry, so the
first ``blk_credit`` of a release leaves the slice three cycles after it.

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
   * - ``frame_pending``
     - out
     - 1
     - A frame start is not yet applied
   * - ``swap_pending``
     - out
     - 1
     - A swap is not yet applied
   * - ``swap_busy``
     - out
     - 1
     - The last swap's spill or fill is still running

A swap starts only when the copier has finished A's commands, and only while
``swap_busy`` and ``swap_pending`` are 0.

The data side holds one swap and one frame start until the commands and the
drain ahead of them allow each to be applied, and it applies them in the order
they were issued. A frame start issued after a swap waits for the swap. A
frame start still pending when a swap is issued is taken into that swap,
because A's new frame holds no bytes: nothing of A is spilled, and the swap
sets ``frame_pos`` to B's position. For the same reason the decode side saves
position 0 in A's descriptor while ``frame_pending`` is 1.

A ``ctl_release`` acts on the slot it names only. The slot's descriptor is
marked unknown, and if that slot is active, its state is neither saved nor
spilled at the next swap.

A spill of a stream with no history rows sends no beat, so
it has no ``spill_last`` and no ``spill_done``. A command that carries
``cmd_error`` has no literals still to come from the literal FIFO. The decode side
does not wait for ``swap_busy`` to rebuild B's tables or to issue B's
commands. The row scoreboard holds B's window accesses back until each row
allows them:

* A row is filled only after A's copy of it has been spilled and drained to
  the output, and the slice requests a row only then.
* B writes a row only after A's copy of it has been spilled and drained.
* A fill beat writes exactly the bytes that B has not written since the swap
  (through the bank write mask), so B's own bytes are never overwritten and
  no byte of B's history is lost.
* B reads a byte only after it has been filled or written.

Decode side
-----------

Bit reader cursors
~~~~~~~~~~~~~~~~~~

The slice has two ``sce_bit_reader`` cursors on the staging ring. The literal
cursor (``u_literal_cursor``, ring read port 0) serves the Huffman decoder and
the table-rebuild unit's parser on literal sections. The sequence cursor
(``u_sequence_cursor``, port 1) serves the slice control's headers, the
sequence decoder on Zstandard sequence sections and the parser on sequence
sections. LZ4 tokens are read from the ring without a cursor (see Sequence
decoder). Only one user of a cursor drives ``seek`` or ``consume`` at a
time, so ``sce_slice`` ORs them.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``seek``
     - in
     - 1
     - Start a new stream at ``seek_ptr``. The window, the staged word and
       any read in flight are dropped.
   * - ``seek_backward``
     - in
     - 1
     - Read bytes from ``seek_ptr`` downward (Zstandard bitstreams),
       otherwise upward (headers)
   * - ``seek_bound``
     - in
     - 14
     - Lowest byte of a backward stream. Bits past it read as 0.
   * - ``avail_end``
     - in
     - 14
     - Ring pointer past the last byte written. A forward stream never reads
       at or past it.
   * - ``window``
     - out
     - 64
     - The next 64 bits of the stream, the next bit in bit 63, straight from
       a register
   * - ``valid``
     - out
     - 7
     - Bits of ``window`` that hold stream data. It reads 64 once a backward
       stream has passed its bound.
   * - ``consume``
     - in
     - 7
     - Bits taken in this cycle, at most ``valid``

A forward stream gives each byte least significant bit first, and a backward
stream gives each byte most significant bit first, so that the consumers see
both formats in their usual order.

The cursor holds the 64-bit window and one staged ring word. In every cycle
it merges as many staged bytes as fit below the window's registered bit count,
and then shifts the window left by ``consume``. The merge depends only on
registers, so ``consume``, which the Huffman decoder forms from the table
read, drives nothing but the final 64-bit shift and the count. A word is
requested when the stage empties in the current cycle and no read is in
flight. The ring returns it two cycles after the grant, and it is aligned by
its first byte's lane as it is loaded. One word every three cycles is at least
21 bits a cycle, more than the 11 bits of the longest Huffman code. After a
seek, the first bits are in the window five cycles later.

``valid`` also comes from registers. The cursor keeps a second copy of its
bit count for ``valid`` alone, and a flag that a backward stream has passed
its bound with no byte left in flight or staged, which it works out from the
next state of those registers. The users compare ``valid`` with the bits
they need and form ``consume`` from the result, so neither the stage's
shifter nor the compare of the byte counts lies ahead of them.

``sce_slice_ctrl`` registers ``avail_end``, together with the packet's final
flag and the unit length checks that the sequence decoder reads, so the
ring's head pointer reaches no cursor in the same cycle. The registered value is one cycle late,
which is safe: within a packet the end only grows, and a cursor seeks into a
new packet no earlier than two cycles after the pop of the old one.

Huffman literal decoder
~~~~~~~~~~~~~~~~~~~~~~~

``sce_huffman_decoder`` first reads the tree description, if the section has
one, and hands the weights to the table-rebuild unit through a queue of two
places. The decoder waits only on the queue's registered count, so the
table fill's ``weight_ready`` never reaches the cursor, and it ends the
weights (``weights_end``) once the queue is empty. Once the table is ready
it decodes one literal a cycle. In that cycle the table row read in the cycle
before gives the code length, the cursor consumes it, and the next 11 bits of
the window give the next row address.

The four streams of a section are decoded one after another. In the cycle of
a stream's last literal the decoder seeks the literal cursor to the end of the
next stream, and it checks in the same cycle that the stream ended exactly on
its last bit. A stream that fails the check sends the section to the error
fill. Every seek into a stream takes its pointer and bound from registers,
which the decoder sets when it moves to that stream and, for the seek at a
last literal, in every cycle of the stream before. The error fill writes
zero literals up to the section's regenerated size, so that every copy
command still finds its literals.

Sequence decoder
~~~~~~~~~~~~~~~~

``sce_sequence_decoder`` decodes one sequence in three cycles: the table read
(``Z_READ``), the extra bits (``Z_EXTRA``) and the state bits with the 9-bit
baseline adds and the next table addresses (``Z_STATE``). The initial states,
the extra bits and the state bits are never read in the same cycle, so one
extractor for each of the three fields at the top of the window serves all
three steps. Each extractor cuts its field with one right shift and a mask.
The shift amounts and bit counts of the two steps that address the tables
(the initial states and the state bits) are registered a cycle ahead, so
that only the window lies ahead of the consume, the baseline adds and the
table addresses.

The checks of a sequence in ``Z_STATE`` compare its lengths with the
literals and the output still left to the block, which the decoder keeps in
registers, and whether its literal length is 0 is registered with the length
in ``Z_EXTRA``. The repeat offset that the sequence selects is therefore
picked by registers, and the checks add no cycle to the state step.

An LZ4 token takes three steps: the token byte with its first literal
length byte, if it has one (``L_TOKEN``), its literals (``L_LITERALS``) and
its offset with the first match length byte (``L_OFFSET``). The offset step
sends the token's command. Every further length byte, after one of 255,
adds a cycle (``L_LITERAL_EXTEND``, ``L_MATCH_EXTEND``), and a token with
more than one match length byte sends its command from ``L_PUSH``. The
decoder does not read the literals. It steps its position past them, and
the command copies them from the ring by pointer. A run of more than 4,096
bytes is sent in ring chunks like a raw block.

The decoder reads LZ4 blocks straight from the staging ring, not through
the sequence cursor. A token read takes the ring word that holds its pointer
on port 0, and the next word on port 1 when the bytes it needs run past the
first, and keeps five bytes from the pointer in a token window. The window
serves a step only while its pointer equals the decoder's position. A read
at an offset holds the offset, any match length byte, the next token and
that token's first literal length byte. When its words land, the decoder
adds those bytes and the next token's literal run to the read pointer, and
registers the sum as the next offset's address. It reads there in the next
cycle, together with the offset step, so a loop of request, bank read and
register follows one token every three cycles. A step whose bytes are not
in the window reads the ring at the decoder's position and waits for the
words. This is the case for the first token of a block, after a length byte
of 255 or a raw chunk, and for bytes not yet in the ring. A read counts only
the bytes before ``avail_end`` when it is granted.

The copier's reads of ring literals take a bank ahead of the token reads,
and a token read that loses a bank is repeated in the next cycle, which
delays its token by a cycle. To keep the two apart, the decoder shows a
token's command to the copier one cycle after the push. The copier then
reads that token's literals two cycles after a token read rather than in
its cycle. Tokens whose literals and match each take the copier one chunk
therefore run at one every three cycles. Where the copier needs more chunks
(runs of more than ``COPY_BYTES`` literals, or matches longer than a short
offset, which it replicates), the copier sets the rate.

The decoder counts an LZ4 block's bytes left in a 23-bit register of its
own, loaded from the block size, because an LZ4 block passes through the
ring and the 14-bit ring pointers wrap every 16 KB. The count holds the 4 MB
block maximum. Zstandard blocks are bounded by their ends in the ring.

The decoder also sends raw blocks and LZ4 literals as ring-literal commands.
It sizes each of them by the bytes already in the ring (``avail_end``), so a
command never waits in the copier for bytes that have not arrived. Its last
chunk waits for the unit length check. A raw or LZ4 block whose packet is
longer or shorter than its header says is closed with ``CORRUPT`` as soon as
the packet is whole or holds more bytes than the header allows, even when the
header was read before the last beat arrived.

Data side
---------

The copier issues one chunk a cycle, up to ``COPY_BYTES`` bytes of literals
or of one match, and passes it through four stages:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - Address
     - Picks the source banks and rows, and splits the source lanes between
       the banks and the three chunks still in flight
   * - Read
     - The banks return their words, one byte a lane is folded out of the
       row, and lanes whose bytes are still in flight come from the last two
       written beats
   * - Rotate
     - Selects the literal FIFO, the repeated byte or the read bytes, and
       rotates them to their write lanes
   * - Write
     - Writes the banks under a byte mask and commits the chunk to the output

Each bank has one read and one write port per cycle. The users take them in
this order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Users, first to last
   * - Active window, read
     - Copier, spill, output read-back
   * - Active window, write
     - Fill beat, copier
   * - Staging ring, read
     - Copier (ring literals), LZ4 token reads, literal cursor, sequence
       cursor
   * - Staging ring, write
     - Dispatch beat

A fill beat's byte mask is worked out as the beat arrives on the fill port
register, from the row that the scoreboard expects next, which every fill
beat carries. The beat is registered with its bank selects and mask, and the
banks are written in the next cycle. That write holds the whole copy pipeline
for its cycle, whether or not any of its bytes is written. The mask starts
from the count of bytes that B has issued, and a chunk reaches the banks at
least four cycles after its issue, so the later write still leaves B's bytes
alone. The scoreboard counts a row as filled when the write of its second
half lands, so B's reads of the row and ``swap_busy`` wait for that cycle.
A spill beat reads the four banks
of its half row in one cycle or waits, and the words go from the banks
straight to the spill port register in the next cycle, so the spill has no
beat buffer. ``spill_pending`` stays 1 until that last word has left.

The output takes each committed beat a cycle after the write stage, from the
register that also forwards it to the read stage, and it reports the bytes
it has sent to the window's counters a cycle late. A block takes its place in
the output's queue of four at issue and is written into it a cycle later. A fill row is requested at
most every other cycle, because its scoreboard check is registered.
