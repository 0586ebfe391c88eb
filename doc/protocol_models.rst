Protocol models
===============

Two Murphi models check the stream context protocol before the directory and
spill-fill RTL is written. The stream context model holds the protocol as
messages between the host, the stream directory, the slices and their row
scoreboards. The top pipeline model holds the dispatcher, the directory, the
credit counters, the column stages and the collector cycle by cycle. Both are
in ``murphi/``, and rumur turns each into a C checker. This chapter says what
the models contain, what they check and leave out, what they found, and what
the specification has to take over from them.

Running the models
------------------

``make model`` runs the four configurations below from the top of the
checkout, outside CI. For each it sets the model's constants, generates C
with rumur (two threads, ``--pack-state off``), compiles it with
``cc -O2 -mcx16`` and runs it. The target fails if a run finds an error,
ends without rumur's ``No error found``, or runs past five minutes. You find
the generated model, the C, the checker and its log under ``build/murphi/``,
named after the configuration, and one line a run in
``build/murphi/results.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 13 13

   * - Run
     - Model
     - Size
     - States
     - Time (s)
   * - ``context_one_slice``
     - stream context
     - 1 slice, 2 streams, window of 2 rows of 2 bytes, every packet kind,
       decode errors, ``spill_done`` delayed by the host
     - 4,681,287
     - 93
   * - ``context_two_slices``
     - stream context
     - 2 slices, 3 streams, window of 1 row of 2 bytes, one-entry blocks of
       1 or 2 bytes, spill acknowledged within the swap
     - 1,975,111
     - 82
   * - ``dispatch``
     - top pipeline
     - 2 slices, 3 streams, one ring entry a slice, output taken from the
       slice once its ``stat_block_done`` is in
     - 598,512
     - 73
   * - ``output_bus``
     - top pipeline
     - 2 slices, 2 streams, output bus, credits and collector cycle by cycle
     - 359,778
     - 19

These figures are from one run on two cores. The whole target took 5 min
48 s, about 20 s of it for each compilation.

``make model-rules`` runs the models again with one rule removed at a time,
as listed under `Rules and the errors they prevent`_. Each run must find the
error named there, and the target fails if one passes or finds another. The
runs use one thread, so the search order and the counterexample are the same
every time. The trace of each is in ``build/murphi/rule_NAME.log``. The
target took 11 min 33 s.

Stream context model
--------------------

``murphi/stream_context.m`` has these parts:

* The host sends, for each stream, a frame header segment and then blocks in
  frame order. A block takes one ring entry, or fills the ring exactly (a
  compressed Zstandard block), or is longer than the ring (an LZ4 block), or
  has a size field above the block maximum. Any block can end its frame. The
  host acknowledges each spill with ``spill_done`` and answers fill requests
  in request order, and ``m_axis_`` accepts beats whenever it chooses.
* The directory keeps, for each stream, its slice, the packets it has in
  that slice, the blocks whose output ``m_axis_`` has not yet accepted, and
  whether its frame is open, it has failed or a spill of it is unacknowledged.
  A stream without a binding may be bound to either slice, because at full
  size the other 61 streams decide which slice has the most free slots.
* The slice stages packets in its ring, swaps streams, and decodes a block
  byte by byte. Each byte is a literal or a copy from any offset within the
  stream's history. The row scoreboard holds the rows of A still to spill,
  the rows of B still to request and those requested, B's resume position and
  the bytes B has written since the swap.
* The collector credits one slice at a time, from the first beat of a block
  to its last, into a one-beat receive buffer.

The window is scaled down. A row of 64 bytes becomes 2 bytes and the 128 rows
become 1 or 2, and a frame position is kept modulo the window with the
history length beside it. Each window byte records which stream's newest
byte for that position it holds, whether it is waiting for the output, and
nothing about its value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Error when
   * - Ownership
     - A stream's packets or output are in a slice that it is not bound to, its
       context is held elsewhere, or a block of an open frame reaches a slice
       without the stream's context.
   * - Data
     - A stream reads a byte that is not its own newest, the output or a
       spill reads bytes that are not the stream's own, or a write or a fill
       lands on bytes not yet sent.
   * - Order
     - Covered by ownership. Packets of one stream pass only through its
       slice's ring, window and the collector, and each of them is in order.
   * - Messages
     - ``stat_block_done``, output, a spill beat, ``spill_done``, a fill
       request or a fill beat arrives for a stream whose directory state does
       not expect it.
   * - Deadlock
     - Without new packets from the host, a busy state has no step left. No
       step can repeat without retiring work, so from every state the engine
       can also reach idle.

