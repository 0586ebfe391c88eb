Run 30: the slice's port registers kept in the port strip
==========================================================

Run 29's slice sign-off had its worst setup path at a port register
placed far from its pin. Read on its final database::

    blk_data[151] pin              (86.2, 0.0) um
    input64 (BUFx2, port buffer)   (86.6, 5.7)
    _2119_ (INVx2)                 (87.2, 4.1)
    wire16271 (BUFx8, wire buffer) (87.3, 18.6)
    blk_data_q[151] (SDFHx1)       (86.1, 74.3)

The macro plan keeps a 12.96 um port strip under the lower bank row for
the boundary registers, but nothing held them there. Of the slice's 1,144
flops at its top level, 829 stood in the strip and 315 above it, up to
117 um from the edge (counted in 13 um bands on run 29's final database).

Two trials on run 29's grid database (``pdn.odb``), with the placement
script of 52574a0 otherwise unchanged, six threads. Port registers are
the flops whose D is on an input port's net, or whose output is on an
output port's net, directly or through one inverter or buffer (the slice
stores its flops inverted), with the test ports, clock and reset left out:
1,129 of them.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Port registers above the strip
   * - run 29 (as built)
     - -24.3
     - -0.59
     - -16.4
     - (315 top-level flops, final database)
   * - trial 1: the port registers in an ``INCLUSIVE`` region over the strip, global placement
     - -66.3
     - -4.90
     - -6.3
     - not counted
   * - trial 2: after global placement, each port register above the strip moved into it at its own x, then the usual legalization
     - -25.4
     - -0.62
     - -4.7
     - 4 of 1,129 (309 moved)

Trial 1's global placement warned ``[WARNING GPL-0302] Target density
0.6000 is too low for the available free area.``, and its worst paths
were the slice's own (``u_sequence_cursor``, ``u_rebuild``), not port
paths: the region changed the whole placement. Trial 2 left the internal
paths as they were (the worst ``u_copier/a_q[38]`` to the scoreboard,
-25.4 ps) and legalization moved no cell further than before (13.9 um at
most). Commit 27cbb50 makes trial 2 part of the slice's placement
(``flow/scripts/port_registers.tcl``).

Run 30 takes the slice from that placement, in the main build folder at
six threads, beside run 29's top::

    port_registers: 309 of 1129 port registers moved into the port strip (below y = 12.98 um)
    place: before timing repair, setup WNS -272.8 ps, TNS -74264.8 ps at ss
    port_registers: 4 of 1129 port registers above the port strip after legalization
    place: setup WNS -25.4 ps, TNS -621.4 ps at ss
    place: hold WNS -4.7 ps at ff, ideal clocks

The clock tree (run 29's figures in brackets): the input branch's root now
stands in the strip at (66.5, 9.5) um (66.4, 39.3), and the port
registers' clocks arrive later, nearer the rest::

    cts: inputs registers 548, latency at ss 347.5 to 412.0 ps, mean 396.1 ps     (336.0 to 394.7, mean 380.0)
    cts: outputs registers 590, latency at ss 404.1 to 415.4 ps, mean 410.3 ps    (382.5 to 399.0, mean 388.7)
    cts: main registers 4837, latency at ss 413.7 to 443.5 ps, mean 429.1 ps      (414.2 to 444.0, mean 429.6)
    cts: setup WNS -53.8 ps, TNS -1064.2 ps at ss                                  (-32.0 ps, -915.7 ps)
    cts: hold WNS -0.0 ps at ff                                                    (+0.8 ps)
    cts_branch_sinks: setup WNS -36.3 ps, TNS -902.3 ps at ss, hold WNS -3.7 ps at ff   (-32.0, -893.9, -8.3)

Global routes
-------------

Run 30's global route stage against run 29's::

    groute: before repair, setup WNS -263.0 ps, TNS -20984.1 ps at ss, hold WNS -116.8 ps at ff     (-288.6 ps, -14,567.6 ps, -78.7 ps)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2253 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -121.871 | -54581.797 | u_copier/fill_row_q[2]$_DFF_P_/D
        final |       1 |      19 |            0 |    +2.4% | -67.004 | -1578.413 | gen_reset[7].rst_q$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    groute: after repair, setup WNS -142.1 ps, TNS -10938.9 ps at ss, hold WNS -67.0 ps at ff       (-44.5 ps, -369.8 ps, +10.0 ps)

The setup repair stopped 98 ps short of run 29's and the hold repair,
which may not worsen setup, stopped at -67.0 ps. Judged at global route,
the move is worse as it stands, so ``PORT_REGISTERS`` (default 0) now
turns it off, and the flow places as in run 29.

The stage's end, read afterwards from its log and reports in the main
build folder: the hold repair found 2,253 endpoints (run 29: 1,835) and
a hold TNS of -54.6 ns before it, and grew the cell area by 2.4%; the
legalization after it moved 7,066 new and resized cells (run 29: 4,511),
up to 22.2 um. On the legalized placement's global routes the stage read::

    groute: 6749 cells added, 90608 kept in place      (run 29: 4137)
    groute: setup WNS -918.0 ps, TNS -58559.6 ps at ss (run 29: -87.8 ps, -530.8 ps)
    groute: hold WNS -66.8 ps at ff                    (run 29: +7.9 ps)

All 20 of the worst setup paths in ``groute_setup.txt`` start at input
ports (10 at ``blk_data``, 10 at ``fill_data``). The worst,
``blk_data[254]`` to its port register, runs through eleven hold buffers
(BUFx2, 33 to 172 ps each), the port buffer and one inverter, after an input budget of
823.2 ps on a clock reference of 468.5 ps, and arrives 918 ps late. The
constraints give each data input a minimum input delay of 0 at the
registers' mean clock arrival (``flow/sdc/sce_slice.sdc``), so an input
port's hold slack is its path's own delay less the capture clock's lead
over that mean. A port register moved next to its pin has no wire left
to cover that, and its path already spends 70% of the period on the
budget: the hold repair puts its buffers on exactly the paths with the
least setup room. The move therefore needs the input hold budget
(DR-20) settled first, or the input registers left where the placer
puts them and only the output registers moved; neither was run.
``groute_repair`` then brought setup to -501.8 ps and hold to +10.0 ps,
and run 30 was stopped there.
