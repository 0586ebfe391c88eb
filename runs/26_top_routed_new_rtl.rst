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

Sign-off
--------

``signoff run signoff/sce_top.toml --out build/so-top -j 8``, whole, on
this top's database and GDS with run 25's slice (its report, views, LEF
and GDS), took 78 minutes::

    SIGNOFF FAIL sce_top (not signed off): 19 passed; failed: ir, drc, lvs, clocks, levels, record; open: size, routing, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, structure, design, equiv, bench (15 of 15), coverage, rtl,
gatesim (24 of 24), crossings, mutants, grid, placement, macros, corners,
power, exceptions, constrained and sdc among them. The misses, each in
``signoff/pending``:

* slack: setup -5.9 ps at SS on 6 endpoints (``m_axis_tready`` to the
  output collector's registers); output setup -71.1 ps on two slice scan
  outputs (``u_slice_6/scan_out[3]`` to ``scan_out[27]``), timed in
  function mode; hold -26.6 ps (SS) to -37.0 ps (FF) on 9 to 60
  endpoints, the stream parser's ``head_data`` to column 0's dispatch
  payload.
* clocks: port skew 78.8 ps at SS against 58.8 ps (847 of 1,622 port
  registers over), clock slew 68.3 ps at TT on 2 pins.
* electrical: 6 pins over 0.32 ns of slew at SS (worst 0.341 ns).
* routing: 11 markers (cut shorts on V2, cut spacing on V3 and V4) in the
  spine.
* ir: 5.52% on VDD and 5.83% on VSS against 1.6%, at slices 2 and 5.
* drc and lvs: the four flipped slices stood away from their places in the
  GDS::

    fail gds/cells: 8 cells differ between the GDS and the database: u_slice_1 (sce_slice) is not at its place in the GDS, ...

  so LVS traced no connections. Read back, the GDS held the flipped
  slices with the mirror alone at the DEF's point (``m0 59904,39960`` in
  database units, a box from y = -214.38 to 9.99 um). KLayout's DEF reader
  did this for the slice's abstract, though not for the kit's flipped
  cells; why was not found. Commit 2b46b41 places every hardened block
  from the DEF's components in ``gds.py``; streamed again into a scratch
  file, the flipped slices stand at ``m0 14.976,234.36`` um. That GDS has
  not been checked by sign-off yet. DRC also found M3.S.6 (1) and
  M4.AUX.3 (16) at (582, 308) um.
* levels: the slice's report of run 25 says FAIL. record: no row for the
  top in ``runs/signoff.csv`` yet. size and goals: as before (45,388
  cells against 36,000; literal and sequence rates).

Own checks
----------

* ``make scan-sim``: PASS, 40 chains at both levels shift out after
  exactly their traced length (longest 3,779 flops).
* ``make physical-figures``: PASS; the top's channels 9.94 to 10.08 um,
  SLVT 12.7% of 73,803 cells; clock insertion delay at SS 766.9 ps mean,
  821.4 ps latest, skew 355.7 ps over 15,126 registers (not judged).
* ``make flat-timing SLICE_SIGNOFF=build/so-slice TOP_SIGNOFF=build/so-top``
  (sign-off's SPEF of each level, 4,681,523 instances linked): FAIL in all
  four mode and corner sessions::

    flat_timing: func ss setup WNS -882.3 ps, TNS -189.2 ns
    flat_timing: func ss hold WNS -718.2 ps at gen_column[3].u_column/u_fill/payload_q[55]$_DFF_P_/D
    flat_timing: func ff setup WNS -258.3 ps, TNS -4.0 ns
    flat_timing: func ff hold WNS -458.9 ps at gen_column[3].u_column/u_fill/payload_q[55]$_DFF_P_/D
    flat_timing: func ff boundary hold into u_slice_1 -435.0 ps, scan_in[4] to u_slice_1/u_copier/u_swap/spill_credits_q[1]$_SDFF_PP0_/SI
    flat_timing: func ff boundary hold out_of u_slice_0 90.1 ps, u_slice_0/fill_req_stream[4]$_DFF_P_/QN to gen_column[0].u_column/request_out[11]$_DFF_P_/D

  The hold into every slice is worst from a top ``scan_in`` port to a
  slice's first scan flop (-250 to -633 ps); hold out of the slices is
  +90.1 ps at FF. These figures are far from sign-off's on each level
  (-5.9 ps and -37.0 ps at the top) and have not been traced; until they
  are, they are not read as the engine's timing.
* ``make ir-map SLICE_SIGNOFF=build/so-slice TOP_SIGNOFF=build/so-top``:
  FAIL. The slice reads 1.35% and 1.39% against 1.0% (as above); at the
  top the map gives no figure::

    ir_map: u_slice_0 draws its whole current through one node, M1 (89.7120, 413.3000), not over its M6 supply pins
    ir_map: FAIL VDD, the analysis feeds 8 slice copies at a single node each, so no figure is trusted

  and it drew 35.66 mW at the workload against sign-off's 559.77 mW. Both
  are open; neither was traced.

``signoff run signoff/sce_top.toml --only power,record --record --out
build/so-top-record`` then wrote the top's power figure (559.77 mW) to
``runs/signoff.csv``.
