Slice placement, first passes
=============================

These runs took the real slice through ``make slice-place``: global
placement at a target density of 0.60, scan stitching, port buffers,
``repair_design``, detailed placement and a bounded ``repair_timing`` at the
slow corner with ideal clocks.

Timing-driven global placement
------------------------------

The first attempt used ``global_placement -timing_driven``. Its first
reweighting pass reran ``repair_design`` over the whole netlist of about
140,000 cells and had not finished after 40 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
       Iter   |    Area   | Removed | Inserted |   Pins
        64500 |     +1.0% |    4075 |     6869 |    64561

The run was stopped. Global placement is now wirelength driven, and timing
is repaired after legalization, with ``repair_timing -max_iterations``
(``REPAIR_ITERATIONS``, 50 in these runs) so that a stage ends in bounded
time. A single ``repair_timing`` without that bound had not printed its
first progress line after 20 minutes.

Scan enable as a buffer chain
-----------------------------

The second run placed the slice with 13,080 scan flops. Its worst paths
started at ``scan_en``, which ``repair_design`` had buffered as a chain of
25 ``BUFx16f`` cells to reach its 13,080 SE pins::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_rebuild/u_huffman/buffer_data[628]$_SDFFE_PP0P_
     588.0  588.0 ^ input external delay
      55.5  645.9 ^ input547/Y (BUFx12_ASAP7_75t_R)
      ...
      84.2 2637.7 ^ load_slew5240/Y (BUFx16f_ASAP7_75t_R)
      21.5 2659.2 ^ u_rebuild/u_huffman/buffer_data[628]$_SDFFE_PP0P_/SE
           -1569.4   slack (VIOLATED)

The constraints now set ``set_max_fanout 24`` at both levels, so that
``repair_design`` builds a tree. In the next run (with newer RTL) the worst
``scan_en`` path had 14 buffers and a slack of -278.2 ps, and ``test_mode``
paths reached -549.6 ps. Both signals are held at 0 by case analysis in
function mode from then on, because the system ties them low in operation
and they fan out to every flop.

Results
-------

The RTL changed between these runs, so the figures belong to different
netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Without fanout limit
     - With fanout limit, before repair
     - After 50 repair iterations
   * - Cells after synthesis
     - 130,650
     - 86,022
     - 86,022
   * - Outline (um)
     - 176.472 x 264.870
     - 152.280 x 228.420
     - 152.280 x 228.420
   * - Floorplan utilization
     - 46.0%
     - 45.9%
     - 45.9%
   * - Setup WNS at ss (ps)
     - -1,686.9
     - -1,417.3
     - -809.2
   * - Setup TNS at ss (ps)
     - -14,047,536
     - -3,958,895
     - -1,365,599
   * - Hold WNS at ff, ideal clocks (ps)
     - -7.6
     - 
     - -0.2

The floorplan check on the last database passed every item but two. A table
macro stood 36 nm beyond the core's top edge, because ``place_macro`` moved
it up onto its pin tracks, and one scan chain was two flops shorter than
the others. The tables are now placed two M4 pitches below the core edge,
and the chains differ by at most one flop.

Long paths in the RTL
---------------------

The remaining violations are logic depth, not placement. The worst path of
each pair of units, after 50 repair iterations (cells on the path, of which
not buffers or inverters):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Slack (ps)
     - Cells
     - Logic
     - Start point and end point
   * - -809.2
     - 69
     - 53
     - ``u_literal_cursor/bit_count[2]`` to ``u_sequence_cursor/bit_count[6]``
   * - -784.4
     - 67
     - 48
     - ``u_literal_cursor/bit_count[2]`` to ``u_literal_cursor/bits[45]``
   * - -655.0
     - 54
     - 37
     - ``u_literal_cursor/bit_count[2]`` to ``u_rebuild/u_huffman/total[18]``
   * - -602.9
     - 54
     - 43
     - ``u_sequence_cursor/bit_count[1]`` to ``u_sequences/held_ll[7]``
   * - -486.9
     - 46
     - 35
     - ``u_window/u_ring/head_q[0]`` to the staging-ring bank
       ``gen_ring[0].u_bank.u_macro``
   * - -469.4
     - 59
     - 41
     - ``u_literal_cursor/bit_count[2]`` to ``u_rebuild/u_counts/last_count[2]``
   * - -468.4
     - 48
     - 35
     - ``u_window/u_ring/head_q[0]`` to ``u_sequence_cursor/fetch_ptr[5]``
   * - -463.8
     - 52
     - 33
     - ``u_sequence_cursor/bit_count[1]`` to the match length table
   * - -459.9
     - 46
     - 35
     - ``u_window/u_ring/head_q[0]`` to ``u_sequences/queue[7]``
   * - -382.8
     - 27
     - 16
     - ``u_sequences/entry_of[21]`` to ``u_sequences/queue[35]``
   * - -343.8
     - 27
     - 19
     - ``u_copier/u_swap/spill_left_q[6]`` to ``u_copier/u_output/blocks_q[92]``

At the slow corner a path of about 20 logic cells fills the 1,176 ps period.
The bit readers' ``bit_count`` feeds, in the same cycle, the other cursor,
the Huffman table builder and the sequence decoder, and the staging ring's
``head_q`` feeds the ring read, the cursors and the sequence queue. These
paths need registers in the RTL.
