Physical design
===============

Cuyo-SCE is built in two levels. Eight copies of the hardened slice
(``sce_slice``, instances ``u_slice_0`` to ``u_slice_7``) sit in two rows on
either side of a horizontal spine, and the top (``sce_top``) places its own
cells in that spine. Both levels are built by the project's own Yosys and
OpenROAD flow, one script a stage.

Slice floorplan
---------------

The slice is a rectangle whose long side runs across the spine, with every
port on the short edge that faces the spine. In slice coordinates the spine
edge is the bottom edge (y = 0). The north row uses the slice as drawn and
the south row mirrors it about the x axis (MX), so both rows present their
ports to the spine.

From the spine edge upwards the slice holds a port strip for the boundary
registers, two rows of window banks, a band for the decoders and, along the
far edge, the tables. The macro plan fixes these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Size (um)
     - Reason
   * - Core inset from the die edge
     - 1.08
     - Four rows, room for the pins' escape
   * - Halo around every macro
     - 1.08
     - Pin access on the M4 pin edges, and the tap rows beside macros
   * - Port strip
     - 12.96
     - About 1,100 boundary flops plus their port buffers and hold
       buffers; at 8.64 um it was about 70% full after repair and held
       the last route markers (run 20d, DR-20)
   * - Gap between the two bank rows
     - 14.69 at the outline of the frozen RTL
     - The upper row starts at the top of the lowest M6 band (see below)
   * - Gap between the backs of two bank pairs
     - 2.16
     - Two halos, no pins on those edges
   * - Channel between the literal length and match length tables
     - 6.48
     - Both tables' pins face it

Over a bank only M5 and M6 are free for routing, because the SRAMs block
M1 to M4. A bank inside an M6 band therefore offers no horizontal track at
all, and the copy rotator's east-west wires to all sixteen banks must cross
the bank rows. The upper bank row is therefore placed just above the lowest
band, and the gap between the rows lies under it. The wires then cross in
that gap on M2 and M4, and on M6 over both rows. The top 10.3 um of the
lower row is under the band (4.8 um with the earlier 8.64 um port strip). Run 9d shows the effect on global routing.

The outline is not typed in. The floorplan stage derives it from the
synthesized netlist, after the scan flops are swapped in, by this rule:

* The height is 1.5 times the width (3:2), but never less than the stack
  of fixed items: 2 x 1.08 + 12.96 + 2 x 33.6 + 2.16 + 84.0 + 1.08 = 169.56 um.
* The width is the smallest multiple of 0.216 um whose rows, less the macros
  and their halos, hold the standard cells at 46% utilization.
* The width then sets the four bank channels:
  c = (W - 2 x 1.08 - 8 x 8.36 - 3 x 2.16) / 4.

Utilization here is the standard-cell area at the floorplan stage (scan flops
included, no taps, fill or clock tree) over the row area left beside the
macros and their halos. The macros take 9,059 um2: sixteen 128x64 banks of
8.36 x 33.6 um, two 256x128 of 16.72 x 84 um, two 256x64 of 16.72 x 42 um
and one 256x32 of 8.36 x 42 um. With the 3,300 um2 of cells that the
architecture estimated, the rule gives its outline of about 110 by 165 um.
The outline that the current RTL gives, and its utilization, are in the run
records.

Macro plan
----------

``flow/macro_plan/sce_slice.tcl`` finds every macro by its master and, for
the tables, by the last part of its instance name, and places it by rule.
Every SRAM has its pins on one vertical M4 edge, the west edge in R0. A
macro is therefore placed in R0 or mirrored in y (MY) only, so that its pin
edge faces open core.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Macros
     - Place
     - Orientation and reason
   * - Banks 0 to 7 (active window)
     - Lower bank row, above the port strip
     - In pairs, bank k (MY) on the left and bank k + 4 (R0) on the right,
       so that both pin edges face a shared channel. The copy datapath and
       the ``out_``, ``spill_`` and ``fill_`` paths use this window, so it
       is nearest the ports.
   * - Banks 8 to 15 (staging ring)
     - Upper bank row
     - Paired as above. The ring takes ``blk_`` beats and feeds the bit
       readers, which sit above it.
   * - Descriptor store (256x128)
     - North-west corner
     - MY, pins facing east into the decoder band
   * - Huffman table (256x128)
     - North-east corner
     - R0, pins facing west into the decoder band
   * - Literal length and match length tables (256x64)
     - Along the north edge, centred
     - MY and R0, pins facing a shared 6.48 um channel
   * - Offset table (256x32)
     - East of the match length table
     - MY, pins facing east

