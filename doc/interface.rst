Interface
=========

Cuyo-SCE has one clock, ``clk``, and one reset, ``rst_n``. Every port of
``sce_top`` is sampled or driven on the rising edge of ``clk``. This chapter
gives what you see at the ports and in the registers, in enough detail to
build a bus model and a checker from it.

Ports of ``sce_top``
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns) in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released synchronously
       inside
   * - ``s_axis_tvalid``
     - in
     - 1
     - Compressed input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Compressed input beat accepted
   * - ``s_axis_tdata``
     - in
     - 256
     - Input bytes, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 32
     - Byte enables, contiguous from bit 0; only the last beat of a packet
       may be partial
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``s_axis_tid``
     - in
     - 6
     - Stream number, 0 to 63, constant within a packet
   * - ``s_axis_tuser``
     - in
     - 1
     - 1 for a configuration packet, constant within a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - Output beat accepted
   * - ``m_axis_tdata``
     - out
     - 256
     - Decompressed bytes or register read data, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 32
     - Byte enables, contiguous from bit 0
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of an output packet
   * - ``m_axis_tid``
     - out
     - 6
     - Stream of the packet, or the ``s_axis_tid`` of the configuration
       packet that a response answers
   * - ``m_axis_tuser``
     - out
     - 2
     - Packet kind: ``00`` data, ``01`` register response, ``10`` error
       report (last beat only)
   * - ``spill_valid``
     - out
     - 1
     - Spill beat valid
   * - ``spill_ready``
     - in
     - 1
     - Spill beat accepted
   * - ``spill_addr``
     - out
     - 48
     - Host byte address of the beat, 32-byte aligned
   * - ``spill_data``
     - out
     - 256
     - Thirty-two bytes of a window tail
   * - ``spill_id``
     - out
     - 6
     - Stream whose tail is spilled
   * - ``spill_last``
     - out
     - 1
     - Last beat of this spill of the stream
   * - ``spill_done``
     - in
     - 1
     - One-cycle pulse: the host has written every beat of the spill that
       ended with ``spill_last``
   * - ``spill_done_id``
     - in
     - 6
     - Stream that ``spill_done`` acknowledges
   * - ``fill_req_valid``
     - out
     - 1
     - Fill request valid
   * - ``fill_req_ready``
     - in
     - 1
     - Fill request accepted
   * - ``fill_req_addr``
     - out
     - 48
     - Host byte address of a 64-byte row, 64-byte aligned
   * - ``fill_req_id``
     - out
     - 6
     - Stream of the row
   * - ``fill_valid``
     - in
     - 1
     - Fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - Fill beat accepted
   * - ``fill_data``
     - in
     - 256
     - Thirty-two bytes of the requested row, low half first
   * - ``fill_last``
     - in
     - 1
     - Second beat of a row
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate; 0 in
       normal operation
   * - ``test_mode``
     - in
     - 1
     - Test mode, holds the internal reset released during scan; 0 in
       normal operation
   * - ``scan_in``
     - in
     - 36
     - Scan chain inputs: bits 4k to 4k+3 feed slice k, bits 32 to 35 the
       top's own chains
   * - ``scan_out``
     - out
     - 36
     - Scan chain outputs, numbered as ``scan_in``

Packets
-------

Compressed input
~~~~~~~~~~~~~~~~

One input packet carries one unit of one stream. The host splits each frame
into these units and sends them in order:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Packet
     - Content
   * - Frame header segment
     - The frame's magic number and its frame header. Zstandard: magic
       ``0xFD2FB528`` and the frame header (2 to 14 bytes). LZ4: magic
       ``0x184D2204``, FLG, BD, the optional content size and dictionary ID,
       and HC.
   * - Zstandard block
     - The 3-byte block header and the block content. The last block of a
       frame also carries the 4-byte content checksum when the frame header
       announces one.
   * - LZ4 block
     - The 4-byte block size, the block data and the optional 4-byte block
       checksum. The end mark (a block size of zero) is a block packet too,
       followed by the optional 4-byte content checksum.

Blocks of one stream are decoded and leave in the order they were accepted.
Blocks of different streams may leave in any order. Checksums are carried and
skipped, not verified.

The input takes a beat a cycle while the packet's slice has ring credit. The
first beat of a data packet is held for two cycles while its route is looked
up, and the input takes at most one more beat meanwhile. With a beat offered
in every cycle, ``s_axis_tready`` is therefore 0 for the two cycles after the
packet's second beat (after a packet of one beat, the next packet's first
beat), and a data packet of n beats occupies the input for at least n + 2
cycles.

