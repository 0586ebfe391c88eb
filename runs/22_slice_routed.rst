Slice routed to GDS
===================

This run repeated run 21's ten-pass detailed route of the slice with the
fill of commit 49a70a4 (``make slice-route FLOW_THREADS=12`` on commit
824e00a, from run 21's repaired global routes), then the post-route stage,
the DEF and GDS (``make slice-gds FLOW_THREADS=12``), the slice's views
from the routed database (``make slice-abstract ABSTRACT_SOURCE=final``)
and the whole sign-off run (``signoff run signoff/sce_slice.toml --out
build/so-slice -j 8``).

Detailed route
--------------

At a fixed thread count the router repeats itself: every pass gave run
21's count again, and the run ended with the 210 markers that run 21's
second route had reached before its fill failed::

    [INFO DRT-0199]   Number of violations = 36358.
    ...
    [INFO DRT-0199]   Number of violations = 210.
    [INFO DRT-0267] cpu time = 12:27:41, elapsed time = 01:36:07, memory = 25898.61 (MB), peak = 30864.73 (MB)
    route: 210 detailed route markers
    [INFO DPL-0001] Placed 340199 filler instances.

Markers after passes 0 to 10: 36,358, 8,710, 7,453, 1,678, 1,039, 776,
579, 555, 346, 339, 210. The 210 are end-of-line keep-outs (98), shorts
(48), metal spacing (29), end-of-line spacing (20) and cut spacing (15),
on M2 (65), M3 (65), M4 (51), M5 (14), V3 (8) and V4 (7). 205 of them lie
at x = 80 to 120 um, 147 of those in the port strip (y < 20 um) and 55 at
y = 40 to 60 um, where the copier's output beat stage and the out_data
port registers meet.

Post-route stage
----------------

The post-route stage (``flow/scripts/eco.tcl``) read the route stage's
SPEF, repaired slew and capacitance (119 buffers on 122 nets), setup (123
threshold-voltage swaps) and hold (50 buffers), legalized only the new and
resized cells, took the wires off the 511 nets whose pins changed or moved,
and routed again with ten passes::

    eco: before repair, setup WNS -24.3 ps, TNS -171.0 ps at ss, hold WNS -6.0 ps at ff
    eco: 169 cells added, 98737 kept in place
    eco: 511 nets changed
    [INFO DRT-0267] cpu time = 06:31:54, elapsed time = 01:18:29, memory = 29788.43 (MB), peak = 34281.02 (MB)

The router's first pass over the changed design raised the markers from
210 to 9,367, and the later passes brought them to 188 (1,613, 1,284, 814,
714, 593, 512, 385, 346, 338, 188). The 188 are shorts (72), end-of-line
keep-outs (62), metal spacing (28), end-of-line spacing (14), cut spacing
(9) and cut shorts (3), on M3 (74), M4 (48) and M2 (44) mostly; 180 lie at
x = 80 to 120 um, y = 0 to 20 and 40 to 60 um, the same place as before.

Timed on its own extraction (``flow/scripts/finish.tcl``), the routed slice
lost setup::

    finish: setup WNS -103.5 ps, TNS -230.0 ps at ss
    finish: hold WNS -10.7 ps at ff
    Design area 21286 um^2 65% utilization.
    finish: 188 detailed route markers

The worst path runs from the port ``blk_data[155]`` through an inverter
(``INVx1``) that drives 14.2 fF at a 222 ps slew, on a net that the
post-route stage's route took through the crowded port strip. The repair
had timed the routes before that second route, so it could not see them.

GDS
---

The first GDS attempt stopped in KLayout's DEF reader::

    RuntimeError: Duplicate MACRO name: sce_slice (inside MACRO) (line=8, cell=sce_slice, file=sce_slice.lef) in Layout.read

The reader also takes every LEF file in the DEF's folder by default, and
the slice's abstract lies there. ``flow/scripts/gds.py`` now turns that off
(``read_lef_with_def = False``) and reads only the kit's files that it is
given (commit 5f50f6f). The GDS was then written, with the four SRAM
models as black boxes (the kit has no layout for them). The picture of the
routed slice is ``runs/sce_slice_route.png``.

The views for the top were then written from the routed database, one
corner a session. The abstract is byte-identical to run 21's (same pins,
same three open M6 bands); the timing views changed.

