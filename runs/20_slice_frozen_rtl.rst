Slice on the frozen RTL, through repair on the global routes
============================================================

This run took the RTL of commit f3a4c90 through synthesis, placement, the
clock tree, global routing and the repair stage after it, with
``make slice-place FLOW_THREADS=3`` and then
``make slice-groute-repair FLOW_THREADS=4``, on the flow of commit 53669ff
and the paired bank plan. That RTL holds the registered fill write of run
18 and the table-rebuild registers of run 18s, and it is the RTL that the
project freezes. Run 18b had the fill write alone.

::

    20 floorplan: cell area 9969.0 um2, row area 21683.7 um2, utilization 46.0%
    20 place: before timing repair, setup WNS -296.7 ps, TNS -98379.6 ps at ss
    20 place: setup WNS -43.8 ps, TNS -1826.4 ps at ss
    20 place: hold WNS -6.1 ps at ff, ideal clocks
    20 cts: setup WNS -82.9 ps, TNS -4838.6 ps at ss
    20 cts: hold WNS -8.1 ps at ff
    20 groute: before repair, setup WNS -130.7 ps, TNS -18189.9 ps at ss, hold WNS -121.4 ps at ff
    20 groute: setup WNS -404.3 ps, TNS -6263.4 ps at ss
    20 groute: hold WNS -3.0 ps at ff
    20 groute_repair: setup WNS -14.0 ps, TNS -116.3 ps at ss
    20 groute_repair: hold WNS -20.7 ps at ff

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 18b (fill write alone)
     - Run 20 (frozen RTL)
   * - Cells after synthesis
     - 77,504
     - 77,558
   * - Scan flops
     - 
     - 9,461
   * - Setup WNS and TNS at SS after placement
     - -59.3 ps, -2.33 ns
     - -43.8 ps, -1.83 ns
   * - Hold WNS at FF after placement, ideal clocks
     - -5.3 ps
     - -6.1 ps
   * - Design area after placement (um2)
     - 19,699
     - 19,720
   * - Setup WNS and TNS at SS after the tree
     - 
     - -82.9 ps, -4.84 ns
   * - Hold buffers at the tree (function, shift)
     - 
     - 9,668, 638
   * - Global route overflow
     - 
     - 0, at the fourteenth iteration
   * - Setup WNS and TNS at SS after ``groute_repair``
     - 
     - -14.0 ps, -0.12 ns
   * - Hold WNS at FF after ``groute_repair``
     - 
     - -20.7 ps
   * - Design area after ``groute_repair`` (um2)
     - 
     - 21,208

The worst placed path now runs from the Huffman builder's ``big_open``
register to the descriptor SRAM's address (-43.8 ps), and the literal
cursor path that bound run 18b is no longer first. The table-rebuild
registers of run 18s changed no logic, so the 15.5 ps between the two runs
is within the spread of placement that earlier records found on the
copier's paths (50 to 100 ps between runs 14a to 14c).

On the global routes the worst setup and hold paths are both input port
paths, from ``fill_data`` to its port register ``fill_data_q``, which the
port budget gives 70% of the period to reach the pin. Setup repair on the
routes left -14.0 ps there, and the hold repair, which may not cost setup
in this stage, left -20.7 ps on the same registers. The ECO stage repairs
hold on the routed parasitics.

Commit 49163c8 changed only how two arrays are declared, and its
synthesized netlist is the same file as this run's (equal SHA-1). Sign-off's
size check on it passed::

    pass cells: 73502 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=77537 logic_cells=73502 registers=9461

The repair stage first ran its incremental routes without the layer
derates of the global route stage, which are settings of the session and
are not kept in the database. With the same derates set in the stage
it gave the same figures on this run's global
routes, with the same 192 buffers and 93 hold buffers::

    groute_repair: setup WNS -14.0 ps, TNS -116.3 ps at ss
    groute_repair: hold WNS -20.7 ps at ff

The placement stage then freed ``test_mode`` together with ``scan_en``
for port buffering and repair, since case analysis had kept it unbuffered
on 29 gates (run 20d). Placed again from this run's netlist, the slice got
one more input buffer, ``test_mode`` drives that buffer alone, and the
placed figures are the same::

    place: setup WNS -43.8 ps, TNS -1826.4 ps at ss
    place: hold WNS -6.1 ps at ff, ideal clocks

The same stage on the older RTL (run 20d) reached +0.2 ps and +9.8 ps, so
the repair stage closes within 20 ps on both. Not run on this RTL: the
detailed route, the ECO, the GDS and the sign-off.
