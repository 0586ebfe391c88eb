Full pass after the constant fix
================================

This run rebuilt both levels from synthesis after the fix of the previous
record (``make top-place``, 50 repair iterations at each level). Neither
netlist has a ``1'b0`` or ``1'b1`` literal left; the slice has 11 tie cells
and the top 10. Both floorplan checks passed, and so did the early sign-off
of each level on its placed database. Its figures are the current ones.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``sce_slice``
     - ``sce_top``
   * - Cells after synthesis
     - 89,607
     - 63,603
   * - Standard-cell area after synthesis (um2)
     - 10,227
     - 9,128
   * - Flops (scan, plain)
     - 9,273, 0
     - 15,309, 2
   * - Clock gates
     - 112
     - 126
   * - Outline or die (um)
     - 154.008 x 231.120
     - 675.972 x 512.460
   * - Utilization at the floorplan
     - 45.9%
     - 54.7% of the spine rows
   * - Placed utilization
     - 47.8%
     - 
   * - Scan chains (flops)
     - 2,319, 2,318, 2,318, 2,318
     - 3,828, 3,827, 3,827, 3,827
   * - Placement density overflow
     - 0.0999
     - 0.0993
   * - Setup WNS at ss, before and after repair (ps)
     - -1,918.9 and -919.5
     - -1,090.5 and -584.3
   * - Setup TNS at ss after repair (ps)
     - -1,730,596
     - -766,561
   * - Hold WNS at ff, ideal clocks (ps)
     - -12.2
     - 1.5
   * - Design area (um2)
     - 20,576
     - 296,525
   * - SLVT share after placement
     - 24.1%
     - 21.2%

The top's timing reads the slice's views, written at ss, tt and ff from the
slice's placement, so it is an estimate. Both levels miss the -60 ps goal
by far. The worst paths of each pair of units follow (cells on the path, of
which not buffers or inverters).

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 8 62

   * - Level
     - Slack (ps)
     - Cells
     - Logic
     - Start point and end point
   * - slice
     - -919.5
     - 64
     - 37
     - ``u_window/u_ring/head_q[0]`` to ``u_literal_cursor/queue[52]``
   * - slice
     - -743.0
     - 34
     - 17
     - ``fill_half_q`` (port register) to ``u_window/u_ring/credits_q[8]``
   * - slice
     - -691.1
     - 37
     - 23
     - ``fill_half_q`` to ``u_copier/u_output/remaining_q[13]``
   * - slice
     - -686.5
     - 51
     - 37
     - ``u_window/u_ring/head_q[0]`` to ``u_sequences/lz_literals[11]``
   * - slice
     - -665.8
     - 50
     - 32
     - ``u_window/u_ring/head_q[0]`` to bank ``gen_ring[2].u_bank.u_macro``
   * - slice
     - -656.2
     - 63
     - 43
     - ``u_sequence_cursor/bits[61]`` to ``u_sequence_cursor/stage[29]``
   * - slice
     - -622.8
     - 44
     - 23
     - ``u_window/u_ring/head_q[0]`` to the Huffman table
   * - slice
     - -550.6
     - 27
     - 19
     - ``u_copier/u_swap/spill_left_q[6]`` to ``u_copier/u_output/blocks_q[15]``
   * - slice
     - -417.7
     - 26
     - 14
     - ``u_rebuild/u_huffman/small_pick_class[1]`` to the Huffman table
   * - top
     - -584.3
     - 48
     - 23
     - ``u_stream_parser/u_buffer/read_select[0]`` to ``u_stream_directory/entry_q[856]``
   * - top
     - -531.5
     - 44
     - 19
     - ``u_stream_parser/u_buffer/read_select[0]`` to ``u_dispatcher/route_slot_q[1]``
   * - top
     - -423.8
     - 30
     - 15
     - Port ``m_axis_tready`` to ``u_registers/bytes_pending_q[17]``
   * - top
     - -400.1
     - 26
     - 7
     - ``u_registers/cmd_word_q[0]`` to ``u_registers/read_q[27]``
   * - top
     - -143.1
     - 25
     - 10
     - ``u_reset_sync.west_q[4]`` to ``u_spill_fill/gen_request[1].u_buffer/count[2]``

In the slice, the staging ring's read pointer ``head_q`` still feeds the
ring's read, both cursors, the sequence decoder and a bank address in one
cycle, and the ``fill_half`` port register drives the ring's credits and
the output counters through 17 to 23 logic cells. At the top, the parser's
buffer select drives the directory and the dispatcher in the same cycle,
``m_axis_tready`` reaches the counters 530 ps into the cycle, and the
western reset copy crosses the 676 um spine through 15 buffers.

Not run or not checked here: clock tree synthesis, routing, parasitic
extraction, the drop analysis, and any timing with propagated clocks.
