Top floorplan, grid and placement
=================================

This run built the top on the slice of the previous record (``make
top-place``): synthesis with the slice as a black box, the floorplan from
the slice's abstract, the grid with the bump checkerboard, and placement
with 50 repair iterations. Timing reads the slice's views at ss and ff,
written from its placement, so slice-side figures are estimates.

A first version of the grid placed every VDD bump on a VSS strap. pdngen
measures a strap's offset to its centre line and starts each pair with
ground unless told otherwise, so the straps sat 8 um from where the bumps
were drawn, and the connectivity check failed::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1.080um, 176.841um) - (499.500um, 176.859um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The offsets now count to the centre line from the core origin, each pair
starts with power, and the grid stage checks that every bump lands on a
strap of its own net before it draws the bump. The M8 and M9 straps of
that run ended at the outermost straps across them, so the centres of 7 of
the 140 bumps lay beyond a strap end. They now run to the die edge.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells after synthesis
     - 64,821
   * - Scan flops, and flops left plain (reset synchronizer)
     - 15,201 and 2
   * - Die (um)
     - 686.340 x 520.020
   * - Spine rows, utilization at the floorplan
     - 19,027 um2, 54.1%
   * - Channels between slices
     - 10.044 um
   * - Bumps
     - 140, 14 columns by 10 rows
   * - Placement density overflow at the end of global placement
     - 0.0999
   * - Setup WNS at ss, before and after repair (ps)
     - -938.5 and -569.1
   * - Setup TNS at ss after repair (ps)
     - -589,386
   * - Hold WNS at ff, ideal clocks (ps)
     - 1.3
   * - SLVT share of cells after placement
     - 19.1%

The floorplan check passed, with the two synchronizer flops noted as off
the chains::

    check: pass  eight slices, north row R0 and south row MX
    check: pass  channels between slices at most 12.0 um (widest 10.04)
    check: pass  stream, clock and test ports at the west end, spill and fill at the east end
    check: pass  chains balanced within one flop (3801 3800 3800 3800)
    check: note  plain flop u_reset_sync.u_sync.stage\[0\]$_DFF_PN0_ stays off the chains
    check: sce_top passed

An earlier version of the check gave up on chain 34 after 12 buffers
between its last flop and ``scan_out[34]``. The output crosses most of the
686 um die, so the trace now follows up to 40.

Long paths in the RTL
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Slack (ps)
     - Cells
     - Logic
     - Start point and end point
   * - -569.1
     - 43
     - 22
     - ``u_stream_parser/u_buffer/read_select[1]`` to ``u_registers/read_q[18]``
   * - -490.5
     - 35
     - 13
     - ``u_stream_parser/u_buffer/read_select[1]`` to ``u_stream_directory/candidate_q``
   * - -486.5
     - 35
     - 14
     - ``u_stream_parser/u_buffer/read_select[0]`` to ``u_dispatcher/route_slot_q[1]``
   * - -338.8
     - 20
     - 11
     - Port ``m_axis_tready`` to ``u_registers/swap_max_q[73]``
   * - -294.4
     - 22
     - 14
     - Port ``m_axis_tready`` to ``u_stream_parser/u_buffer/count[1]``
   * - -185.0
     - 25
     - 7
     - ``u_reset_sync.west_q[4]`` to ``u_spill_fill/u_order/gen_entry[17].value[9]``

The parser's buffer select fans out to the register file, the directory and
the dispatcher in one cycle. ``m_axis_tready`` arrives 530 ps into the cycle
and still drives 11 to 14 logic cells, so it needs a register, or a
shorter path, at the port. The western reset copy reaches the east end of
the 686 um spine through 18 buffers, and needs a register stage nearer
that end.
