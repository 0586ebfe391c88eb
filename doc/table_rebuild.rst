Table rebuild
=============

Each slice keeps the decode tables of its active stream in four macros: the
Huffman table, the literal length and match length tables, and the offset
table. When the slice swaps to another stream, ``sce_table_rebuild`` rebuilds
that stream's tables from its descriptor, a 512-byte record per slot in the
descriptor macro. This chapter gives the descriptor layout, the table formats
and the rebuild schedule, and shows which swaps meet the 300-cycle bound.

Descriptor
----------

The descriptor of slot *s* occupies rows 32\ *s* to 32\ *s* + 31 of the
``fakeram_256x128`` descriptor macro. The controller writes row 0 when it
parks a slot. The table-rebuild unit writes the other rows while it builds
tables from a block header, so a descriptor always describes the tables of
the last block that the stream decoded.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Row
     - Contents
   * - 0
     - Frame state (below)
   * - 1 to 8
     - Huffman weights, 32 symbols a row at 4 bits, symbol 0 in the lowest bits
   * - 9
     - Huffman class positions (below)
   * - 10 to 12
     - Literal length counts
   * - 13 to 15
     - Offset counts
   * - 16 to 20
     - Match length counts
   * - 21 to 31
     - Unused

A row of counts holds twelve symbols at 10 bits, symbol 12\ *r* in the lowest
bits of row *r* of the table. A field holds the normalized count plus one, and
0 for a symbol of less-than-one probability (count -1). Bits 125:120 of a
table's first row hold the number of symbols of less-than-one probability,
because a restore needs it before it places the first symbol.

.. list-table:: Row 0, frame state
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 0
     - The Huffman table is valid
   * - 8\ *t* + 2 : 8\ *t* + 1
     - Kind of FSE table *t* (0 literal length, 1 offset, 2 match length):
       0 none, 1 predefined, 2 RLE, 3 FSE
   * - 8\ *t* + 8 : 8\ *t* + 3
     - The RLE symbol, or the accuracy of a predefined or FSE table
   * - 66:25
     - Repeat offsets, three of 14 bits, most recent lowest
   * - 98:67
     - Frame position, bytes decoded since the frame header
   * - 99 to 103
     - Frame open, frame failed, LZ4 frame, content checksum, block checksum
   * - 117:104
     - Block size limit, or the LZ4 block maximum size code in 105:104

.. list-table:: Row 9, Huffman class positions
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 11\ (*w* - 2) + 10 : 11\ (*w* - 2)
     - First table entry of weight class *w*, for *w* from 2 to 11
   * - 113:110
     - Longest code length (``max_bits``)
   * - 122:114
     - Number of symbols with a weight, the implied last one included

Table formats
-------------

Every table entry is 16 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Table
     - Macro
     - Entries a row
     - Entry
   * - Huffman, up to 2,048 entries
     - ``fakeram_256x128``
     - 8
     - Code length in 11:8, symbol in 7:0
   * - Literal length, match length, up to 512 entries
     - ``fakeram_256x64``
     - 4
     - Next state *x* in 15:6, symbol in 5:0
   * - Offset, up to 256 entries
     - ``fakeram7_256x32``
     - 2
     - Next state *x* in 15:6, symbol in 5:0

The sequence decoder derives the state bits and the baseline from *x* as it
reads an entry: the entry reads ``accuracy - floor(log2 x)`` bits and its
baseline is ``(x << bits) - size``. Rows 128 to 255 of the two
``fakeram_256x64`` macros, and of the offset macro, are the builder's scratch
rows. The weight table of an FSE-compressed Huffman tree and its scratch use
rows 0 to 15 of the Huffman macro while the tree is read.

The predefined literal length, offset and match length tables are constants
in ``sce_sequence_decoder``. A block that selects them needs no build, and a
swap never rebuilds them.

Huffman fill
------------

The Huffman table is sorted by weight class, lowest weight first, and by
symbol within a class. A symbol of weight *w* takes 2\ :sup:`w-1` entries, so
a symbol of weight 4 or more fills whole rows, while weights 1 to 3 share
rows. Row 9 gives the first entry of every class, so the fill can place each
symbol as soon as it reads its weight.

Two scanners read the weight rows at the same time. The long-code scanner
takes the symbols of weight 4 and more, one a cycle, and each becomes a run
of row writes. It reads the next weight row while the current one is in use,
so a row change costs no cycle. The short-code scanner takes weights 1 to 3
and gathers each class's entries in a row buffer of its own, which is written
from that buffer in the cycle after it is full. Short-code rows have priority
on the table port. A row that two classes share is completed at the end by a
read, a merge of the class's own lanes and a write, at most two cycles for
each of classes 1 to 3.