The model leaves out the table rebuild and the descriptors (a stream's
context is held or not), half-row beats (a spill or fill beat carries a whole
row), byte values and checksums, configuration packets and registers, reset,
the column stages and timing (the top pipeline model has them), and the
order of spills of different slices at ``spill_``. The one-slice
configuration covers the row scoreboard, spill and fill, the ring and the
errors. The two-slice configuration covers binding, freeing and the shared
fill and output channels, with shorter traffic. Neither larger size fits in
five minutes. With two slices, three streams and the 2-by-2 window, the run
was stopped at five minutes with 7.6 million states explored and 1.4 million
still queued. With one slice and three streams it had explored 14.4 million
and still queued about a million.

The directory state that ``STREAM[s]`` reports is taken from the flags in
this order: spilling, filling, failed, active (blocks queued), parked (frame
open), draining (frame closed), and free for a stream with no binding. The
conditions are listed under Registers in :doc:`interface`. The model's own
``state_of`` takes failed first and reads active for the slice's
current stream.

Top pipeline model
------------------

``murphi/dispatcher.m`` takes one clock edge a step. Each edge the host
offers a packet or not, ``m_axis_tready`` is high or low, and each slice
finishes its oldest block or not. The model has these registers:

* the parser register and the dispatch stage, which reads the stream's
  directory entry, binds the stream, takes a ring credit and sends,
* the directory entries (slice, packets in the slice, output not accepted,
  open frame) and a credit counter for each slice,
* the column stage of the dispatch bus and of the output bus, and one stage of
  each slice's control lines (``blk_credit``, ``stat_block_done``,
  ``out_pending``, ``ctl_out_credit``, ``ctl_release``),
* in each slice its input flops, a one-entry staging ring, the finished
  blocks, its output credits and its output flop,
* the collector with a receive buffer of two beats, the slice it serves,
  the slots it has credited but not yet filled, and the top-up credits
  still owed to each slice.

The collector follows the specification's exact count. It credits the slice
it serves for every free slot, and when the slice's last beat arrives it
frees the slots it credited but the slice did not use and tops the slice up
so that the slice has received exactly as many credits more than its beats
as there are slots. After its last beat the slice drops that many, counting
those it still holds. The collector serves the same slice again only once
the top-up has left.

