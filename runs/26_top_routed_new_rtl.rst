Run 26: the top on the RTL after b14faa6, routed on run 25's slice views
=========================================================================

The build folder of run 25 was still in place, with the top rebuilt on
the RTL of b14faa6 and the constraints of 3ecb9db from synthesis to its
repaired global routes on the views of run 25's routed slice
(``ABSTRACT_SOURCE=final``). Its detailed route had been stopped with the
session. Here it ran again from that stage, at twelve threads::

    make top-gds ABSTRACT_SOURCE=final FLOW_THREADS=12 TOP_ECO_ROUNDS=1 \
        -o build/sce_slice/sce_slice.lef -o build/sce_slice/final.gds -o build/sce_top/cts.odb

The ``-o`` options keep make from rebuilding the slice and the top's tree,
whose input hashes the tree stage changes of run 27 (commits e9e1a63 to
ca6081b, which edit ``cts.tcl``) had changed; the databases of those
stages are the ones that run 25 built. One post-route round was taken
(``TOP_ECO_ROUNDS=1``) to leave time for the sign-off run; the flow's
default stays at two.

Before the route, on the repaired global routes (run 25)::

    groute_repair: setup WNS -180.4 ps, TNS -248.8 ps at ss
    groute_repair: hold WNS 10.0 ps at ff

the worst two paths being scan output paths, which the flow times in
function mode because it leaves ``scan_en`` free, and the worst function
path -9.1 ps.

Detailed route
--------------

Nine passes took 69 minutes (13.1 GB at peak)::

    Markers after passes 0 to 8: 41,106, 8,759, 6,082, ..., 1,406, 316, 305
    route: 305 detailed route markers

Of the 305, 133 lie in one 20 um window at x = 640 to 660 um,
y = 260 to 280 um, and most of the rest in the spine at y = 220 to 280 um:
metal spacing on M3 (70), shorts on M2 (57), end-of-line keep-outs on M4
and M2 (58) and cut spacing on V3 (18); 105 of them touch VDD or VSS.
Run 24's top, on the older RTL and the slice's tree views, ended its
route with 113.

Post-route round
----------------

The repair on the route's extraction::

    eco: before repair, setup WNS -126.4 ps, TNS -340.2 ps at ss, hold WNS 3.6 ps at ff
    eco: after repair, setup WNS -36.3 ps, TNS -39.1 ps at ss, hold WNS 3.4 ps at ff, on the parasitics read
    eco: 278 cells added, 73458 kept in place
    eco: 600 nets changed

Its route stopped 3.5 minutes in::

    [ERROR DRT-1231] Pin u_spill_fill/u_fifo/gen_entry\[5\].value\[77\]$_DFF_P_/D does not have access point

on a flop that the repair had not touched, and the stage failed. The
stage now retries (commits 6657036 to 2850b7d, ``eco_route.tcl``): the
nets of the pins named lose their wires, then also every net of the
cells in the same row within 0.5 um of the repair's new and resized
cells (``ecoN_changed.txt``, 1,154 nets of 765 cells beside 345), and a
new session routes the repaired database again. Three attempts in a row
stopped, each on another pin of a net that had kept its wires, from
iteration 0 to iteration 2 of the route, once the router ripped that
net up::

    eco_route: attempt 1 stopped at u_spill_fill/u_fifo/gen_entry\[5\].value\[77\]$_DFF_P_/D without an access point
    eco_route: attempt 2 stopped at gen_column\[1\].u_column/u_spill/merged_q\[172\]$_DFF_P_/SE without an access point
    eco_route: attempt 3 stopped at gen_column\[0\].u_column/u_dispatch/payload_q\[261\]$_DFF_P_/D without an access point

The fourth and last attempt routes every net again on the guides that
the database keeps (78,521 of the 78,559 signal nets have them)::

    eco_route: attempt 4, wires taken off all 76762 other nets, to be routed again on their guides

It ran its nine passes in about an hour (40,732 markers after the first,
then 6,201, 1,237, ..., 332, 265, 153) and ended::

    eco_route: 153 detailed route markers (eco1_drc.rpt)
    finish: setup WNS -82.8 ps, TNS -124.4 ps at ss
    finish: hold WNS -37.0 ps at ff
    finish: 153 detailed route markers (eco1_drc.rpt)
    gds: merged build/sce_slice/final.gds, 176 cells kept from earlier files
    gds: wrote build/sce_top/final.gds

On its own extraction the two worst setup paths are scan outputs of the
slices (``u_slice_6`` to ``scan_out[27]``, -82.8 ps, and ``u_slice_7`` to
``scan_out[31]``, -41.6 ps), which the flow times in function mode; every
function path has +1.5 ps or more. The worst hold paths run from the
stream parser's ``head_data`` registers to column 0's dispatch payload
(-37.0 ps, as in run 24) and from the ``fill_data`` ports to column 3's
fill payload (-22.7 ps). The full route from the guides took the timing
of the repair's estimate (-36.3 ps and +3.4 ps) to these figures; a
second round was not run.

The four attempts held their sessions' databases in memory, since each
attempt ran the next from within (38 GB with swap at the end), and the
out-of-memory killer stopped the clean build's slice route (run 27)
beside them. Each attempt is now a session of its own that the stage's
recipe runs (commit f8a5175).

The top's GDS (``runs/sce_top_route.png``, drawn by
``flow/scripts/gds_picture.py``) is the first on the RTL after b14faa6,
with run 25's routed slice merged in.
