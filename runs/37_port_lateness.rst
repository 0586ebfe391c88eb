Run 37: port registers keep the lateness that their launched paths need
=======================================================================

Run 37 is ``make -j 2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` in a clean
clone, on the RTL of 7b23399 (the sequence decoder's push of a held last
sequence's literals after a fault). The slice was placed and its tree
stage run on 7b23399 with the changes of 702004e and 6533f16 in the work
tree, and make was then taken on to 6533f16, whose scripts have the same
content, before the global route stage's result was used. The slew and
load round after the post-route rounds ran in a second clone on ba93741
with run 37's slice folder copied in, and so did the top's flow on the
final slice views. Stage figures
are those that each stage prints, at SS for setup and FF for hold.

The port registers and the staging ring
---------------------------------------

Run 36 brought every port register more than 20 ps after the mean clock
arrival to the mean, on the global routes of the tree stage
(``port_clocks.tcl``). That removed the hold buffers from the port strip,
but the ``blk_data_q`` registers launch into the staging ring's banks, and
their paths lost up to 80 ps of hold slack. The global route stage put
about ten hold buffers on each in the channel between the bank rows, and
the router left 3,272 of its 3,437 markers there after seven passes.

Each late port register now reads the hold slack of the paths that it
launches before it is moved (the ``slack_min`` of its output pin, before
any hold repair). A register whose paths can give up its lateness less
15 ps and keep 10 ps goes to the mean as before. Any other stays where it
is up to 48 ps after the mean, and beyond that is moved to 30 to 48 ps
after it, within the clocks check's 58.8 ps (commit 702004e)::

    port_clocks: before, 1138 port registers from -25.3 to 97.9 ps of the mean at ss or ff, 18 more than 58.8 ps off
    port_clocks: 6 late port registers to the mean, 18 to 30 to 48 ps after it, 206 kept where they are (48 ps at most, their launched paths short of hold margin)
    port_clocks: after, 1138 port registers from -25.1 to 42.7 ps of the mean at ss or ff, 0 more than 58.8 ps off

The slice
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 37
     - Run 36
   * - Cells after synthesis
     - 81,075
     - 81,244
   * - Placement, setup
     - -99.4 ps
     - -87.0 ps
   * - Tree, setup and hold
     - -18.6 ps, +0.9 ps
     - -44.2 ps, -13.3 ps
   * - Hold endpoints before the global route stage's repair
     - 874
     - 2,804
   * - Hold buffers of the global route stage
     - 2,213
     - 1,905
   * - Repaired global routes, setup and hold
     - -18.5 ps (TNS -0.09 ns), +10.0 ps
     - -25.8 ps (TNS -0.20 ns), +10.0 ps
   * - Detailed route markers after passes 1, 2, 3, 4 and 10
     - 28,795, 5,227, 4,085, 161, 2
     - 35,430, 10,110, 8,920, 4,185, stopped after 7
   * - Route's extraction, setup and hold
     - -11.9 ps, -13.7 ps
     -
   * - First post-route round: its estimate, then its route's extraction
     - -0.8 ps and +2.0 ps, then -9.5 ps and -3.8 ps, no marker
     -
   * - Second post-route round: its estimate, then its route's extraction
     - +12.8 ps and +2.1 ps, then +8.7 ps and +2.1 ps (SS) and +2.2 ps (FF), no marker
     -
   * - Slew and load round, final extraction
     - +8.7 ps and +2.1 ps (SS) and +2.2 ps (FF), no marker
     -

On the repaired global routes the port strip (y below 13 um) holds 1,437
of the 2,141 hold buffers. The densest 20 um windows are in the strip at
x = 120 to 140 um (2,222 cells, 367 hold buffers) and x = 40 to 60 um
(2,055 and 352); the window at x = 80 to 100 um, y = 60 to 80 um, where
run 36's markers were, is not among the twelve densest. The detailed route
took 57 minutes at eight threads (28.6 GB at peak). Its two markers are M4
shorts of ``active_wr_row[22]`` at bank 2's pin edge, one with the bank's
pin and one with VDD.

Sign-off of the slice
---------------------

``signoff run signoff/sce_slice.toml`` on the slice of two post-route
rounds (``make``'s own step, six jobs, beside the top's flow), on
6533f16's checkout::

    SIGNOFF FAIL sce_slice (not signed off): 21 passed; failed: clocks, record; open: size, rtl, ir, electrical

Timing passes at every corner and mode (setup +8.7 ps at SS, hold +0.9 ps
at FF in shift mode and +1.4 ps at SS in function mode), and so do
routing, DRC (3 of 3 items), LVS, gatesim (24 of 24), mutants (30 and 18,
survivors 101 and 103) and coverage. The port registers lie within 47.5 ps
of the mean clock arrival at every corner, so the pending row of the port
skew now fails because nothing fails under it. The other misses::

    fail slew/func/TT: 131.19 ps (at most 60), u_copier/history_q[60]$_DFF_P_/CLK; 3 of 10012 pins over
    fail slew/func/SS: 1 pins over; worst u_copier/_08397_/A1 0.328 ns (at most 0.32)
    fail cells: 76775 cells (at most 75000), buffers and ties aside; 50000 planned
    fail drop/VDD: 1.0966 % (at most 0.8), 7.68 mV at clk_macro_buffer_25 (124.686, 46.17)
    fail drop/VSS: 1.1387 % (at most 0.8), 7.97 mV at clk_macro_buffer_25 (124.686, 45.9)

The two ``history_q`` registers lie at x = 102 um, 24 um from the other
eight sinks of their leaf (``clknet_4_11__leaf_u_copier/h_clk``, a BUFx12
at x = 126 um), on 23.9 fF of wire where the others read 30 to 41 ps; the
third pin is ``u_copier/r_age_q[7]`` (104.3 ps at SS). The slow data pin
is an OR3x1 driving 36 um of wire that the second round's route left long
after its repair had cleared 14 slew violations. ``record`` fails on the
figures that have changed since the last recorded slice (die area, setup
slack, cells, endpoints, wire length).

The slew and load round
-----------------------

A third post-route round now follows the two timing rounds
(``eco_electrical.tcl``, commits f165cbd to 3a37a23): repair of slew and
load on the second round's extraction, a BUFx4 beside each group of
register clock pins over 60 ps at SS on the same leaf net, then setup and
hold repair in which hold may not cost setup, and the route of the changed
nets. A first form drove the slow clock pins from the nearest other leaf of
their branch instead; it put ``r_age_q[7]`` on a delay net of the tree and
two clock gates on other leaves, and its estimate read hold -43.5 ps, so it
was stopped before its route. On a copy of run 37's slice::

    eco: u_copier/r_age_q[7]$_DFFE_PN_/CLK at 104.3 ps on clknet_leaf_205_clk_regs
    eco: u_copier/history_q[60]$_DFF_P_/CLK at 136.7 ps on clknet_4_11__leaf_u_copier\/h_clk
    eco: u_copier/history_q[61]$_DFF_P_/CLK at 136.5 ps on clknet_4_11__leaf_u_copier\/h_clk
    eco: 2 leaf buffers for 3 register clock pins over 60 ps
    eco: after repair, setup WNS 8.7 ps at ss, hold WNS 2.1 ps at ss and 2.2 ps at ff, 0 slew and 0 load violations, on the parasitics read
    eco: 3 cells added, 94821 kept in place
    eco: 6 nets changed

The final form (commit ba93741) also gives each net with a pin over the
slew or load limit on the extraction the next larger drive of its
driver's kind, since the resizer in these sessions times nets on wire
load models (EST-0027) and its repair had passed by the OR3x1. The run
was taken on to ba93741 in a second clone with run 37's slice folder
copied in, where make went on from the second round::

    eco: u_copier/_08397_/A1 over the slew limit, u_copier/_08388_ from OR3x1_ASAP7_75t_R to OR3x2_ASAP7_75t_R
    eco: 2 leaf buffers for 3 register clock pins over 60 ps
    eco: 3 cells added, 94820 kept in place
    eco: 10 nets changed
    eco_route: 0 detailed route markers (eco3_drc.rpt)
    finish: setup WNS 8.7 ps, TNS 0.0 ps at ss
    finish: hold WNS 2.1 ps at ss and 2.2 ps at ff

The final electrical report of the flow is empty.

Whole sign-off of the final slice (``signoff run signoff/sce_slice.toml
--record``, six jobs, on ba93741's checkout, beside the top's flow)::

    SIGNOFF FAIL sce_slice (not signed off): 22 passed; failed: electrical; open: size, rtl, ir; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Clocks now pass in every item (clock slew 45.8 ps at TT against 60 ps,
port skew 47.6 ps against 58.8 ps), and electrical passes in every item
and fails only because nothing fails under its pending slew row, which
has since been removed. Setup (+8.7 ps at SS) and hold (+0.9 ps) are as
before the round. Size (76,775 cells), ``rtl`` and IR drop (1.10% and
1.14% against 0.8%) stay open on their pending rows. The run's figures
were written to ``runs/signoff.csv``.
With the row removed, ``signoff run signoff/sce_slice.toml --only
electrical`` on 46fb152's checkout passes, 19 of 19 items. The whole
level would then read SIGNOFF OPEN, every failure on a pending row; that
whole run was not repeated.

The top
-------

Trial 37t is ``make top-groute-repair ABSTRACT_SOURCE=cts FLOW_THREADS=6``
in a second clone, on a copy of run 37's slice tree, so its views are the
tree's estimate and it is not a layout for sign-off. Its repair stage after
the global routes ended, where trial 36t stopped with GRT-0228 inside the
setup repair's incremental route. That stage now derates M4 by a quarter at
the top, as the global route stage does (commit 6533f16); before, its
incremental routes saw M4 whole. The slice views differ from trial 36t's
too, so the derate is not shown to be the whole cause::

    place: setup WNS -65.0 ps, TNS -1651.7 ps at ss
    cts: setup WNS -50.9 ps, TNS -2794.9 ps at ss, hold 8.0 ps
    groute: setup WNS -12.8 ps, TNS -289.8 ps at ss, hold WNS 9.4 ps at ff
    groute_repair: setup WNS 12.0 ps, TNS 0.0 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

Run 37's top started on the slice's views of two post-route rounds
(``make -j 2 signoff``), so it is a trial for the slice's final views::

    place: setup WNS -65.1 ps, TNS -1704.2 ps at ss
    cts: setup WNS -50.9 ps, TNS -2802.7 ps at ss
    groute_repair: setup WNS -21.9 ps, TNS -21.9 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

Its worst path on the repaired global routes is slice 6's ``scan_out[27]``
output, as in trial 36t.
Its detailed route read 41,401 markers after its first pass and 9,243
after its second, when it was stopped, since the slice's views were to
change. On the final slice views, in the second clone, the top's flow
started again from its floorplan (``make top-gds``)::

    groute_repair: setup WNS -23.7 ps, TNS -23.7 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

Its worst path there is again a slice's ``scan_out`` output. Its detailed
route had started when the session that wrote this record ended, so the
top has no GDS or sign-off on the current RTL. What was not run: the
project's own checks (``make own-checks``), which need both levels, and a
sign-off of the top.