A frame is limited to an 8 KB window. A Zstandard frame whose window size
exceeds 8,192 bytes, a Zstandard frame with a dictionary ID other than zero,
and an LZ4 or Zstandard match whose offset reaches before the start of the
frame or more than 8,192 bytes back are errors. An LZ4 frame may declare any
block maximum size, because its window limit is checked on each offset.

Decompressed output
~~~~~~~~~~~~~~~~~~~

Each block with at least one output byte gives one data packet
(``m_axis_tuser`` = ``00``) with ``m_axis_tid`` set to the stream. Every beat
but the last carries 32 bytes. Blocks that give no bytes (frame header
segments, an LZ4 end mark, an empty raw block) give no packet.

The engine sends a packet in one piece: once its first beat is valid, no other
packet's beat is interleaved until its ``m_axis_tlast``.

Errors
~~~~~~

A unit that cannot be decoded ends its stream's frame. The engine then sends
the block's packet so far, closed by an error beat: ``m_axis_tuser`` = ``10``,
``m_axis_tlast`` = 1, ``m_axis_tkeep`` = ``0x00000001`` and the error code in
``m_axis_tdata[7:0]``. A unit that fails before any byte is decoded gives a
packet of the error beat alone. Bytes ahead of the error beat in the same
packet must not be used. The code is also recorded in ``ERROR_STATUS``.