The banks are ordered by instance name, so ``gen_active[0]`` to
``gen_active[7]`` become banks 0 to 7 and ``gen_ring[0]`` to ``gen_ring[7]``
banks 8 to 15. From west to east the pairs are banks 0 and 4, 1 and 5, 2
and 6, 3 and 7 in the lower row, and 8 and 12 to 11 and 15 in the upper row.
Bank k and bank k + 4 of a window share the same 64 lanes of the 32-byte
write bus, and a spill or fill beat moves half a row, which is one bank of
each such pair. Each lane group of the write, spill and fill paths is
therefore wired within one channel. With the banks paired in index order,
every lane group joined two banks half the slice apart, and global routing
overflowed over the middle bank columns (run 13d).
The macro plan stops with an error if it does not find
exactly 16 banks or one table of each name. The tables sit two M4 pitches
below the core edge, because ``place_macro`` moves a macro up onto its pin
tracks by up to one pitch.

Pin plan
--------

Every signal port is on the spine edge. ``clk`` is placed first, on the
M3 track nearest the middle of the edge. The macro plan then places every
other port itself: each group of ports is spread evenly over its whole
segment, in the order given below, alternately on M3 and M5, each pin on
its layer's nearest track. Pins on one layer stand about 0.25 um apart.

Earlier plans left the spacing to the pin placer, with all pins on M3 at
least three tracks (0.108 um) apart. At two tracks the fill and spill
ports packed into 40 um under one bank and overflowed the port strip
(run 10d). At three, the placer still packed each lane group at that
spacing from the west end of its segment, so that a third of the edge held
a pin on every third M3 track, and the slice's last route markers lay at
those pins (run 20d, DR-20). Within a lane group the order is
``blk_data``, ``fill_data``, ``out_data``, ``spill_data``, each in lane
order; the control ports are in name order.

The data buses are placed by lane group, not by bus. Lanes 64k to 64k + 63
of ``blk_data``, ``fill_data`` and ``spill_data`` are written to or read
from one bank pair of a window (banks 8 + k and 12 + k for ``blk_data``,
k and k + 4 for the other two), and that pair's channel is above segment
k. The same lanes of ``out_data`` share the segment, which spreads the
output rotator's ports evenly. With each bus on a segment of its own, the
lanes ran along the port strip from their bus's segment to their channel,
and global routing overflowed there (run 13d).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Segment of the spine edge
   * - Lanes 0 to 63 of ``blk_data``, ``out_data``, ``fill_data`` and
       ``spill_data``
     - Segment 0, the west half of the part west of the middle 16 um,
       from the core edge
   * - Lanes 64 to 127
     - Segment 1, the rest of the part west of the middle 16 um
   * - ``clk`` and every other signal port (``rst_n``, the buses' control
       ports, ``ctl_*``, ``stat_*``, ``scan_*``, ``test_mode``)
     - The middle 16 um
   * - Lanes 128 to 191
     - Segment 2, the west half of the part east of the middle 16 um
   * - Lanes 192 to 255
     - Segment 3, the rest, up to the east core edge

The top's buses run along the whole spine, so its column stages take each
lane where the slice presents it.

Supply pins are the slice's M6 straps.

Reservation bands
-----------------

The top reserves a third of the M6 tracks over every slice for the
dispatch, output, spill and fill buses that reach the far slices. The slice
holds three horizontal M6 bands, each a ninth of the slice height (rounded
to the 64 nm M6 pitch), with equal gaps of a sixth of the height below,
between and above them. Each band is an M6 obstruction in the slice's
database, so the slice's router and power grid leave it empty. The slice's
abstract covers M1 to M5 above the pins, and M6 everywhere except over the
bands, which the top routes through. In the 0.18 um strip between the pin
edge and that cover, the abstract keeps the slice's own shapes on M1 to M6
and the cuts between them as obstructions, less those that touch a signal
pin on their layer; without them the top's router drew wires over the
slice's metal there, which only the GDS shows. The abstract gives each M6
supply strap as pieces of at most 10.8 um that overlap by 1 um: the metal
is the same, but a drop analysis draws a block's current at the middle of
each pin shape, and with whole 147 um straps it ran each strap's current
along the 0.288 um strap to its middle.

