Slice timing RTL on the paired bank plan
========================================

The slice timing RTL (runs 14a to 14g) was placed on the macro plan of
run 13, and the bank pairs and lane-grouped ports (runs 13d and 15d) were
judged on the RTL of run 13. These two runs put both changes together in
the merge work tree, with the flow's settings unchanged
(``make slice-groute`` and ``make slice-place`` with ``FLOW_THREADS`` 4
and 3).

Run 17a used the RTL of commit 4323a22 (equal to run 14e's netlist) and
went through global route. Run 17b used the RTL of run 14g (commit
36a57a6) and stopped at placement::

    17a cts: setup WNS -180.9 ps, TNS -24633.4 ps at ss
    17a cts: hold WNS -7.8 ps at ff
    17a groute: setup WNS -319.5 ps, TNS -118951.7 ps at ss
    17a groute: hold WNS -39.3 ps at ff
    17b place: setup WNS -79.2 ps, TNS -10093.1 ps at ss
    17b place: hold WNS -5.9 ps at ff, ideal clocks

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 14g (plan of run 13)
     - Run 17b (paired banks)
   * - Cells after synthesis
     - 76,578
     - 76,578
   * - Setup WNS at SS after repair (ps)
     - -28.5
     - -79.2
   * - Setup TNS at SS (ns)
     - -0.65
     - -10.1
   * - Hold WNS at FF, ideal clocks (ps)
     - -8.9
     - -5.9

Global route of run 17a had no overflow, as in run 15d, so the plan keeps
its routing gain on the new RTL. Placed timing lost about 50 ps. The worst
path of run 17b runs from the copier's ``written_q`` through the swap
logic to the write mask of bank 3 (``wmask_in``), and the next from the
Huffman fill's phase to the FSE builder's dump data. The first ends in
the same copier logic whose paths moved by 50 to 100 ps between runs 14a
to 14c, so this single run does not separate the plan's cost from that
spread. The bank pairs do put more wire between the copier and the banks.
Registering the banks' write controls ahead of the macros would
take it off, at a cycle of fill latency that the swap bound must absorb.

At global route the worst path (run 17a) had a flop and a NAND3 driving
22 and 31 fF with slews near 300 ps, because the flow does not yet repair
after global route, and the clock reached the copier's FIFO 85 ps later
than the literal cursor. Both are for the flow's global route stage.

Not run: the clock tree and global route on run 14g's RTL, and any stage
after global route on this plan with the new RTL.