The two slices sit in one column, as the north and south slices of a column
do, so each path has one column stage. Every packet is a whole frame of one
block, so that streams are freed and bound again as often as they can be,
and a block may give no output (an LZ4 end mark), so that its
``stat_block_done`` alone frees the stream. Every block is one beat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Error when
   * - Credit
     - A packet reaches a full ring, a credit counter differs from the free
       ring entries, a beat arrives at a full receive buffer, or a beat comes
       from a slice that the collector is not crediting.
   * - Lost update
     - The directory's packet and output counts for a stream differ from the
       packets of it between the dispatch stage and ``m_axis_``.
   * - Order
     - A packet of a stream is in a slice it is not bound to, a slice gets a
       packet for a stream it does not hold, or a new binding reaches the
       slice before the release of the old one.
   * - Column stage
     - Two beats meet in one column stage, or one slice gets two releases in
       one cycle.
   * - Deadlock
     - From any busy state the host may stop sending, hold ``m_axis_tready``
       high and let every slice decode. A busy state that a clock edge then
       leaves unchanged is a deadlock (rumur's stuttering check).

The model leaves out multi-block frames and multi-beat packets and blocks,
the spill and fill buses, slot numbers (a slice records which streams it
holds), configuration packets, reset, the other three columns and the limit
of 16 unfinished packets a slice (a slice here holds one). A slice never
still holds a credit at a block's last beat, because every block is one beat
and the slice sends it on its first credit. The ``dispatch`` configuration
takes the output of a finished block straight from the slice, after its
``stat_block_done`` has reached the directory. The ``output_bus``
configuration runs the output bus with two streams, one for each slice,
because the output bus does not depend on the number of streams.

Rules and the errors they prevent
---------------------------------

Each run of ``make model-rules`` sets one switch in the model. The first plan
is the architecture as first reviewed, and the specification is the text now
in the specification, interface and slice internals chapters.

.. list-table::
   :header-rows: 1
   :widths: 28 36 24 12

   * - Run
     - Rule removed
     - Error found
     - States
   * - ``rule_bind_while_open``
     - A stream stays bound while its frame is open (first plan frees it)
     - block reached a slice without the stream's context
     - 28
   * - ``rule_bind_while_output``
     - A stream stays bound while its output is not accepted
     - packets and output in a slice the stream is not bound to
     - 21
   * - ``rule_fill_whole_row``
     - The fill skips what B has written (a fill writes the whole row)
     - fill over bytes not yet sent
     - 12,550
   * - ``rule_fill_drop_written``
     - Fill mask of the first plan: drop the beat for a row B has written
     - stream read a byte that is not its own newest
     - 118,216
   * - ``rule_fill_below_resume``
     - Mask below the resume position only, as the specification's section
       on context swaps still has it
     - fill over bytes not yet sent
     - 148,598
   * - ``rule_fill_below_resume_short``
     - The same mask, with B held below a window of writes during its fill
     - stream read a byte that is not its own newest
     - 660,994
   * - ``rule_read_after_fill``
     - B reads a byte only once it is filled or written
     - stream read a byte that is not its own newest
     - 30,852
   * - ``rule_write_after_drain``
     - B writes a row only once A's copy is drained (first plan: spilled only)
     - write over bytes not yet sent
     - 1,075
   * - ``rule_fill_after_spill``
     - A row is filled only after it is spilled and drained
     - fill over bytes not yet sent
     - 30,127
   * - ``rule_fill_request_late``
     - A row is requested only once it is spilled and drained (first plan:
       the beat waits instead)
     - deadlock
     - 441,496
   * - ``rule_fill_after_spill_done``
     - A fill request waits for ``spill_done`` of the stream's last spill
     - fill over bytes not yet sent
     - 4,670
   * - ``rule_one_swap_at_a_time``
     - A swap waits for the previous swap's spill and fill
     - second spill of a stream before its ``spill_done``
     - 12,597
   * - ``rule_frame_end_after_fill``
     - A unit that ends a frame waits for the stream's fill
     - ``spill_done`` for a stream that is not spilling
     - 4,657
   * - ``rule_swap_waits_first_bytes``
     - A swap waits only for an LZ4 block's first bytes (first plan: whole)
     - deadlock
     - 74
   * - ``rule_header_outside_ring``
     - The first three bytes of a packet are kept outside the ring
     - deadlock
     - 7
   * - ``rule_oversize_from_header``
     - An oversize block fails from its header and streams through
     - deadlock
     - 11
   * - ``rule_directory_bypass``
     - The dispatch stage sees every directory write made while it waits
     - directory counts differ from the packets
     - 7,571
   * - ``rule_one_release_per_cycle``
     - At most one release a slice each cycle
     - two releases for one slice in one cycle
     - 166,930
   * - ``rule_receive_buffer``
     - Credits count only receive buffer entries (first plan: bus stages)
     - beat lost at a full receive buffer
     - 166,406
   * - ``rule_top_up``
     - The collector tops the slice up to exactly the count it drops
     - deadlock
     - 180,282
   * - ``rule_drop_extra``
     - The slice drops the extra credits after a block's last beat
     - beat from a slice that the collector is not crediting
     - 7,304
   * - ``rule_same_extra``
     - The slice drops as many as the collector adds (here one more)
     - deadlock
     - 462,792

The six cases
-------------

The six cases of the second reading, DR-12 to DR-17 in the design review,
are all real for the first plan, and the models show each one. The runs
``rule_fill_whole_row``, ``rule_fill_after_spill`` and
``rule_bind_while_output`` show DR-02, DR-03 and DR-04 in the same way.

1. DR-12. A stream that pauses in mid-frame is freed and rebound without its
   context. Real for the first plan, and it needs no long pause. The stream
   is freed as soon as its frame header segment is decoded if its first
   block has not yet arrived (``rule_bind_while_open``). The specification's
   binding rule closes it, but the interface chapter does not state that
   rule.
2. DR-13. Dropping the fill beat of a partly written row leaves another
   stream's bytes in B's history. Real for the first plan
   (``rule_fill_drop_written``). Writing only the bytes below the resume
   position does not close it. The oldest bytes of a full history lie at and
   above the resume position in the resume row, and that mask never fills
   them (``rule_fill_below_resume_short``). Once B has written a whole
   window, the bytes below the resume position are B's newest, and a late
   fill beat overwrites them (``rule_fill_below_resume``). The rule now in
   the slice internals chapter, that a fill beat writes exactly the bytes B
   has not written since the swap, closes it, and the models pass with it.
   The specification's section on context swaps still gives the mask below
   the resume position.
3. DR-14. B overwrites A's output before it is sent. Real for the first plan
   (``rule_write_after_drain``), closed by the rule that B writes a row only
   after it is spilled and drained.
4. DR-15. A swap to a stream whose block exceeds the ring never starts. Real
   for the first plan (``rule_swap_waits_first_bytes``), and closed by
   letting LZ4 and raw blocks stream. A block above the block maximum hangs
   the input unless it fails from its header (``rule_oversize_from_header``),
   which the specification does. A compressed Zstandard block of 8,190 to
   8,192 content bytes hangs it when the 3-byte block header is stored in the
   ring (``rule_header_outside_ring``). The models pass with the header kept
   outside the ring, as decision 10 below gives.
5. DR-16. Fill data and whole-block output deadlock two slices. Real for the
   first plan (``rule_fill_request_late``), closed by requesting a row only
   once it is spilled and drained, so that ``fill_ready`` stays 1.
6. DR-17. Credit-controlled buses without receive buffers lose beats. Real
   for the first plan (``rule_receive_buffer``), closed by the receive
   buffers. The exact count of credits after a block's last beat also needs
   both ends to use the same number (``rule_same_extra``, decision 8).

Decisions for the specification
-------------------------------

The models pass with the rules below. For each, the text says where it
stands in the chapters now and what should change.

1. A stream stays bound while its frame is open, while it has failed, while
   it has a packet in its slice and while output of it waits for
   ``m_axis_``. This is in the specification. The interface chapter should
   say it in its description of ``STREAM[s]``, because a bench reads the
   state there.
2. A fill beat writes exactly the bytes of its half row that B has not
   written since the swap began, that is, every byte outside the range from
   ``swap_in_pos`` to ``frame_pos``, and is dropped only when B has written
   all of them. The mask follows from ``swap_in_pos`` and the count of bytes
   written since the swap, which saturates at 8,192, so the scoreboard needs
   no written bit for each row. The slice internals chapter has this rule.
   The specification's section on context swaps should replace its mask
   below the resume position with it.
3. A swap ends when A's last spill beat has left and B's last requested row
   has been written, and the slice starts no swap before that. The slice
   internals chapter has this through ``swap_busy``. The interface chapter
   ends a swap at B's last row only and should add A's spill. Without the
   rule a stream is spilled a second time while its first spill is
   unacknowledged, and the two spills of one tail area have no order.
4. A unit that ends B's frame (its last block, or a block that fails)
   completes only after B's fill has ended. The specification has this.
   Without it the next frame of B writes from position 0 while fill beats of
   the old history still arrive, and B can be freed with fill requests
   outstanding. The model found the first symptom at the directory: B failed
   during its fill, and the ``spill_done`` that the fill was waiting for
   reached a stream in the failed state.
5. A row is drained when every byte in it has been read for the output,
   whichever stream wrote it, not only A. A fill beat may overwrite B's own
   unsent bytes from before the swap, because after ``spill_done`` it
   carries the same values. The specification and the slice internals
   chapter say "A's copy" and should say this.
6. The dispatch stage decides with the stream's directory entry as it stands
   in the cycle it sends. A write to the entry while the packet waits for a
   ring credit (a ``stat_block_done``, an accepted output packet or a free)
   must reach it. Without this a free made while the next packet of the
   stream waited is overwritten, and the packet goes to a slice that has
   already released the stream. No chapter states this yet.
7. ``ctl_release`` names one slot, but two streams of one slice can become
   free in one cycle, for example when an LZ4 end mark's
   ``stat_block_done`` frees one while ``m_axis_`` accepts the last beat of
   the other. The directory frees at most one stream of a slice in a cycle,
   and the other waits for the next cycle. No chapter states this yet.
8. After a block's last beat the slice drops exactly as many credits as the
   collector adds beyond the block's beats, counting those it still holds,
   and both ends must use the same number. The specification gives 13 and
   the interface chapter 10. With the slice dropping one more than the
   collector adds, the model deadlocks (``rule_same_extra``), and without
   the top-up it deadlocks too (``rule_top_up``). The specification should
   give 10, the number of slots, as the interface chapter does.
9. A slice sends a block's ``stat_block_done`` no later than the block's last
   ``out_`` beat. The stat lines have the same column stages as the output
   bus, and a beat needs a credit, so the directory has counted the block's
   output before ``m_axis_`` accepts it. The stream context model assumes
   this, and the top pipeline model checks it for its stage counts. No
   chapter states this yet.
10. The first three bytes of every packet are held with the packet's
    descriptor and not stored in the ring, so that a compressed Zstandard
    block of up to 8,192 content bytes fits the 256 entries. This closes the
    open part of DR-15, and the specification and the slice have it. The
    model does not hold the content checksum that follows a frame's last
    block. The slice counts those bytes without storing them once the block
    fills the ring, as the specification's section on blocks and the ring
    gives.

Counterexamples as test scenarios
---------------------------------

Each counterexample below is given as the bench would replay it at full
size. A and B share a slice, for example the first and the ninth distinct
stream of a fresh engine. Unless stated, the host acknowledges each spill at
once, returns fill beats at once and holds ``m_axis_tready`` high. A bench
host that returns fill data should serve a tail area from memory as it stood
before any unacknowledged spill of it, because that is what the models
allow. Each scenario passes when every output packet matches the reference
model and ``STREAM[s]`` shows the states given.

``rule_bind_while_open``
   Send A's frame header segment alone. Read ``STREAM[A]`` until it shows no
   block queued, then send A's first block. The first plan freed A in
   between, and the block ended with a ``SEQUENCE`` error. A must stay bound
   with its open-frame bit set, and the block must decode.

``rule_bind_while_output``
   Hold ``m_axis_tready`` low and send A's frame header segment and one block
   that ends the frame, then A's next frame header segment and a short block.
   ``STREAM[A]`` must read draining until the first output is accepted, and
   the two packets of A must leave in order.

``rule_fill_whole_row``
   Send B a header and a 40-byte block, then A a header, then B a block
   that starts with literals. Hold ``m_axis_tready`` low and hold back the
   fill beats until B's literals are written. A fill that wrote the whole
   row overwrote B's new bytes before they were sent.

``rule_fill_drop_written``
   Send B a header and a 40-byte block (positions 0 to 39, row 0). Send A a
   header and a block of at least 40 bytes that ends A's frame, so that A's
   bytes land in row 0. Then send B a block of one literal followed by a
   match at offset 40. Hold the fill beats back until the literal is
   written. With the beat dropped the match copied A's bytes.

``rule_fill_below_resume``
   Give B a frame of more than 8,192 bytes whose position is not a multiple
   of 64 when A's packet swaps it out. Then send B an 8,192-byte block (an
   RLE block will do), hold the fill beat of B's resume row back until the
   block is written, and hold ``m_axis_tready`` low. The late beat wrote the
   bytes below the resume position over B's newest bytes before they were
   sent.

