Slice banks paired by write lanes
=================================

Run 13's netlist (commit 434d6bb) was taken through the clock tree and
global routing on the macro plan of run 11d, with ``make slice-groute`` at
four threads. Its overflow was 10,536, far above run 11d's 4,380 on the older
RTL:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              609982        318204           52.17%             7 /  2 / 1967
    M4              630827        222534           35.28%             7 /  1 / 5183
    Total          3293420       1453890           44.15%            22 / 16 / 10536

Most of it was horizontal, over the middle bank columns (banks 3 and 4) and
over bank 5, in the lower bank row where only M6 is free. The nets there
were the window's write data, its read data and the buffers that repair put
on them. One of them:

::

    net u_window/net2705
       load u_window/gen_active[2].u_bank.u_macro/wdata_in[6]   (38.2, 9.7)
       drv  u_window/wire2706/Y BUFx6f_ASAP7_75t_L              (85.9, 20.2)

Bank b takes ``active_wr_data[64 * (b % 4) +: 64]``, so banks b and b + 4
share one 64-bit lane group of the write bus, and a spill or fill beat moves
the four banks of one half row. With the banks paired in index order
(0 and 1, 2 and 3, and so on) the two banks of each lane group sat about
75 um apart, on opposite sides of the middle. Every write lane, every spill
lane and every fill lane therefore crossed the two bank columns in the
middle, and the copier sat in the channel of banks 4 and 5 to serve both
halves.

The macro plan now pairs bank k with bank k + 4 (0 and 4, 1 and 5, 2 and 6,
3 and 7, and alike in the staging ring), so each lane group is wired
within one channel. Nothing else changed. The slice was placed again from
the same netlist (``make slice-groute``, five threads).

A quick global route of a placement of the same netlist on each plan,
before the clock tree and with five congestion iterations, gave 2,806 on the
old plan and 666 on the new one. The hold buffers of the tree stage add the
rest. The stage figures:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Old plan
     - Banks k and k + 4 paired
   * - Setup WNS and TNS at ss after placement
     - -148.1 ps, -65.2 ns
     - -166.3 ps, -63.7 ns
   * - Hold buffers at the tree stage (function, shift)
     - 9,027, 270
     - 8,448, 442
   * - Setup WNS at ss after the tree
     - -179.4 ps
     - -233.8 ps
   * - Design area after the tree (um2)
     - 20,632
     - 20,496
   * - Overflow (M2, M3, M4, M5, M6)
     - 1,967, 1,011, 5,183, 983, 1,392
     - 1,000, 61, 1,915, 77, 1,058
   * - Overflow, total
     - 10,536
     - 4,111
   * - Wire length of the global routes (um)
     - 1,032,736
     - 963,400
   * - Setup WNS and TNS at ss on global routes
     - -945.5 ps, -357.7 ns
     - -511.9 ps, -294.5 ns
   * - Hold WNS at ff on global routes (ps)
     - -94.1
     - -69.0

.. image:: sce_slice_congestion_13d.png
   :width: 300

The middle columns are nearly clear. What is left is one spot from the
spine edge up over bank 6 and bank 3, between the channels of the third and
fourth pairs, on the port nets of ``blk_data``, ``fill_data`` and
``spill_data`` and on the spill multiplexer's outputs (``spill_data_d``).
The ports of each bus sat together on one segment of the spine edge, while
each lane group's logic now sits in its own channel, so the lanes ran along
the port strip to reach it. For example, ``blk_data`` lanes entered at
x = 60 um and their port flops sat under the fourth pair at x = 128 um.
Run 15d places the ports by lane group.

Detailed routing did not run, because global routing still overflows.