Slice power grid
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails on the cell rows
   * - M5
     - 0.12, pair 0.072 apart
     - 4.32
     - Vertical straps. They cross the SRAMs' horizontal M4 supply pins,
       which a macro grid joins to them.
   * - M6
     - 0.288, pair 0.096 apart
     - 4.32
     - Horizontal straps outside the bands, which are the slice's supply
       pins

A 4.32 um pitch puts at least one VDD and one VSS M5 strap over every
8.36 um bank, and costs about 7% of the M5 tracks and 16% of the M6 tracks
outside the bands. The specification's 3% drop is shared as 2.0% for the top
and 1.0% for the slice at 1.25 times the match-copy workload's power, so
sign-off holds the slice to 0.8% (5.6 mV at the typical 0.7 V) at the
workload's own power.

Outside the bands no cell is more than 2.16 um of M5 from an M6 strap, and
the rails are fed every 4.32 um. Inside a band only the M5 straps carry the
current, over up to half a band (13 um at the current outline). The worst
place is a bank under a band, which is now only the top 4.8 um of the lower
bank row. A rough estimate, at about 0.46 ohm a
square for M5 and a bank's 2 mW shared by the two VDD straps over it, gives
some 14 mV along the straps, well over the 5.6 mV allowed. The grid
therefore needs more metal over the banks inside a band (wider or
denser M5 straps there) before sign-off's drop check can pass. This
estimate has not been checked by an IR analysis.

Top floorplan
-------------

The top places the slices from the abstract's size. The die is

* width: 4 slice widths, 3 channels of 10.044 um and two margins of
  14.904 um,
* height: 2 slice heights, a spine of 68.04 um (252 rows) and two margins
  of 9.99 um.

The channels are below the specification's 12 um limit. The even slices sit
in the north row (R0) and the odd slices in the south row (MX), slice 2k and
2k + 1 in column k from the west. Cell rows exist in the spine only, inset
by a halo from each row of slices, so all the top's cells are in the spine.
The stream ports, ``clk``, ``rst_n`` and the test ports are on the west edge
and the ``spill_`` and ``fill_`` ports on the east edge, within 60 um of the
spine's centre line, on M4 and M6. ``clk`` is on the M4 track nearest the
spine's centre line.

The spine's height is set by its horizontal tracks, not by its cells. Every
cut between two columns is crossed by the four bus links (256 data bits
each, with their control), the request lanes, the scan chains and the
resets, and the spine's cells need the same M2, M4 and M6 tracks for their
own wires. At the plan's 30.24 um the global route overflowed by 50,571
even with the derates lowered (run 12t). At 45.36 um the global route had
no overflow (runs 19t and 21t), but its guides filled the horizontal
tracks of M2, M4 and M6 to 85 to 105% in the middle of the spine, and the
detailed route's markers gathered there (run 21t, 58,113 after its second
pass). The global router does not detour the buses into the M6 bands that
the slices reserve: derating the spine's M4 and M6 only pushed the wires
onto M2 (run 22t). At 68.04 um the rows are 20.5% full and the guides' peaks
in the spine are 69% on M2, 62% on M4 and 58% on M6 (run 22t), once these
conditions hold:

* The top is placed at a target density of 0.45, not the slice's 0.60.
  At 0.60 the placer packed the stream directory into the middle of the
  spine, where every column link crosses it.
* The global router derates M4 by a quarter and M2 and M3 by a tenth, and
  keeps M5 to M7 whole. Without the M4 derate it filled M4 to 83% in the
  middle of the spine and left M6 at 35%.