Because one row is written almost every cycle, a full table of 2,048 entries
takes 256 row writes plus a few cycles of overhead.

FSE builders
------------

The three sequence tables share one builder, and the weight table of an
FSE-compressed Huffman tree has a builder of its own, so a block's sequence
table descriptions are parsed and built while its weight table is still being
built. Each builder keeps one next state for each symbol (53 for the sequence
tables, 13 for the weights) in registers with a single read port and a single
write port. A symbol's register is clocked only when it is written.

A build from a block header loads one count every two cycles from the
description parser and then makes two passes over the table:

1. The spread pass visits the symbols in order, one a cycle, and writes each
   occurrence into a scratch row at its spread index *j*, one position a
   cycle. The next symbol is visited while the last occurrence of the one
   before is placed, so only symbols without a normal count cost a cycle of
   their own. The pass ends at the last spread index, so every position
   costs a cycle, those above the spread (the less-than-one symbols'
   positions) included. The pass also collects the counts, twelve to a row,
   and writes them into the descriptor.
2. The entry pass visits the positions *u* in order. It reads the symbol
   from scratch index ``j = u * inverse(step) mod size``, gives it the next
   state of that symbol, and writes a table row when four entries (two for
   offsets) are complete. A row write shares the port with the scratch reads,
   so this pass takes 1.25 cycles a position. The symbol read from the
   scratch row is registered before its next state is read and stepped, so
   that the macro's read time and the next-state update fall in different
   cycles. The pass keeps its rate and ends one cycle later.

A restore has no load pass. Its spread pass reads the saved rows one at a
time, as it reaches them, and takes one count a cycle from the row.

Rebuild on resume
-----------------

When the controller loads a slot, the table-rebuild unit compares each table
with the slot that last built it. A table that belongs to another slot and
that the slot's frame state marks valid is rebuilt at once, before the block
asks for it. The Huffman fill runs at the same time as the FSE builder. If
the block brings its own tree or table, the unit drops the rebuild of that
table, and a table description in the block header takes the FSE builder
from a rebuild in progress, which then starts again later.

Swap schedule
~~~~~~~~~~~~~

The swap length counts from the cycle in which the controller reads row 0 of
the new slot's descriptor to the first literal or the first sequence that the
slice decodes. The counter pauses in the cycles in which only tables
described by the block itself are being parsed or built, since these are not
part of the rebuild.

The schedule below is for a Huffman-coded block that reuses a full
2,048-entry table of 256 symbols, as measured in the slice harness (case
``swap_worst``). The cycle numbers count from the descriptor read.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - The controller reads row 0 of the new slot
   * - 2
     - The frame state reaches the table-rebuild unit
   * - 4
     - The Huffman fill starts
   * - 5
     - The fill reads row 9, the class positions
   * - 7 to 9
     - The two scanners read their first weight rows
   * - 12 to 267
     - 256 row writes, one a cycle
   * - 269 to 272
     - Rows shared by short-code classes are merged
   * - 273
     - The table is ready
   * - 276
     - First decoded literal

Over 640 random and constructed tables in the Huffman bench, the fill took
at most 276 cycles from its start to the table being ready, 7 cycles more
than the 269 of the schedule above, so the worst Huffman swap takes about
283 cycles.

An FSE restore of a literal length or match length table takes about
2.25 *size* cycles, and an offset table about 2.5 *size*, because its rows
hold two entries. Each symbol without a normal count adds a cycle, and each
row of counts adds the two cycles of its read. A block whose first symbol is
a literal does not wait for these, because the literal decoder starts as soon
as the Huffman table is ready. A block with raw or RLE literals waits for its
FSE tables.

.. list-table:: Longest FSE restore in the builder bench, in cycles, with the descriptor port free in every cycle
   :header-rows: 1
   :widths: 28 24 24 24

   * - Accuracy
     - Literal length
     - Offset
     - Match length
   * - 5
     - 95
     - 101
     - 96
   * - 6
     - 161
     - 179
     - 176
   * - 7
     - 306
     - 341
     - 313
   * - 8
     - 602
     - 663
     - 601
   * - 9
     - 1,176
     - 
     - 1,188

With the port free in 60% of cycles, as ``run.sh`` runs the bench, each
figure grows by at most 6 cycles.

Meeting the bound
~~~~~~~~~~~~~~~~~

A swap meets 300 cycles when the block's first symbol is a Huffman literal
decoded with the stream's saved tree, for every table size, and when the
block's FSE tables are predefined, RLE or described in the block. It also
meets it when the FSE tables to restore are small enough, for example two at
accuracy 5 or one at accuracy 6. Three tables at accuracy 5 take about 290
cycles in the builder bench, which leaves no margin.

