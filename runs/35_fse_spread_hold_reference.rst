Run 35: both levels on the RTL with the mended FSE spread
=========================================================

Commit e09acc2 mends the FSE table builder for the regression run
``fse_low_symbols`` (merged at 4df297a). Where every symbol of a table but
one has a normalized count of -1, the positions after the last placement
in spread order can all lie above the spread. The spread pass left its
phase at the last placement, and the scratch row that held it was never
written, so the entry pass read stale symbols: wrong bytes, ``CORRUPT``
or ``OFFSET`` error beats on the RTL of 027c3b3, in each of the four
failing table kinds of the run. The pass now goes on to its last
position, which costs at most one cycle for each less-than-one symbol.
On e09acc2 the ten regression runs pass in 21.2 s and the twelve bench
runs in 16.5 s (``make regress`` and ``tests/bench/run.sh`` on 4df297a).
As first merged, the run's repeated tables were never restored, because
the raw block of the other stream evicted nothing; since 9844944 each
slice's other stream brings its own tables, and all 40 repeats restore
from the descriptor (traced with probes in a scratch copy). The run still
fails on 027c3b3, and the ten regression runs pass in 22.1 s.

Run 35 is ``make -j 2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` in the
clean clone of run 34, taken to e09acc2 and then to 2f1342d, whose
post-route rounds read the constraints between two reads of the SPEF
(below). make was stopped once during the slice's placement to take
that commit, and went on from the placement; the slice's sign-off ran
on 26cdfd4's checkout, whose flow and RTL are those of 2f1342d.

The hold reference of the post-route rounds
-------------------------------------------

The port budgets refer to the register at the mean clock arrival, which
the constraints pick on the timing they are read on. The rounds and the
final report read the constraints before the SPEF, so they picked a
register on unextracted timing. On run 34's final slice, with sign-off's
own SPEF, the hold read (ps)::

    order                          corners   ss      ff
    constraints, then SPEF         ss ff     +2.13   +0.06
    SPEF, constraints, SPEF        ss ff     -3.23   -3.60
    SPEF, constraints, SPEF        one       -3.64   -2.75
    sign-off's slack check         one       -3.6    -2.8

Read after the SPEF, the rounds see what sign-off sees within 0.9 ps,
the rest being the one reference register that two corners loaded
together share. Commit 2f1342d reads the SPEF, the constraints and the
SPEF again in the rounds and the final report, and repairs hold to a
2 ps margin (``ECO_HOLD_MARGIN``). The cut layers' resistances were
checked on the way: the routed database already carries the kit's via
values, and an extraction with sign-off's cut settings gave the same
SPEF byte for byte.

The slice
---------

Synthesis counted 81,244 cells (81,319 in run 34), 10,012 of them flops,
and the floorplan reads 45.9% utilization. The stages read (run 34 in
parentheses)::

    place: setup WNS -87.0 ps, TNS -6260.0 ps at ss                  (-54.7 ps)
    cts: setup WNS -39.0 ps, TNS -466.6 ps at ss                     (-2.1 ps)
    cts: hold WNS -11.6 ps at ff, after the branch sinks             (+3.1 ps)
    groute: setup WNS -175.8 ps, TNS -3902.7 ps at ss                (-247.1 ps)
    groute_repair: setup WNS -51.8 ps, TNS -399.9 ps at ss           (+2.5 ps)
    groute_repair: hold WNS -51.7 ps at ff                           (-2.2 ps)
    route: 134 detailed route markers                                (0)
    eco: round 1, before repair, hold WNS -63.5 ps at ss and -64.8 ps at ff
    eco: round 1, after repair, setup WNS -6.1 ps, hold WNS 2.1 ps at ss and 2.0 ps at ff
    eco_route: 184 detailed route markers                            (0)
    eco: round 2, after repair, setup WNS 2.1 ps, hold WNS 2.7 ps at ss and 2.1 ps at ff
    eco_route: 140 detailed route markers                            (0)
    finish: setup WNS -25.5 ps, TNS -249.9 ps at ss                  (+0.9 ps)
    finish: hold WNS 2.6 ps at ss and 2.2 ps at ff                   (+0.1 ps at ff)

The global route stage's hold repair inserted 3,664 cells, and the
repair after it closed hold on the rest of the slice but left the
``rst_n`` input at -51.7 ps to the reset copies ``gen_reset[0]`` and
``gen_reset[8]``, which the first post-route round repaired.

The detailed route ended at 134 markers after its ten passes (31,323,
7,228, 5,341, 1,003, 705, 621, 571, 495, 475, 362 after each pass), all of
them at x = 80 to 110 um and y = 0 to 10 um, in the port strip beside the
``fill_data`` pins; the rounds' routes left 184 and 140 in the same
place (62 shorts, 42 end-of-line keep-outs and 16 metal spacing in the
last, 26 of the first round's 79 shorts on ``fill_data`` nets). In the
12 um of strip from x = 88 to 100 um the first round's database holds
1,002 cells on 156 um2 (65% of the area), 381 of them hold buffers and
86 input buffers, beside 95 port pins (48 on M3, 47 on M5). Each input
port register there is clocked some 60 ps after the port budgets'
reference, so each input takes a chain of buffers to meet its minimum
delay of 20 ps. Run 34 routed the same strip clean; run 33 left 143 of
its 156 markers there.

The slice's sign-off
--------------------

``signoff run signoff/sce_slice.toml`` (``make signoff``'s own call, six
jobs, on 26cdfd4's checkout) on the final database and GDS::

    SIGNOFF FAIL sce_slice (not signed off): 18 passed; failed: routing, drc, lvs, slack, record; open: size, rtl, ir, clocks, electrical

Hold now passes at every corner and in both modes, and the slack check
says that nothing fails under the pending hold row any more. Setup misses
at SS, where the flow's final report read the same figure::

    fail setup/func/SS: -0.025462 ns (at least 0), u_copier/a_q[38]$_DFFE_PN_/QN to u_sequence_cursor/remaining[11]$_SDFFE_PN0P_/D; 20 of 22596 endpoints miss, by 0.2499 ns in all

The second round read +2.1 ps on the first round's extraction and the
extraction after its own route -25.5 ps. ``routing``, ``drc`` (M4.AUX.3
and M4.S.2 at x = 92 um, y = 3.6 um) and ``lvs`` (22 shorts, among them
``fill_data[154]`` to a copier output net and a clock leaf of the
copier's fill clock to four ``fill_data`` pins) all fail on the router's
markers in the strip. Bench (15 of 15), coverage, mutants, gatesim,
equiv, crossings, grid, power, macros and placement pass. The mutants
check has a new control survivor, number 95, in the FSE builder's row
padding (``lane + 1`` at line 411 of ``sce_table_rebuild_fse.sv``, bit
2 inverted), beside 101 and 111. It survived because no case gives
an offset table a count on codes 24 to 31, the fields that the mutant
loses. Commit 06f78c9 (merged at 93791b6) gives the ``swap_tables``
case's offset tables all 32 codes with counts of -1 on some of them, and
``swap8`` then fails on a hand-made copy of the mutant with a
``CORRUPT`` beat and passes on main, with the bench's figures unchanged. The open rows read: 76,934 cells
against 75,000, IR drop 1.02% and 1.14% against 0.8%, port skew
105.3 ps at SS against 58.8 ps (217 of 1,152 port registers over), and
two pins at 0.332 and 0.328 ns of slew against 0.32 ns. The figures
were not recorded, since the layout fails.

The top
-------

The top's RTL is that of run 34 (49,198 cells after synthesis, floorplan
21.5%). It started on the slice's final views while the slice's sign-off
ran::

    place: setup WNS -8.0 ps, TNS -13.0 ps at ss                     (run 34: -7.9 ps)
    place: hold WNS -28.4 ps at ff, ideal clocks
    cts: setup WNS -126.4 ps, TNS -8801.1 ps at ss                   (-68.8 ps)
    cts: hold WNS 7.8 ps at ff
    groute: setup WNS -39.3 ps, TNS -202.5 ps at ss                  (-161.8 ps)
    groute_repair: setup WNS -125.3 ps, TNS -207.9 ps at ss          (-106.2 ps)
    groute_repair: hold WNS 10.0 ps at ff

Global routing ended with no overflow (13.43% of the resources used).
The worst paths after the repair run from the spill and fill unit's
reset copy (``u_spill_fill/rst_n``) to the output ports ``spill_valid``
(-125.3 ps) and ``fill_req_valid`` (-82.6 ps), as in run 34. In run 34's
database the gate of ``fill_req_valid`` (an AND3x4 at x = 503 um) took the
reset copy, whose register stands at x = 530 um, through six buffers of
the unit's reset tree and the inverter of the inverted reset at
x = 377 um, and its output ran to the port at x = 667 um; there it took
745 ps from the clock edge on the repaired global routes. On run 35's
repaired database, with placement parasitics and ideal clocks, the path
to ``spill_valid`` reads 309 ps, so most of the rest is wire on the
global routes and clock latency. The top's detailed route took 76 minutes at eight threads (13.2 GB at
peak), beside the trial, and its eight passes left 38,900, 7,403, 5,496,
413, 136, 109, 21, 21 and then 1 marker, a short between VDD and a clock
leaf of column 1's fill payload at x = 307 um in the spine (run 29: 533
after nine passes, 359 of them with a supply net, on rail stacks one cut
wide)::

    route: 1 detailed route markers
    eco: round 1, before repair, setup WNS -95.6 ps, TNS -2185.2 ps at ss, hold WNS -2.0 ps at ss and -5.6 ps at ff
    eco: round 1, after repair, setup WNS -55.0 ps, TNS -1433.3 ps at ss, hold WNS 25.6 ps at ss and 6.3 ps at ff, on the parasitics read

The first round's route, the second round, the GDS and the top's
sign-off had not run when this record was written.

Trial: delay cells for hold repair
----------------------------------

The markers stand where the hold repair put its buffers, so a trial
took run 35's placed slice on from its tree stage with the kit's delay
cells (HB1xp67 to HB4xp67) freed for each hold repair and barred again
after it (commit cca7755, merged at ab89f59 and reverted at 99476b6). The platform bars them with
every other xp cell. An HB4xp67 gives about 35 ps at FF for light loads,
against 13 to 15 ps for a BUFx2, for 1.4 times its area. The trial is
``make slice-final FLOW_THREADS=6`` in a worktree of that commit, with
run 35's synthesis, floorplan and placement copied into its build
folder, beside run 35's top::

                                              run 35     trial
    hold buffers inserted, tree stage          4,579     2,056
    hold buffers inserted, global routes       3,469        58
    hold buffers inserted, repair after        14        128
    cts: setup WNS (ps)                        -39.0    -127.4
    groute_repair: setup WNS (ps), TNS (ns)    -51.8, -0.40   -70.8, -5.04
    groute_repair: hold WNS at ff (ps)         -51.7     -11.4
    strip x = 88 to 100 um: cells, hold cells  991, 370   770, 141
    route: markers after ten passes            134       6
    eco: round 1, before repair, setup (ps)    -32.3     -57.4
    eco: round 1, before repair, hold (ps)     -63.5 (ss), -64.8 (ff)   -29.5 (ss), -34.7 (ff)

The trial's route ended at 6 markers (passes: 28,141, 4,911, 4,040, 154,
24, 14, 14, 6, 6, 6), none in the port strip: four M4 shorts and a
spacing marker at x = 17.7 um, y = 173 to 178 um and at x = 85.2 um,
y = 41.7 um. Its setup is worse from the tree stage on, where its worst
path ran into the descriptor macro, and on its global routes the worst
paths end at the sequence tables' next-state registers, which hold no
delay cell.

The trial's first post-route round then read::

    eco: before repair, setup WNS -57.4 ps, TNS -2176.3 ps at ss, hold WNS -29.5 ps at ss and -34.7 ps at ff
    eco: after repair, setup WNS -163.8 ps, TNS -4039.7 ps at ss, hold WNS 2.5 ps at ss and 2.0 ps at ff, on the parasitics read
    eco: 522 cells added, 92490 kept in place

Its setup repair runs first and only gains, so the 106 ps that the
round lost came from its hold repair, which may give setup for hold and
here had the delay cells. An HB cell's delay at SS is several times its
delay at FF, where the hold misses were, so a cell that just meets hold
at FF can take a path's whole setup margin at SS. Run 35's own first
round, with buffers alone, went from -32.3 ps to -6.1 ps. The flow
therefore does not keep the change. The delay cells routed the strip
clean, so they remain a candidate for the input chains alone, with
their setup checked in the same repair; that has not been tried. The
trial was stopped in its first round's route.