``rule_fill_below_resume_short``
   Give B a frame of exactly 8,192 bytes, so that its resume position starts
   a row. Send A a frame whose output covers that row, then send B a block
   whose first sequence copies at offset 8,192. No byte of the resume row
   was filled, and the copy read A's byte.

``rule_read_after_fill``
   As for ``rule_fill_drop_written``, but B's block starts with a match at
   offset 1 to 40 and the fill beats are held back. The copier must wait for
   the fill.

``rule_write_after_drain``
   Hold ``m_axis_tready`` low. Send A a header and a 64-byte block that ends
   its frame, then B a header and a 64-byte block, then raise
   ``m_axis_tready``. A's frame was closed, so nothing was spilled, and B
   wrote over A's bytes before they were sent.

``rule_fill_after_spill``
   Send B a header and a 40-byte block, then A a header and a 40-byte block
   with ``m_axis_tready`` low, then B a block. Also hold ``spill_ready`` low
   for several hundred cycles. A fill of B's row that did not wait for A's
   spill and output overwrote A's bytes before they were sent.

``rule_fill_request_late``
   Use three streams on two slices. On slice P, stream B has history and
   has been swapped out by stream X, and X has written bytes that are not
   yet sent. On slice Q, stream C has history and has been swapped out.
   Send B's block, then C's block, whose first literal is sent before its
   next sequence copies from C's history, so that B's fill request reaches
   the host before C's. The host answers in order. In the first plan B's
   beat waited for X's bytes, X's bytes waited for the collector, and the
   collector waited inside C's block for C's fill behind B's beat. All
   output must arrive.

