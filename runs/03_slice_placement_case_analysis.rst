Slice placement with the test controls held
===========================================

This run repeated ``make slice-place`` after three changes: ``scan_en`` and
``test_mode`` held at 0 by case analysis in function mode, the tables placed
two M4 pitches below the core edge, and scan chains balanced to within one
flop. The RTL had changed again since the previous run, so synthesis and
the outline were redone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Previous run
     - This run
   * - Cells after synthesis
     - 86,022
     - 93,472
   * - Scan flops
     - 9,238
     - 9,821
   * - Outline (um)
     - 152.280 x 228.420
     - 156.600 x 234.900
   * - Floorplan utilization
     - 45.9%
     - 45.9%
   * - Placement density overflow at the end of global placement
     - 
     - 0.0996
   * - Setup WNS at ss before repair (ps)
     - -1,417.3
     - -1,485.4
   * - Setup WNS at ss after 50 repair iterations (ps)
     - -809.2
     - -893.2
   * - Setup TNS at ss after repair (ps)
     - -1,365,599
     - -1,457,573
   * - Hold WNS at ff, ideal clocks (ps)
     - -0.2
     - -10.8
   * - Design area, macros included (um2)
     - 20,442
     - 21,190

The floorplan check passed every item::

    check: pass  floorplan utilization 45.9% (target 46% +/- 3)
    check: pass  placed utilization ...
    check: pass  every SRAM pin edge faces 4.0 um of open core
    check: pass  three M6 bands, 33.4% of the M6 tracks
    check: pass  scan chain 0 runs from scan_in to scan_out through 2456 flops
    check: sce_slice passed

With ``CHECK_DAMAGE=1`` the same check turns one macro, unfixes it and moves
``clk`` to the far edge, and fails as it must::

    check: FAIL  macros fixed, inside the core and on the grid u_rebuild/u_descriptors.u_macro
    check: FAIL  no cell within 1.08 um of a macro u_ctrl/_9355_ ...
    check: FAIL  every signal port on the spine edge clk
    check: FAIL  clk 78.29 um from the middle of the spine edge
    check: sce_slice FAILED, 4 failures

In this run's placement the second bank channel from the west was the
densest part of the slice.

Long paths in the RTL
---------------------

No test-control path is left among the worst. The worst path of each pair
of units after repair (cells on the path, of which not buffers or
inverters):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Slack (ps)
     - Cells
     - Logic
     - Start point and end point
   * - -893.2
     - 69
     - 49
     - ``u_literal_cursor/bit_count[3]`` to ``u_sequence_cursor/bits[53]``
   * - -804.8
     - 66
     - 49
     - ``u_literal_cursor/bit_count[3]`` to ``u_literal_cursor/bit_count[6]``
   * - -624.2
     - 47
     - 40
     - ``u_sequence_cursor/bit_count[2]`` to ``u_sequences/held_ll[2]``
   * - -593.8
     - 33
     - 17
     - ``fill_half_q`` (port register) to ``u_window/u_ring/credits_q[8]``
   * - -585.2
     - 47
     - 32
     - ``u_literal_cursor/bit_count[3]`` to ``u_rebuild/u_huffman/class_count[97]``
   * - -585.0
     - 39
     - 25
     - ``fill_half_q`` to ``u_copier/u_output/remaining_q[13]``
   * - -580.1
     - 48
     - 36
     - ``u_window/u_ring/head_q[1]`` to ``u_sequences/position[12]``
   * - -568.6
     - 29
     - 18
     - ``u_copier/u_swap/spill_left_q[6]`` to ``u_copier/u_output/blocks_q[25]``
   * - -555.3
     - 41
     - 30
     - ``u_window/u_ring/head_q[1]`` to bank ``gen_ring[0].u_bank.u_macro``
   * - -547.7
     - 53
     - 42
     - ``u_sequence_cursor/bit_count[2]`` to the match length table
   * - -512.9
     - 43
     - 29
     - ``u_window/u_ring/head_q[1]`` to ``u_sequence_cursor/remaining[11]``
   * - -510.1
     - 57
     - 43
     - ``u_literal_cursor/bit_count[3]`` to ``u_rebuild/u_counts/used_bits[12]``
   * - -467.9
     - 53
     - 38
     - ``u_rebuild/u_huffman/symbol_count[6]`` to the Huffman table

Placement and repair cannot recover paths of 40 to 50 logic cells in a
1,176 ps period. They need registers in the RTL, in the bit readers first.
