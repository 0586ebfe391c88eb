Logic checks on the synthesized netlists
========================================

Sign-off's logic group (``size``, ``equiv``, ``rtl``, ``structure`` and
``crossings``) had not run at either level, and the slice's netlist, whose
flops store their value inverted (``INVERT_FLOPS``), had never been
compared with its RTL. These runs give both levels the logic group on the
netlists of ``make slice-synth top-synth FLOW_THREADS=2``, with no layout,
at two threads (``-j 2``). The slice was built from the RTL of a721b16 and
then of each fix below, and the top from the RTL of a1fda0e, which equals
main's for the top. ``make top-netlist-checks ABSTRACT_SOURCE=floorplan
FLOW_THREADS=2`` then repeated the top's logic group on the RTL of fcafdfe,
with the configuration changes below, and gave the same ``rtl`` and
``equiv`` passes, ``size`` open and the scan items alone in ``structure``
and ``crossings``.

Reading a netlist without a layout
----------------------------------

Every logic check but ``size`` reads the database in ``files.odb``, and
neither level has a routed one::

    ERROR equiv        0 of 1 items passed, 44 s
            error run: files.odb: there is no file build/sce_slice/final.odb

``flow/scripts/netlist_db.tcl`` now links the synthesized netlist and
writes it unplaced as ``synth.odb``, and both configurations take the
database's name from ``[vars]`` (``final`` unless ``-D database=synth``
is given). ``make slice-netlist-checks`` and ``make top-netlist-checks``
run the logic group on it. The top's database needs the slice's abstract
and views. These runs took them from the slice's floorplan
(``ABSTRACT_SOURCE=floorplan``), so the slice has its ports there but no
timing arcs on its unstitched scan outputs.

On such a database ``equiv`` compares the netlist with itself, so its pass
shows only that the database holds the netlist. Before scan stitching the
RTL's tied ``scan_out`` bits are constant outputs and ``scan_in`` is read by
nothing, so ``structure`` fails those eight items at each level.

The RTL check stopped on three register arrays
----------------------------------------------

The first ``rtl`` run on the slice could not read the RTL::

    ERROR rtl          0 of 1 items passed, 150 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/slice/sce_slice_pkg.sv:24: ERROR: syntax error, unexpected TOK_ID

The check reads unpacked arrays as memories, which the flow's synthesis
does not (``--no-implicit-memories``). Its read script, rerun with the
log kept, names the three arrays that ``memory_map`` leaves::

    Not mapping memory \u_rebuild.u_sequence_tables.state in module \sce_slice (write clock 1 is incompatible with other clocks).
    Not mapping memory \u_rebuild.u_weight_table.state in module \sce_slice (write clock 1 is incompatible with other clocks).
    Not mapping memory \u_rebuild.u_huffman.gather in module \sce_slice (write clock 1 is incompatible with other clocks).

Each entry of these arrays has a clock gate of its own. The FSE builder's
states and the Huffman fill's gather rows are now one register an entry
inside the generate loop, read through a packed array in the old element
order (commits a1fda0e and fcafdfe). The slice's unit bench passed all
22 runs on both commits, and the data side and top unit benches, which do
not read these files, on the first. ``design`` and the bench under
sign-off pass on fcafdfe (``bench``: 15 of 15, 41 s for the runs, with
the same figures as the README). The netlist gained 178 cells (76,735 in
``synth_cells``), in units with unchanged RTL too, and was not placed.

Every slice output differs with inverted flops
----------------------------------------------

With the RTL read, ``rtl`` fails on nearly every compare point of the
slice::

    FAIL  rtl          3 of 6 items passed, 672 s
            fail outputs: 590 of 590 outputs differ from the RTL: blk_credit, fill_req_valid, out_error, out_last, out_pending and 585 more
            fail registers: 8196 of 8474 registers' next states differ from the RTL: blk_bytes_q[0], blk_bytes_q[1], ...
            fail macros: 2258 of 2807 macro inputs differ from the RTL: u_window.gen_ring[7].u_bank.u_macro/raddr_in[0], ...