* Each M7 strap joins the spine's rails through a via stack from M2, two
  cuts wide, whose pads on M3 to M6 are about 0.11 um wide. At the strap's
  full width of seven cuts the pads of a strap pair closed 1.34 um of the
  spine's vertical tracks in every 5.4 um, and the detailed route left
  most of its markers there (run 29; run 32 has the trial). You should
  expect the first overflow at the straps, so check there whenever the
  spine's logic grows.

With the slice of 149.472 by 224.370 um (run 21) the die is 657.828 by
536.760 um, with 143 bumps (13 columns by 11 rows).

Top power grid and bumps
------------------------

The package's bumps form a VDD and VSS checkerboard at 50 um pitch, centred
on the die. Under each bump column runs a pair of 1.8 um M9 straps, the VDD
strap 4 um west of the column and the VSS strap 4 um east, and three more
pairs follow at 12.5 um, so each net has four M9 straps in every 50 um. M8
has the same pattern across the bump rows. Each 16 um bump therefore lands
on a strap of its own net, and the flow draws it as a 16 um long supply pin
on that strap, after checking that the strap is there. All M8 and M9
straps run to the die edge, so every bump's centre is on its strap. The
bump list is written to ``build/sce_top/bumps.txt``, and the top's sign-off
configuration feeds the grid at three points under each bump, which you
must renew from that list when the die changes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails in the spine, joined to M7 by via stacks
   * - M7
     - 0.544, pair 0.256 apart
     - 5.4
     - Vertical straps over the whole die, joined to the slices' M6
       supply pins
   * - M8
     - 1.8, VSS 8 um above VDD
     - 12.5 a net
     - Horizontal straps
   * - M9
     - 1.8, VSS 8 um east of VDD
     - 12.5 a net
     - Vertical straps, under the bump columns and between them

