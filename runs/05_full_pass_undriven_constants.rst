Full pass, and constants left undriven
======================================

This run rebuilt both levels from synthesis with every fix of the earlier
records (``make top-place`` with 50 repair iterations at each level), on
newer RTL. The slice passed its floorplan check. The top's check failed on
its supplies::

    check: FAIL  every supply pin on VDD or VSS u_slice_0/u_rebuild/u_weight_table/zero_ u_slice_1/u_rebuild/u_weight_table/zero_ ...

The slice's abstract had a ground pin named
``u_rebuild/u_weight_table/zero_``. In the slice's netlist, synthesis had
tied constants (``hilomap``) before it buffered the outputs that a kept
module drives straight from a constant (``insbuf``), so 120 buffer inputs
were written as ``1'b0``::

    BUFx2_ASAP7_75t_L _6265_ (
      .A(1'b0),
      .Y(dump_data[0])
    );

OpenROAD reads such a literal as a net of its own, typed as ground and
driven by nothing, and the abstract exported it. In silicon those inputs
would have floated. Synthesis now buffers first and ties constants after,
so every constant comes from a tie cell.

Results before the fix
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``sce_slice``
     - ``sce_top``
   * - Cells after synthesis
     - 89,256
     - 64,832
   * - Flops (scan, plain)
     - 9,273, 0
     - 15,201, 2
   * - Clock gates
     - 112
     - 62
   * - Outline or die (um)
     - 154.008 x 231.120
     - 675.972 x 512.460
   * - Utilization at the floorplan
     - 45.9%
     - 55.0% of the spine rows
   * - Placement density overflow
     - 0.0999
     - 0.0998
   * - Setup WNS at ss, before and after repair (ps)
     - -1,649.3 and -848.0
     - -940.8 and -595.8
   * - Setup TNS at ss after repair (ps)
     - -1,358,599
     - -422,523
   * - Hold WNS at ff, ideal clocks (ps)
     - -11.0
     - 1.3
   * - Design area (um2)
     - 20,613
     - 296,581
   * - SLVT share after placement
     - 25.2%
     - 19.7%

The slice's worst path now closes a loop across two units in one cycle. It
starts at ``u_sequence_cursor/bit_count[4]``, runs through 19 cells of the
bit reader's window, 27 cells of the normalized-count decoder in
``u_rebuild/u_counts`` and 14 cells of the cursor's advance, and ends at
``u_sequence_cursor/bit_count[6]`` (66 cells, 48 of them logic, -848.0 ps).
The count decoder's consumed bit count must be registered before the
cursor uses it.
