First synthesis of the slice and the top
========================================

This run was the first synthesis of the real RTL at both levels
(``make slice-synth top-synth``), at the slow corner with a 1,176 ps target,
LVT first, then RVT and SLVT, and DFFHQx4 barred. It sets the slice's outline
and the value of ``COPY_BYTES``.

Two parse errors stopped the strict SystemVerilog front end, both a signal
read before its declaration (``current_index`` in ``sce_huffman_decoder`` and
``job_full`` in ``sce_table_rebuild_huffman``). This run read the RTL with
``SLANG_EXTRA=--allow-use-before-declare`` in the environment. The RTL must
be fixed, and the option is not part of the flow.

A first attempt stopped in ``write_verilog`` (``Assert port.en == State::S1``)
because ``memory_map`` left the descriptor queue ``queue_q`` of
``sce_window_ring`` unmapped::

    Not mapping memory \queue_q in module \sce_window_ring (write clock 1 is incompatible with other clocks).

Each entry of that array has its own gated clock. Every SRAM of the design is
a macro, so the flow now reads the RTL with ``--no-implicit-memories`` and
every array stays registers.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Estimate
     - ``sce_slice``
     - ``sce_top``
   * - Cells
     - 25,000 / 12,000
     - 138,469
     - 72,921
   * - Flip-flops
     - 
     - 12,960
     - 17,028
   * - Clock gates (ICGx1)
     - 
     - 126
     - 44
   * - Standard-cell area (um2)
     - 3,300
     - 15,754
     - 10,202
   * - SLVT share of cells
     - at most 35%
     - 23.9%
     - 22.4%

The cell ceilings that sign-off applies are 75,000 for the slice and 36,000
for the top (1.5 times the limits' planned sizes), so both levels fail the
size check by a factor of about two. The largest modules of the slice, cells
in the module itself without its children:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Module (instance)
     - Cells
     - Area (um2)
   * - ``sce_table_rebuild_fse`` (``u_match_length``)
     - 17,641
     - 1,930
   * - ``sce_match_copier`` (``u_copier``)
     - 12,539
     - 1,480
   * - ``sce_table_rebuild_huffman`` (``u_huffman``)
     - 12,455
     - 1,490
   * - ``sce_table_rebuild_fse`` (``u_literal_length``)
     - 12,219
     - 1,370
   * - ``sce_table_rebuild_fse`` (``u_offset``)
     - 10,814
     - 1,220
   * - ``sce_sequence_decoder`` (``u_sequences``)
     - 10,695
     - 1,170
   * - ``sce_copy_swap`` (``u_swap``)
     - 6,977
     - 733
   * - ``sce_copy_output`` (``u_output``)
     - 6,213
     - 763
   * - ``sce_window_ring`` (``u_ring``)
     - 5,599
     - 618
   * - ``sce_slice_ctrl`` (``u_ctrl``)
     - 5,479
     - 618
   * - ``sce_table_rebuild_fse`` (``u_weight``)
     - 5,374
     - 595
   * - Two ``sce_bit_reader``, ``sce_huffman_decoder``
     - 12,788
     - 1,389
   * - Seven ``sce_copy_rotator``
     - 10,231
     - 1,216

The four FSE table builders, the Huffman table builder and the copy
datapath hold over 70% of the slice. The FSE builders keep their ``start``
and ``next_state`` arrays in flip-flops. Halving ``COPY_BYTES`` to 16 would
save at most the copy datapath's share (about 35,000 cells), so the slice
would still be near 100,000 cells.

The top's largest modules are ``sce_stream_directory`` (13,613 cells),
``sce_registers`` (7,944) and the two ``sce_receive_fifo`` buffers of the
output collector and the spill-fill unit (6,904 and 6,890), all registers
and their read multiplexers.

Consequence for the floorplan
-----------------------------

The floorplan stage sizes the slice from the netlist (see the physical
design chapter). With 16,697 um2 of cells after the scan swap it gives an
outline of 179.496 by 269.460 um at 45.9% utilization, against about 110 by
165 um in the architecture's estimate, and a top die of about 778 by 589 um against about 500
by 380 um. These outlines stand until the RTL comes down to its planned
size. No figure of this run rests on placement.