Sign-off
--------

The first whole ``signoff`` run on a routed slice (``signoff run
signoff/sce_slice.toml --out build/so-slice -j 7``, 51 minutes) ended::

    SIGNOFF FAIL sce_slice (not signed off): 18 passed; failed: gatesim, structure, routing, ir, lvs, slack, clocks, electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed: ``lock``, ``size``, ``placement``, ``crossings``, ``design``,
``equiv``, ``grid``, ``coverage``, ``parasitics``, ``corners``, ``bench``,
``exceptions``, ``constrained``, ``sdc``, ``macros``, ``power`` (71.3 mW),
``drc`` (on 69 of the die's 345 windows, the command's default draw) and
``mutants``. The misses, each now a row of ``signoff/pending``:

::

    FAIL  slack        setup/func/SS: -0.12801 ns, blk_data[155] to blk_data_q[155]$_DFF_P_/D; 56 of 21366 endpoints miss
                       hold/func/FF: -0.010722 ns, blk_stream_q[5]$_DFF_P_/QN to spill_data[0]$_DFF_P_/SI; 12 of 21366 endpoints miss
    FAIL  electrical   slew/func/SS: 44 pins over; worst u_copier/wire18742/A 0.7949 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.1574 ns (at most 0.0588), u_copier/u_output/gen_lane[19].byte_q[1]$_DFF_P_/CLK
                       slew/func/TT: 112.4 ps (at most 60), stat_stream[5]$_DFF_P_/CLK; 105 of 9461 pins over
    FAIL  routing      59 shorts and the router's other markers, at x = 80 to 120 um
    FAIL  lvs          shorts: 24 shorts
    FAIL  ir           drop/VDD: 1.1621 % (at most 0.8); drop/VSS: 1.1833 % (at most 0.8)
    FAIL  structure    drivers: scan_out[0] to scan_out[3]
    FAIL  gatesim      0 of 24: sce_stream_directory.sv:356: Assertion failed in sce_tb.dut.u_stream_directory.gen_entry[15]
    OPEN  rtl          outputs, registers, macros (pending since run 18s)
    ERROR record       runs/signoff.csv has no row for sce_slice: run once with --record, and commit it

Findings:

* ``gatesim`` is new: every gate-level run of the slice's netlist, the
  synthesized one and the routed one, inside the top's RTL, stops at the
  stream directory's assertion that no block completes for a stream with
  nothing queued. The RTL bench passes the same tests. The cause is not
  traced yet; the slice's flops stored inverted (``INVERT_FLOPS``) are the
  first suspect, since ``rtl`` cannot pair them either.
* ``structure`` finds the slice's four ``scan_out`` nets driven twice: the
  RTL's tie driver stays beside the chain's last flop. The own scan trace
  reported the same nets (``scan_sim`` row).
* The timing, slew, routing and LVS misses gather where the router's
  markers are, at the copier's output beat stage and the out_data port
  registers. The post-route stage's second route took nets through that
  place after its repair had timed the earlier routes.

Figures: 77,537 cells from synthesis, core 32,734 um2, cell area
12,082 um2, 771,610 um of wire, 71.3 mW, setup -128.0 ps and hold -10.7 ps.

Next
----

* A second post-route round on the routed database with sign-off's own
  parasitics, for the setup and slew misses.
* Room for the output beat stage at placement, which the markers, shorts
  and misses all point to.
* Trace the gate-level failure, and drop the RTL's tie on the slice's
  ``scan_out`` nets where the chain drives them.