A flop such as ``blk_bytes_q[0]$_DFF_P_`` holds the complement of the RTL's
``blk_bytes_q[0]`` and drives the net of that name from QN. The check pairs
it by name and compares the stored value, so each pair differs. The same
RTL synthesized with ``INVERT_FLOPS=0`` in a scratch folder (RTL of
a1fda0e) proves every output::

    PASS  equiv        6 of 6 items passed, 57 s
    FAIL  rtl          4 of 6 items passed, 402 s
            pass outputs: 590 of 590 outputs proved equal to the RTL
            fail registers: 2628 of 8821 registers' next states differ from the RTL: u_ctrl.active_valid, ...
            fail macros: 282 of 2807 macro inputs differ from the RTL: u_window.gen_ring[7].u_bank.u_macro/ren_in, ...

Of those 2,628, 2,337 are registers that ``points.txt`` lists as unmatched.
Many are array bits that the netlist names by flat index
(``u_rebuild.u_huffman.cursor[100]``) and the check by entry and bit
(``cursor[9][9]``), and recoded state machines (``u_huffman.phase``). A
third netlist that also let synthesis infer the arrays as memories left
3,350 registers and 141 macro inputs (78,222 cells against 78,318), and
was not kept. The remaining misses were not diagnosed further.

The flow still stores the slice's flops inverted, because the slice now
being routed uses that netlist. The three ``rtl`` items are pending.
Without ``INVERT_FLOPS`` the slice had 78,318 cells against 76,405 on the
same RTL, close to the 1,800 inverters that run 12 saved.
``equiv`` from a scratch configuration, with the database of a721b16's
netlist against the netlist of fcafdfe, proved all 590 outputs. Only the
192 gather bits, now named ``gen_gather[k].row``, and the 64 Huffman table
write-data inputs that they feed were not paired.

The top
-------

The top keeps its flops plain and passes ``rtl``::

    PASS  rtl          7 of 7 items passed, 413 s
            pass outputs: 667 of 667 outputs proved equal to the RTL
            pass registers: 15118 of 15119 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 1 of 50436 compare points rest on 20000 random cycles (gen_column[1].u_column.u_fill.pass_slice[2])

``crossings`` failed its shift-mode entry for ``rst_n``
(``other/rst_n: rst_n: matches no crossing``). Scan shift holds
``test_mode`` high, so the synchronizer's clear is held released and
``rst_n`` reaches no register in that mode. The entry is dropped.
``structure`` listed 15 constant outputs, 11 of them the address bits below
the 64-byte fill row and the 32-byte spill beat, which the Interface
chapter fixes at zero. They are now under ``[[allow]]``. The 32 crossings
from ``u_slice_*.scan_out`` come from the floorplan views, in which those
pins have no arc. ``size`` counts 45,154 cells against 36,000, as in run 7,
and is pending.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Before
     - After
   * - Slice ``size``
     - pass, 72,552 cells of 75,000
     - pass, 72,695 cells
   * - Slice ``equiv``, ``structure``, ``crossings``
     - no database
     - pass, scan ports only (8 items), pass
   * - Slice ``rtl``
     - no database, then RTL unread
     - 590 of 590 outputs differ (pending)
   * - Top ``size``
     - no slice views
     - 45,154 cells of 36,000 (pending)
   * - Top ``equiv``, ``rtl``
     - no database
     - pass, pass
   * - Top ``structure``
     - no database, then 15 constant outputs and 4 unread inputs
     - scan ports only (8 items)
   * - Top ``crossings``
     - no database, then ``other/rst_n`` and 32 scan crossings
     - 32 scan crossings from the floorplan views

Not run or not checked
----------------------

``gatesim``, which also reads the synthesized netlist, was not run. It
needs a final netlist too, and its 96 simulations carry all eight slice
netlists. Neither level was placed with the new slice RTL, and mutants and
coverage were not run on it. The logic checks have not run on a routed
database at either level.