The deck allows at most 2 um of width on M8 and M9 (M8.W.5, M9.W.5), so the
grid has more straps, not wider ones. The kit gives M8 and M9 0.336 and
0.356 ohm a square, so a 1.8 um strap has about 0.2 ohm per um. The first
grid (one 1.6 um pair a bump column on M9, two a bump row on M8, M7 pairs
every 10.8 um) read 6.81% of drop at the slices in the project's IR map of
run 26 and 5.52% in sign-off; on run 28's placed top with estimated power,
the present grid reads 1.96% (the trials are in the run's record).

The rail stacks and the M6 to M7 arrays use a cut pitch of 0.078 um, and
the M8 to M9 arrays 0.114 um with at most 6 by 6 cuts, because pdngen's
default arrays break the deck's cut spacing there (V6.S.1-2-3 in sign-off
of run 26's top, 90,685 markers in the rail stacks). The top has no M5 or
M6 straps, so the reservation bands and the spine's M5 and M6 stay free for
signals.

Clocking
--------

``clk`` enters each slice at the middle of its spine edge. Placement is
timed with ideal clocks at the slow corner (SS, 0.63 V, 100 C) with the
scan flops and clock gates in place, 5% derates early and late on cells and
nets, 10% on the SRAMs' typical-only views, and 35 ps of setup uncertainty.
Clock wires are estimated on M5. The clock tree itself is built after
placement, with these rules:

* The SRAMs' clock pins are taken off the net before the tree is built and
  joined to the register tree afterwards, so the tree builder does not put
  them on a separate macro tree.
* The output boundary flops of the slice sit on a branch of their own. The
  input boundary flops stay on the main tree: on a branch of their own,
  whose nets spanned the slice, they were reached up to 50 ps after the
  mean arrival at FF while they led it at SS, and their hold repair cost
  over 300 ps of setup (run 32).
* The slice's timing views are written one corner per session, from the
  constraints without ``set_driving_cell``.

The clock tree stage does this in the order above. The port registers are
those that a data port reaches through buffers and inverters alone, and a
register that is both stays on the main tree. Each SRAM clock pin is hung
on the nearest net of the ungated tree whose latency at ss lies within
20 ps of the registers' median. After the tree the constraints are read
again with ``::clock_tree_built`` set, so that the port budgets count from
the registers' mean arrival, and hold is repaired in function mode and
then in shift mode.

The top builds its own trunk instead (``flow/scripts/top_trunk.tcl``). A
chain of BUFx12 repeaters, at most 85 um apart, runs from ``clk`` along the
spine's centre line to the middle of the spine, where it splits into two
halves of equal length. Each half feeds the taps of two columns, and each
tap sits at the x of its slices' ``clk`` pins. A tap drives four branches,
each behind a chain of BUFx4 delay stages: the two slices' ``clk`` pins,
the large clock gates of the top's cells nearest that column, the small
clock gates nearest it, and the plain registers nearest it. The tree
builder then builds only the gate and register nets of the four columns
and the gated nets below them (``clock_tree_synthesis -clk_nets``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Branch
     - Delay stages
     - Purpose
   * - Slices
     - 1
     - Clocks the slices early by their own insertion delay, less the
       stage that evens out boundary hold in and out
   * - Clock gates of more than 32 registers
     - 5
     - Sets the top's boundary registers against the slices
   * - Clock gates of up to 32 registers
     - 7
     - Their own trees are shallow, so they are clocked later. The plain
       registers that launch their enables are then clocked about when
       the gate is.
   * - Plain registers
     - 9
     - Stands in for a clock gate and its tree, which the tree builder
       does not balance across the nets that it is given

Once the trees are built, the top's scan chains are stitched again, one
tree after another. The trees are ordered along the spine by their mean x
and the flops of each tree along a serpentine, so that a chain crosses
between two trees only where one tree ends (290 times in run 11t). Case
analysis holds ``scan_en`` and ``test_mode`` constant in both modes, so
the clock tree stage lifts it for one ``repair_design``, which buffers
both nets, before it repairs hold.

The slices need their clock earlier because their boundary registers sit about
226 ps after their ``clk`` pin at ff (218.5 ps for the input branch and
233.0 ps for the output branch, read from the slice's clock tree
database). The stage counts come from the clock tree runs of the run
records.

The trunk and the trees are built in a session of their own
(``flow/scripts/top_trunk.tcl``), which writes ``trunk.odb``, and the clock
tree stage times and repairs that database in a new session. Repair
stopped on a stale pin when it ran in the session that had edited the
clock network (run 18t).

Constraints
-----------

Each level has one constraint file and a file per mode that sets the mode
and the period and reads it: ``flow/sdc/LEVEL.func.sdc`` (1,176 ps) and
``flow/sdc/LEVEL.shift.sdc`` (10 ns). In shift mode ``scan_en`` and
``test_mode`` are held at 1 by case analysis. In function mode both are held
at 0, the value that the system ties them to. Each fans out to every flop of
its level, so timing them at 1,176 ps would only add a buffer tree for a path
that never switches in operation. Shift paths, hold included, are timed and
repaired in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside delay, max
     - Outside delay, min
   * - Slice data inputs
     - 70% of the period (823 ps)
     - 20 ps
   * - Slice data outputs
     - 70% of the period (823 ps)
     - 0
   * - Slice test ports
     - 50% of the period
     - 0
   * - Top ports in shift mode
     - 50% of the period
     - 0
   * - ``s_axis_*`` in, ``s_axis_tready`` out, function mode
     - 590 ps
     - 0
   * - ``m_axis_tready`` in, other ``m_axis_*`` out, function mode
     - 530 ps
     - 0
   * - ``spill_*``, ``fill_*``, in and out, function mode
     - 470 ps
     - 0
   * - Top test ports in function mode
     - 20% of the period
     - 0

All port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). A slice data input is driven by a column stage
register, and no flop of the kit has a clock-to-output under 22 ps at FF,
so its minimum delay is 20 ps. With 0, the input registers whose clock
arrived after the mean at FF took chains of up to ten hold buffers, which
cost over 300 ps of setup at SS (run 32). The top's timing with the slice's views and flat timing judge
the boundary. At the top, ``rst_n`` has an input delay of zero,
because its assertion is asynchronous. Its paths through the reset
synchronizer to the handshake outputs are bounded to one period with
``set_max_delay -ignore_clock_latency``, with the hold check dropped.

Running the flow
----------------

The flow is plain Yosys and OpenROAD Tcl, one script a stage, driven by
``flow/flow.mk``. Each stage reads the previous stage's database from
``build/LEVEL/`` and writes its own. A stage is redone only when the content
of one of its inputs changes (a hash of the inputs is kept beside the
database), so touching a file does not rebuild anything.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Builds
   * - ``slice-synth``, ``top-synth``
     - ``synth.v`` and the cell count by module in ``reports/synth_cells.txt``
   * - ``slice-floorplan``, ``top-floorplan``
     - Outline, macros, pins, taps and scan flops (``floorplan.odb``)
   * - ``slice-pdn``, ``top-pdn``
     - Power grid and, at the top, the bumps (``pdn.odb``)
   * - ``slice-place``, ``top-place``
     - Placement at a target density of ``PLACE_DENSITY`` (0.60) in the
       slice and ``TOP_PLACE_DENSITY`` (0.45) at the top; with
       ``PORT_REGISTERS=1`` (off: it cost setup and hold on the global
       routes in run 30), the slice's port registers that global placement
       leaves above the port strip moved into it (``port_registers.tcl``);
       scan stitching,
       port buffers, design repair, setup repair bounded to
       ``REPAIR_ITERATIONS`` (50) and timing reports (``place.odb``)
   * - ``slice-abstract``
     - The slice's LEF and its timing views at ss, tt and ff, from the
       database that ``ABSTRACT_SOURCE`` names (``cts`` for now)
   * - ``slice-cts``, ``top-cts``
     - Clock tree, with the slice's leaf clusters at most
       ``CTS_CLUSTER_DIAMETER`` (20 um) across, hold repair in both modes
       with a 10 ps margin (``HOLD_MARGIN``), and setup repair bounded to
       ``CTS_ITERATIONS`` (``cts.odb``); in the slice, then a leaf buffer
       for each register that the tree left on a branch net
       (``cts_branch_sinks.tcl``). The slice's SRAM clock pins hang on the
       register tree, each behind a leaf buffer of its own on a branch
       net below the fanout limit, and its scan chains are stitched again
       by clock leaf before the repair (``scan_restitch.tcl``). Before
       that, the slice is routed globally in a session of its own, and each
       leaf's
       port registers that lie more than 20 ps after the mean arrival on
       those routes are driven from an earlier net of the ungated tree or
       of the output registers' branch within 40 um (``port_clocks.tcl``),
       because the tree builder balances its own estimate, and on the
       global routes the branch that reaches the port strip across the
       lower bank row runs round the banks and the M6 bands. A register
       whose launched paths keep 10 ps of hold slack without that lateness
       is aimed at 10 ps before to 15 ps after the mean. Any other stays
       where it is up to 48 ps after the mean (``PORT_CLOCK_KEEP``), and
       beyond that is aimed at 30 to 48 ps after it, within the clocks
       check's 58.8 ps, so that its launched paths into the staging
       ring's banks need no hold buffers in the channel between the bank
       rows
   * - ``slice-groute``, ``top-groute``
     - Global route with up to ``SLICE_GROUTE_ITERATIONS`` (30) or
       ``GROUTE_ITERATIONS`` (10) congestion iterations, then repair of
       slew, setup and hold inside incremental routes, legalizing only
       the new and resized cells (``legalize_new.tcl``), its overflow and
       timing (``groute.odb``). Where an incremental route stops on an
       edge usage that wrapped below zero (GRT-0228 or GRT-0229), every
       net is routed again.
   * - ``slice-route``, ``top-route``
     - Detailed route bounded to ``SLICE_ROUTE_ITERATIONS`` (10) or
       ``TOP_ROUTE_ITERATIONS`` (8) passes, fill and the antenna check
       (``route.odb``). The post-route stage routes its changed nets with
       the same bound.
   * - ``slice-final``, ``top-final``
     - Post-route repair of slew, capacitance, setup to a margin of
       ``ECO_SETUP_MARGIN`` (20 ps) and hold on
       extracted parasitics in ``SLICE_ECO_ROUNDS`` (2) or
       ``TOP_ECO_ROUNDS`` (2) rounds, each a repair
       session (``eco.tcl``, ``ecoN_repair.odb``) and a routing session for
       the changed nets (``eco_route.tcl``, ``ecoN.odb``). The repair runs
       inside an incremental global route with infinite capacity, whose
       guides for the changed nets follow their pins: with the routed
       wires taken off its resources, the incremental route had sent them
       far round crowded regions (run 31). A route that
       stops on a pin without an access point (DRT-1231) runs again in a
       new session, up to four attempts: first with the wires off that
       pin's net and the nets of the cells beside the repair's new and
       resized ones (``ecoN_changed.txt``), the last with every net routed
       again on its guides; the second round
       repairs the first's routed database on its own extraction
       (``eco1.spef``) and may not give setup for hold. A round reads the
       SPEF before the constraints and again after them, so that the port
       budgets refer to the register at the mean arrival of the extracted
       tree, as in sign-off, and repairs hold to ``ECO_HOLD_MARGIN``
       (2 ps), for the one reference register that ss and ff share in
       its session. A last round (``eco_electrical.tcl``) follows on the
       last timing round's extraction, because a round's route can
       lengthen a net that its repair saw short. It gives each net with a
       pin over the slew or load limit the next larger drive of its
       driver's kind, repairs slew and load, and gives the register clock
       pins over 60 ps at SS a BUFx4 beside them on their own leaf net
       (sign-off's clock slew limit is 60 ps at TT). Then it repairs the
       setup and hold that these changes moved, and routes the changed
       nets as the other rounds do. Then
       ``final.odb``, the DEF, the netlist and the routed timing reports
       (``final.def``, ``final.v``, ``final.spef``)
   * - ``slice-gds``, ``top-gds``
     - The GDS streamed from the DEF with the kit's cells and, at the
       top, the slice's own GDS, each hardened block placed from the DEF's
       components (``final.gds``)
   * - ``slice-route-picture``, ``top-route-picture``
     - The routed layout picture in ``runs/``
   * - ``slice-check``, ``top-check``
     - The floorplan and scan check on the placed database
   * - ``check-floorplan-bad``
     - Runs the check on a damaged copy and passes only if the check fails
   * - ``flow-ci``
     - The slice through global placement and legalization, without setup
       repair. It fails on a constraint that matches nothing, on any
       ``check_setup`` warning (an unconstrained endpoint among them), and
       on the floorplan check (an illegal macro or an unconnected supply
       among its items).
   * - ``slice-early``, ``top-early``
     - ``signoff run --early`` on the placed database, into
       ``build/LEVEL/early``
   * - ``top-early-synth``
     - ``signoff run --early`` on the top's synthesized netlist, for CI,
       into ``build/sce_top/early_synth``
   * - ``slice-netlist-checks``, ``top-netlist-checks``
     - ``signoff run --only logic -D database=synth`` on an unplaced
       database of the synthesized netlist (``synth.odb``), into
       ``build/LEVEL/netlist_checks``. Before the slice is placed, give the
       top ``ABSTRACT_SOURCE=floorplan`` for the slice's views.
   * - ``slice-picture``, ``top-picture``
     - The placed layout picture in ``runs/``

Every tool runs with ``FLOW_THREADS`` threads (5 unless you set it), so a
run repeats exactly at a fixed thread count. The pictures are drawn with the
KLayout Python module (``$PYTHON_EXE``) from a shape list that OpenROAD
writes.

The floorplan check
-------------------

``flow/scripts/check_floorplan.tcl`` holds the placed database to the
targets of this chapter and prints one line a check. It fails on any of:

* slice floorplan utilization outside 46 +/- 3%, or placed utilization
  over 65%,
* a macro that is not fixed, outside the core, off the manufacturing grid
  or overlapping another,
* an SRAM that is rotated, or whose pin edge does not face 4 um of open core,
* a slice at the top that is not in its row's orientation, or a channel
  over 12 um,
* a standard cell within a halo of a macro,
* a port off its edge, or ``clk`` more than 2 um from the middle of the
  slice's spine edge,
* a supply pin that is not on VDD or VSS,
* a signal pin above the level's top routing layer (M6 in the slice, M7 at
  the top), a slice supply pin off M6, a strap in an M6 band, or an abstract
  that does not leave the three bands open,
* a scan chain that does not run from its ``scan_in`` bit to its
  ``scan_out`` bit, a scan flop on no chain, chains that differ by more
  than one flop, or a plain flop left in the slice.