``rule_fill_after_spill_done``
   Hold ``m_axis_tready`` low. Send B a header and a block, then A a header,
   then B a block at once. Hold ``spill_done`` for B for 1,000 cycles. No
   fill request for B may leave before it, because the host would return the
   tail as it was before the spill.

``rule_one_swap_at_a_time``
   Send B a header and a block, A a header, B a block of 2 bytes and A a
   block, and hold ``spill_done`` for B. ``spill_`` must not start a second
   spill of B before the first has its ``spill_done``.

``rule_frame_end_after_fill``
   Send B a header and a block, then A a header, and hold ``spill_done`` for
   B. Then send B a block that fails (block type 3), and acknowledge B's
   spill 500 cycles later. B's error beat must follow the end of its fill,
   and ``STREAM[B]`` must read failed until B's next frame header segment.

``rule_swap_waits_first_bytes``
   Send A a header and a block, then B a header and an LZ4 block of 20 KB.
   The swap must start on B's first bytes, and ``s_axis_tready`` must rise
   again.

``rule_header_outside_ring``
   Send a compressed Zstandard block of 8,192 content bytes in a frame with
   an 8 KB window. It must decode, and the input must keep moving.

``rule_oversize_from_header``
   Send a compressed Zstandard block whose size field is above the frame's
   block maximum, followed by a good frame of the same stream. The block
   must end with ``CORRUPT`` and the input must keep moving.