With no open frame, a packet that starts with the Zstandard or LZ4 magic
number opens a frame. After an error the stream drops every packet until its
next frame header segment, which starts a new frame normally. Dropped packets
give no output and no error. Checksums, the LZ4 header checksum and the frame
content size are not checked.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Name
     - Cause
   * - 1
     - ``CORRUPT``
     - A header, table description, bitstream or token that breaks its
       format, including a block packet that is longer or shorter than its
       header says and a two-byte sequence count of zero (``0x80 0x00``)
   * - 2
     - ``WINDOW``
     - A Zstandard window size over 8,192 bytes
   * - 3
     - ``OFFSET``
     - A match offset before the start of the frame or over 8,192 bytes
   * - 4
     - ``UNSUPPORTED``
     - A Zstandard dictionary ID other than zero, an LZ4 dictionary ID of
       any value, a skippable or legacy frame magic number
       (``0x184D2A50`` to ``0x184D2A5F``, ``0xFD2FB51E`` to ``0xFD2FB527``,
       ``0x184C2102``), or a reserved field value: ``Block_Type`` 3, the
       reserved bits of the sequence modes byte, an LZ4 version other than
       1, reserved FLG or BD bits, or a BD block maximum code below 4
   * - 5
     - ``SEQUENCE``
     - A packet that does not start with a known magic number, for a stream
       that has no open frame

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet with ``s_axis_tuser`` = 1 carries one register command in each beat,
in ``s_axis_tdata[63:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - 1 for a write, 0 for a read
   * - 43:32
     - Byte address of the register, a multiple of 4
   * - 31:0
     - Write data (ignored for a read)

The other bits are ignored. Commands take effect in beat order. Each read
gives one beat of the response packet, in command order, with
``m_axis_tdata[31:0]`` holding the value, ``m_axis_tdata[43:32]`` the address,
the other bits zero and ``m_axis_tkeep`` = ``0x000000FF``. The response packet
carries ``m_axis_tuser`` = ``01`` and ``m_axis_tid`` = the configuration
packet's ``s_axis_tid``, and its last beat answers the packet's last read. A
packet without reads gives no response. A read returns the register's value
after every earlier command of the same packet. A read of an unmapped address
returns zero. A read of ``BLOCKS``, ``COPY_BYTES_COUNT`` or ``COPY_CYCLES``
waits until its counter passes the shared adder, which can add up to 24
cycles to its response.

Order at the output
~~~~~~~~~~~~~~~~~~~

Data packets of one stream leave in the order their blocks were accepted. A
response packet leaves after every earlier configuration packet's response.
Between a response packet and data packets, and between data packets of
different streams, the order is free.

Spill and fill
--------------

A slice decodes one of its streams at a time. When it moves to another stream
(a context swap), it writes the old stream's window tail to host memory over
``spill_`` and reads the new stream's tail back over ``fill_``. The tail area
of stream *s* starts at ``TAIL_BASE + 8192 * s``, and window row *r* (bytes
``64r`` to ``64r + 63`` of the 8 KB window) lies at offset ``64r`` in it.

Spill beats come as valid/ready transfers, one 32-byte half-row per beat with
its own address. The beats of one stream's spill are not interleaved with
another stream's, and the last carries ``spill_last``. Once the host has
written all of them, it pulses ``spill_done`` with ``spill_done_id`` set to the
stream. The host must send exactly one ``spill_done`` for each ``spill_last``,
in any order among streams.

A fill request asks for one row. The host answers each request with two
``fill_`` beats, low half first, the second with ``fill_last``, in request
order. A fill request for a stream is issued only after the ``spill_done`` of
that stream's last spill. ``fill_ready`` is 1 whenever the engine is out of
reset, so the host can return rows at full rate.

Registers
---------

Registers are 32 bits wide and are reached only through configuration
packets. Fields not listed read as zero. Writes to RO registers and to
unmapped addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - 31:16 ``0x5CE1``, 15:8 version ``0x01``, 7:0 ``COPY_BYTES``
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0 ``COUNTER_CLEAR``: writing 1 clears ``SWAP_MAX``, ``BLOCKS``,
       ``COPY_BYTES_COUNT`` and ``COPY_CYCLES``, reads 0
   * - ``0x008``
     - ``TAIL_BASE_LO``
     - RW
     - 31:13 bits 31:13 of the tail area's base; 12:0 read zero
   * - ``0x00C``
     - ``TAIL_BASE_HI``
     - RW
     - 15:0 bits 47:32 of the base
   * - ``0x010``
     - ``ERROR_STATUS``
     - RW1C
     - Bit *n* - 1 is set by an error of code *n*; write 1 to clear
   * - ``0x014``
     - ``ERROR_STREAM``
     - RO
     - 5:0 stream of the first error since ``ERROR_STATUS`` was last all
       zero; 31 set while that is valid
   * - ``0x040`` + 4\ *k*
     - ``SWAP_MAX[k]``
     - RO
     - Longest context swap of slice *k*, in cycles, from the first
       descriptor read to the first decoded symbol, less the cycles in which
       only tables that the block itself describes are being built
   * - ``0x060`` + 4\ *k*
     - ``BLOCKS[k]``
     - RO
     - Units decoded without error by slice *k*: frame header segments and
       block packets, LZ4 end marks and packets dropped after an error
       included
   * - ``0x080`` + 4\ *k*
     - ``COPY_BYTES_COUNT[k]``
     - RO
     - Bytes written by match copies in slice *k*
   * - ``0x0A0`` + 4\ *k*
     - ``COPY_CYCLES[k]``
     - RO
     - Cycles in which slice *k* had a match to copy, moving data or not
   * - ``0x100`` + 4\ *s*
     - ``STREAM[s]``
     - RO
     - Directory entry of stream *s*: 2:0 state, 6:4 slot, 10:8 slice, 16
       open frame, 31:24 blocks queued

Counters count up from zero, saturate at all ones, and are cleared by reset
and by ``COUNTER_CLEAR``. ``k`` runs over the slices 0 to 7 and ``s`` over the
streams 0 to 63.

``STREAM[s]`` bits 2:0 show the first state in this table whose condition
holds for the stream:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - State
     - Condition
   * - 3
     - spilling
     - A spill of the stream awaits its ``spill_done``
   * - 4
     - filling
     - The stream's fill is in progress
   * - 6
     - failed
     - The stream's last frame ended in an error, and no frame header
       segment has opened a new one
   * - 1
     - active
     - Blocks of the stream have been routed and not yet decoded
   * - 2
     - parked
     - The stream's frame is open and nothing of it is queued
   * - 5
     - draining
     - The stream's frame is closed and the stream is not yet freed
   * - 0
     - free
     - The stream has no binding

At rest, the current stream of a slice reads parked while its frame is open.

Reset
-----

``rst_n`` must stay low across at least three rising edges of ``clk``. With a
shorter pulse the ports can open before the units behind them have been
reset, and the outcome is undefined.

While ``rst_n`` is low, no port accepts or offers a transfer:
``s_axis_tready``, ``m_axis_tvalid``, ``spill_valid``, ``fill_req_valid`` and
``fill_ready`` are 0 from the cycle in which ``rst_n`` falls. After ``rst_n``
rises they stay 0 until every slice has left reset. They rise after the
seventh rising edge of ``clk`` that follows the rise of ``rst_n``, so a
transfer offered then completes at the eighth, and the engine accepts a
transfer in the first cycle they rise. A reset clears every stream, register and counter.
Host memory is not touched. A spill that was in flight is lost, so the host
discards its tail areas after a reset. Spill acknowledgements and fill beats
that arrive during reset are ignored.

Ports of ``sce_slice``
----------------------

These are the ports of the hardened slice, for integration. Every input is
registered inside the slice and every output comes straight from a flip-flop.
The top registers each of them once more in its column stage.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset registers
   * - ``blk_valid``
     - in
     - 1
     - Dispatch beat for this slice
   * - ``blk_data``
     - in
     - 256
     - Packet bytes
   * - ``blk_bytes``
     - in
     - 6
     - Valid bytes in the beat, 1 to 32, from byte 0
   * - ``blk_last``
     - in
     - 1
     - Last beat of a packet
   * - ``blk_stream``
     - in
     - 6
     - Stream of the packet
   * - ``blk_slot``
     - in
     - 3
     - Slot of the stream in this slice
   * - ``blk_credit``
     - out
     - 1
     - One staging-ring entry (32 bytes) freed, or a beat that took no entry
   * - ``out_pending``
     - out
     - 1
     - A block's output is ready to start
   * - ``out_valid``
     - out
     - 1
     - Output beat
   * - ``out_data``
     - out
     - 256
     - Output bytes, or the error code on an error beat
   * - ``out_bytes``
     - out
     - 6
     - Valid bytes in the beat, 1 to 32
   * - ``out_last``
     - out
     - 1
     - Last beat of the block
   * - ``out_error``
     - out
     - 1
     - Error beat
   * - ``out_stream``
     - out
     - 6
     - Stream of the block
   * - ``spill_pending``
     - out
     - 1
     - Spill beats are waiting
   * - ``spill_valid``
     - out
     - 1
     - Spill beat
   * - ``spill_data``
     - out
     - 256
     - Half a window row
   * - ``spill_stream``
     - out
     - 6
     - Stream of the tail
   * - ``spill_row``
     - out
     - 7
     - Window row
   * - ``spill_half``
     - out
     - 1
     - 0 for bytes 0 to 31 of the row, 1 for bytes 32 to 63
   * - ``spill_last``
     - out
     - 1
     - Last beat of this stream's spill
   * - ``fill_req_valid``
     - out
     - 1
     - Request for one row of the incoming stream's tail
   * - ``fill_req_stream``
     - out
     - 6
     - Stream of the row
   * - ``fill_req_row``
     - out
     - 7
     - Window row
   * - ``fill_valid``
     - in
     - 1
     - Fill beat for this slice
   * - ``fill_data``
     - in
     - 256
     - Half a window row
   * - ``fill_row``
     - in
     - 7
     - Window row
   * - ``fill_half``
     - in
     - 1
     - Half of the row
   * - ``ctl_out_credit``
     - in
     - 1
     - One output beat may be sent
   * - ``ctl_spill_credit``
     - in
     - 1
     - One spill beat may be sent
   * - ``ctl_req_credit``
     - in
     - 1
     - One fill request may be sent
   * - ``ctl_release``
     - in
     - 1
     - The directory has freed a slot
   * - ``ctl_release_slot``
     - in
     - 3
     - Slot freed
   * - ``stat_block_done``
     - out
     - 1
     - A unit has been decoded
   * - ``stat_stream``
     - out
     - 6
     - Stream of the unit
   * - ``stat_frame_open``
     - out
     - 1
     - The stream has an open frame after this unit
   * - ``stat_error``
     - out
     - 4
     - Error code of the unit, 0 for none
   * - ``stat_swap_done``
     - out
     - 1
     - A context swap has decoded its first symbol
   * - ``stat_swap_cycles``
     - out
     - 10
     - Length of that swap in cycles, saturating
   * - ``stat_copy_busy``
     - out
     - 1
     - The copier had a match to copy in this cycle
   * - ``stat_copy_bytes``
     - out
     - 6
     - Match bytes written in this cycle
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

Each valid port is a one-cycle event. The slice sends an output beat only with
an output credit, a spill beat only with a spill credit and a fill request
only with a request credit. The top's credit counters start at 256 staging
entries for ``blk_``, and the top starts a packet for a slice only while fewer
than 16 of that slice's packets are unfinished (a packet is finished by its
``stat_block_done``), because the slice's packet queue holds 16. The output and spill receive buffers of the top hold 11
and 12 beats. The top credits the slice that it serves for every free entry,
with never more than 10 credits out toward it, so after the last beat of a
block (or of a spill) the slice has been sent up to 10 credits more than it
used, and it drops exactly 10 less the credits it still holds from those that
arrive next. Request credits are never dropped. The top has at most six out
toward each slice, one for each entry of that slice's request queue. The slice always accepts a ``fill_`` beat, because it asks only for
rows that it can write at once. A swap begins with the spill and ends when
the incoming stream's last requested row has been written.
