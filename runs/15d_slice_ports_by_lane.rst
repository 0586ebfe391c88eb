Slice ports placed by lane group
================================

Run 13d left its overflow over bank 6 and bank 3 and in the port strip
below them, on the port nets of the data buses. The pin plan put each bus
on a segment of its own (``blk_`` and ``out_`` west, ``fill_`` and
``spill_`` east), while the bank pairs of run 13d put each 64-bit lane group
of a bus in one channel. Lanes therefore ran along the port strip between
their port and their channel:

::

    net150: D:input150 (BUFx2_ASAP7_75t_L 60,1)  _2046_ (INVx1_ASAP7_75t_R 128,7)
    _0407_: hold8136 (BUFx2_ASAP7_75t_R 105,2)  D:_1957_ (INVx1_ASAP7_75t_R 121,4)

The first is a ``blk_data`` lane entering at x = 60 um on its way to the
staging ring pair above x = 128 um. The floorplan now places the ports by
lane group: lanes 64k to 64k + 63 of ``blk_data``, ``out_data``,
``fill_data`` and ``spill_data`` share segment k of the spine edge, under
the channel of the pairs that they write or read. The control ports keep
the middle 16 um with ``clk``. The netlist and every setting are those of
run 13d, and the slice was taken from the floorplan to global routing again
(``make slice-groute``, five threads).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 13d
     - This run
   * - Setup WNS and TNS at ss after placement
     - -166.3 ps, -63.7 ns
     - -170.9 ps, -51.1 ns
   * - Hold WNS at ff before the tree's hold repair (ps)
     - -87.1
     - -177.6
   * - Hold buffers at the tree stage (function, shift)
     - 8,448, 442
     - 11,004, 659
   * - Setup WNS at ss after the tree
     - -233.8 ps
     - -306.0 ps
   * - Design area after the tree (um2)
     - 20,496
     - 20,660
   * - Overflow (M2, M3, M4, M5, M6)
     - 1,000, 61, 1,915, 77, 1,058
     - 5, 4, 26, 26, 0
   * - Overflow, total
     - 4,111
     - 61
   * - Wire length of the global routes (um)
     - 963,400
     - 907,445
   * - Setup WNS and TNS at ss on global routes
     - -511.9 ps, -294.5 ns
     - -451.0 ps, -271.7 ns
   * - Hold WNS at ff on global routes (ps)
     - -69.0
     - -56.9

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              630827        191045           30.28%             3 /  0 / 26
    Total          3293473       1273312           38.66%             5 /  4 / 61

The 61 tracks left were over the two middle bank columns, most of them one
track each in the strip of the lower bank row that lies under the lowest M6
band, where no horizontal layer is free at all. The router stopped at its
tenth congestion iteration (``GROUTE_ITERATIONS``). With 30 allowed, it
cleared them at its seventeenth and stopped there (``make slice-groute
GROUTE_ITERATIONS=30`` on the tree database of this run). The slice's
flow now allows 30 (``SLICE_GROUTE_ITERATIONS``), and the top keeps 10:

::

    [INFO GRT-0102] Start extra iteration 17/30
    [INFO GRT-0096] Final congestion report:
    Total          3293473       1293010           39.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 921937 um
    groute: setup WNS -473.2 ps, TNS -295794.1 ps at ss
    groute: hold WNS -78.9 ps at ff

The router took 5 minutes with ten iterations and 13 minutes with 30.
The floorplan check (``make slice-check``) passed on this placement, with
a floorplan utilization of 45.9% and a placed one of 47.8%.

Two things got worse and were left alone. Hold repair at the tree stage
put in 11,663 buffers, against 8,890 in run 13d. The worst hold path before
repair ends at bank 7, whose write clock pin was hung on a tree net that
reaches it through 161 ps of wire at ff, so every input of that bank starts
about 170 ps short. The tree stage's rule for hanging a macro clock pin
picks the net whose driver is nearest, not the net whose wire reaches the
pin soonest. Setup at ss after the tree is also 72 ps worse than in run 13d,
on the same RTL, and its cause was not looked into.
