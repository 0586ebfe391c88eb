Integration
===========

Cuyo-SCE is delivered as ``sce_top``, a hardened block that contains eight
hardened ``sce_slice`` partitions. It is planned at about 500 by 380 um, and
the current RTL gives a larger die (see `Estimates and measurements`_). You
place it as one macro, connect its ports as :doc:`interface` describes, and
supply it from the bump array drawn over it. This chapter lists what you
receive and what the chip and the host must provide.

Hand-off views
--------------

The flow builds every view from a clean checkout with the installed tools,
under ``build/sce_slice/`` for the slice and ``build/sce_top/`` for the top.
Views are never committed.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - View
     - File
     - Built by
   * - Abstract
     - ``build/sce_slice/sce_slice.lef``
     - ``make slice-abstract``
   * - Timing
     - ``build/sce_slice/views/sce_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``,
       one corner per session and without a driving cell
     - ``make slice-abstract``
   * - Synthesized netlist
     - ``build/sce_slice/synth.v``, ``build/sce_top/synth.v``
     - ``make slice-synth``, ``make top-synth``
   * - Constraints
     - ``flow/sdc/NAME.func.sdc`` and ``flow/sdc/NAME.shift.sdc``, which
       source ``flow/sdc/NAME.sdc``
     - in the repository
   * - Layout, routed netlist, parasitics, top abstract and timing
     - GDS, final netlist and SPEF of both levels, LEF and Liberty of the
       top
     - not yet in the flow

The flow currently ends at placement, so the routed views, the SPEF and the
GDS do not exist yet. The slice's Liberty views serve the top's integration
only. Judge hold at the slice boundary with flat timing at FF, as the timing
budgets of :doc:`specification` explain, not with the views.

Timing at the ports
-------------------

The ports of ``sce_top`` are registered. The chip must deliver inputs and take
outputs within these external budgets at 850 MHz, in both directions of each
handshake:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Interface
     - Ports
     - External budget (ps)
   * - Compressed input
     - ``s_axis_*``
     - 590
   * - Decompressed output
     - ``m_axis_*``
     - 530
   * - Spill and fill
     - ``spill_*``, ``fill_*``
     - 470
   * - Test
     - ``scan_*``, ``test_mode``
     - 20% of the period, 2,000 in shift

The stream ports, ``clk``, ``rst_n`` and the test ports are on the west edge
of the block, and ``spill_`` and ``fill_`` on the east edge, all within 60 um
of the spine's centre line. Plan the chip's pipeline registers on those sides.

Clock and reset
---------------

``clk`` is the only clock, 850 MHz in function and 100 MHz in scan shift. The
top's tree starts at the ``clk`` pin at the spine's west end, so the chip's
tree must balance to that pin, using the insertion delay reported by the top's
clock tree stage.

``rst_n`` is active low and may be asserted at any time, asynchronously to
``clk``. It must stay low across at least three rising edges of ``clk``. It
is synchronized inside. ``clk`` must run while ``rst_n`` is low
and for at least eight cycles after it rises, because the reset travels to the
slices through registers. The ports open after the seventh rising edge of
``clk`` at which ``rst_n`` is high, as the Reset section of
:doc:`specification` counts them. No other reset or clock enable exists, and
no part of the engine can be reset alone.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Width
     - Use
   * - ``scan_in``
     - 36
     - Bits 4k to 4k+3 feed slice k, bits 32 to 35 the top's own chains
   * - ``scan_out``
     - 36
     - Numbered as ``scan_in``
   * - ``scan_en``
     - 1
     - Shift enable, and the test enable of every clock gate
   * - ``test_mode``
     - 1
     - Holds the internal reset released during test

There are 36 chains, four in each slice and four in the top. Drive ``scan_en``
and ``test_mode`` to 1 for shift, at 100 MHz at most. The chain lengths are in
the scan stage's reports.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Supply enters from a VDD
and VSS checkerboard of bumps at 50 um pitch, 13 by 10 bumps over the
block, and the top's grid takes it on M9 and M8. The package sets the bump
pattern and the project draws it, so the chip's bump map must match it over
the block. The checkerboard is centred on the die, each 16 um bump lands on an
M9 strap of its own net, and the flow writes the bump list to
``build/sce_top/bumps.txt``. The block uses routing layers up to M7 for
signals, and M8 and M9 for power only.

Static IR drop is budgeted at 2.0% from the bumps to the slice pins and 1.0%
inside the slices, at 1.25 times the match-copy workload's power. The
package's own drop up to the bumps is outside these figures.

Host duties
-----------

The host, through the chip's logic, must do the following.

* Split every frame into a frame header segment and one packet per block, as
  :doc:`interface` describes, with ``s_axis_tid`` naming the stream.
* Set ``TAIL_BASE_LO`` and ``TAIL_BASE_HI`` after reset, before the first data
  packet, to an 8 KB-aligned area of 512 KB (8 KB for each of 64 streams).
* Leave ``TAIL_BASE`` unchanged while any stream is spilling, parked or
  filling (``STREAM[s]`` states 2, 3 and 4). The base is sampled for every
  spill beat and fill request, and a change then gives an undefined result.
* Write every spill beat at its ``spill_addr``, and pulse ``spill_done`` with
  ``spill_done_id`` exactly once for each ``spill_last``, after the last beat
  of that spill is in memory.
* Answer each fill request with two beats, low half first, in request order,
  from the stream's tail area.
* Treat every tail area as empty after a reset.

The engine issues a fill request for a stream only after that stream's last
``spill_done``, so the host needs no ordering of its own between a stream's
spill writes and its fill reads. ``fill_ready`` is 1 whenever the engine is
out of reset, so the host can return fill beats at full rate. The engine keeps
up to 32 rows in flight, so the fill runs at 32 bytes a cycle as long as the
host returns each row within 64 cycles of its request.

Estimates and measurements
--------------------------

The first synthesis of both levels has run. No flow run has yet reached a
routed database, so every physical, timing and power figure is still an
estimate. The run records in ``runs/`` replace the estimates as runs land.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Figure
     - Plan (estimate)
     - Measured
     - Run
   * - Slice cells
     - 25,000
     - 138,469
     - First synthesis
   * - Top cells
     - 21,000, receive buffers included
     - 45,549
     - Top synthesis after the rework of its units
   * - SLVT share of cells, slice and top
     - at most 35%
     - 23.9% and 22.4%
     - First synthesis, before placement
   * - Slice outline
     - 110 x 165 um
     - 179.5 x 269.5 um at 45.9%
     - Floorplan stage on the first synthesis
   * - Die
     - 500 x 380 um
     - 653.5 x 510.8 um, with a 45.36 um spine
     - Floorplan stage of run 14t
   * - Workload power
     - 650 mW
     - not yet measured
     -
   * - Boundary hold margin at FF
     - 10 ps at zero skew
     - not yet measured
     - Flat timing at FF, not yet run
   * - ``COPY_BYTES``
     - 32
     - 32 in the synthesized RTL
     - First synthesis

SRAM timing rests on typical-only views derated by 10%, so any timing figure
that involves a macro remains an estimate even after sign-off.