The swaps below can exceed 300 cycles. A block's own tree is built while the
stream's FSE tables are restored, so the counter does not pause for it. The
bounds hold when the whole block is in the staging ring by the time the
controller reads its header. Otherwise the controller waits for the block's
last beat, the counter runs through that wait, and the input stream alone
sets its length. Note that a swap starts as soon as the block's first beat
is in the ring, so a block of more than a few beats that reaches an idle
slice is not yet whole when its header is read, even at the full input
rate, and its reading includes the rest of its arrival.

A restore passes all *size* positions of the spread, visits every symbol of
its table, each in a cycle of its own at worst, and reads each row of counts
in two cycles (Swap schedule). It therefore takes at most
2.25 *size* + *S* + 2\ *R* + 4 cycles, or
2.5 *size* + *S* + 2\ *R* + 4 for the offset table, where *S* is the
table's symbols (36, 32 and 53), *R* its rows of counts (3, 3 and 5), and 4
cycles start and end it. That is 190, 202 and 211 cycles for the literal
length, offset and match length tables at accuracy 6, and 1,198, 682 and
1,219 at accuracies 9, 8 and 9.

A block's own tree, of up to 256 weights, gives its first literal at most
781 cycles after the descriptor read.

.. list-table:: Own FSE-compressed tree, descriptor read to first literal
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles at most
   * - Block and literal section headers, up to the weight description
     - 19
   * - Weight description: 13 counts at 2 cycles, 11 of them zero at 1 more,
       and 2 to start and end
     - 39
   * - Weight table: 64 positions and 13 symbol visits in the spread, 64
       entries and 8 row writes, and 6 to start and hand over
     - 155
   * - Seek to the end of the weight stream, two word reads, or one word
       read and a wait for the cursor's refill at the first weight
     - 11
   * - 255 weights at one a cycle, and the queue drained
     - 257
   * - Huffman fill: up to 256 short codes at one a cycle and 2 cycles for
       each of the 8 weight rows, 3 to drain the scanner, and 25 to set up,
       merge and decode the first literal. The row writes, at most 256, run
       beside the scan and end within these cycles.
     - 300

A restore takes no cycle from these steps. Its row reads have the lowest
priority on the descriptor port, below every access of the Huffman fill,
and it does not use the description parser, the literal cursor or the
Huffman macro. Every cycle counts while a restore runs, and the counter
pauses from the first cycle without a restore until the tree is ready. The
reading is therefore also at most the restores that run before the first
symbol, 8 cycles before and after them, and a cycle for each descriptor
access of the Huffman fill that holds a row read of a restore. There are at
most 34 such accesses, 25 of the block's tree (9 row writes and 16 row
reads) and 9 of the restore of the stream's saved tree that it replaces.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Swap into
     - ``SWAP_MAX`` at most
     - Made of
   * - Huffman literals with their own FSE-compressed tree and no
       sequences, for a stream with FSE tables of accuracy 6
     - 645
     - 8 + 190 + 202 + 211 + 34
   * - The same block, for a stream with FSE tables of accuracy 9 and 8
     - 781
     - The tree, because a restore at accuracy 9 takes more than 1,152
       cycles
   * - A block of 1 or 11 sequences with its own tree that repeats the
       literal length table
     - 781
     - The tree, while the restore of that table outlasts it. A restore that
       ends first gives 97 plus the restores, for example 287 at accuracy 6
       and 431 at accuracy 7, where 55 are cycles of a restore that the
       block's own offset or match length description pre-empts. The number
       of sequences does not enter.

A block with raw or RLE literals that repeats larger FSE tables does not
meet it either. With all three tables at the largest accuracy the swap takes
up to 13 + 1,198 + 682 + 1,219 + 17 = 3,129 cycles. The 13 cycles come
before, between and after the restores, and the 17 are descriptor accesses
of the restore of the stream's Huffman table. The 10-bit swap counter
saturates at 1,023.

To meet the bound in that case as well, the three tables need a builder each
and a faster entry pass. A builder for the match length table holds 530
bits of next states, so three builders would add several thousand cells to
the slice.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench
     - What it checks
   * - ``fse_tb``
     - Parses FSE descriptions of every table kind and accuracy, builds the
       table, saves the counts through a descriptor port that is busy in 40%
       of cycles, rebuilds it from the saved rows, and compares every entry
       with the reference model. ``+grant=100`` frees the port in every
       cycle.
   * - ``huffman_tb``
     - Decodes Huffman literal sections with direct and FSE-compressed
       trees, and treeless sections after a slot change, against the model,
       and reports the longest fill
   * - ``slice_tb``
     - Runs the engine's test cases through the slice and reports the longest
       swap, and the case ``swap_worst`` (from ``gen_swap_case.py``) swaps
       between two streams that use the largest tables