``rule_directory_bypass``
   Fill A's ring with packets of other streams of A's slice. Send A a frame
   that ends with an LZ4 end mark, and A's next frame header segment right
   behind it. The end mark freed A while the next header waited for a ring
   credit, and the stale entry sent the header to a slice that had released
   A. A's next frame must decode.

``rule_one_release_per_cycle``
   Send A a one-block frame with output and B a frame that ends with an LZ4
   end mark on the same slice. Hold ``m_axis_tready`` low, and raise it on
   each of several cycles in turn so that A's last beat is accepted in the
   cycle that B's ``stat_block_done`` reaches the directory. Both streams
   must read free afterwards and bind again on their next frames.

``rule_receive_buffer``
   Send short blocks to two slices and drop ``m_axis_tready`` for long and
   short runs while they are sent. Every beat must arrive.

``rule_top_up`` and ``rule_same_extra``
   Send one-beat blocks of two streams on two slices of one column, so that
   the collector turns between them after every block, with
   ``m_axis_tready`` high. A slice that drops more credits than the
   collector adds, or a collector that adds too few, leaves the slice
   without credits for its next block, and the output stops. Every packet
   must arrive.

``rule_drop_extra``
   Let one slice finish two one-beat blocks back to back while another slice
   also has output waiting, with ``m_axis_tready`` high. A slice that keeps
   the extra credits sends its second block while the collector serves the
   other slice. No packet may be interleaved with another or lose a beat.
