# Cuyo-SCE

Cuyo-SCE is a Zstandard and LZ4 stream decompression engine for ASAP7 at
850 MHz. Compressed blocks arrive on a 256-bit AXI4-Stream, are decoded in one
of eight identical hardened slices (`sce_slice`, 21 SRAM macros each), and
leave on a second 256-bit AXI4-Stream. The top (`sce_top`) keeps a directory of
64 streams, dispatches blocks, collects the output and moves window tails to
and from host memory over a spill and fill channel. The design is not signed
off.

![Routed slice](runs/sce_slice_route.png)

The picture is the routed slice's GDS of run 35 on the RTL of e09acc2
(`runs/35_fse_spread_hold_reference.rst`, `make -j 2 signoff` from a clean checkout), drawn from
`build/sce_slice/final.gds` by `make slice-route-picture`: the SRAM macros
(hatched, black boxes in the GDS) and the routed standard cells around
them. `runs/sce_top_route.png` is the top's GDS of run 29
(`runs/29_clean_signoff.rst`), on the RTL before 9e43a0a, with run 29's
slice merged in.
`runs/sce_slice_place.png` is the placed slice of run 21 with its straps
and the three M6 bands reserved for the top.

## Targets and results

The RTL changed after the earlier layout runs, for failing tests
that now stand as regression runs (`doc/verification.rst`, Regression
runs): at commit 9e43a0a for a slot release that cleared another
stream's state, frame starts that overtook swaps in the copier, LZ4
blocks of 16 KB and more, compressed Zstandard blocks of 8,190 to 8,192
content bytes (DR-15), packets longer than the ring, the spill and fill
rate and the LZ4 token rate, at commit 027c3b3 for LZ4 tokens with
literal runs, which the decoder now reads straight from the staging
ring, and at commit e09acc2 for FSE tables whose symbols but one have a
count of less than one. Run 35 (`runs/35_fse_spread_hold_reference.rst`,
`make -j 2 signoff` from a clean checkout, on the RTL of e09acc2 and the
flow of 2f1342d) laid out the slice to its GDS, views and whole
sign-off, which fails on router markers in its port strip and on 25.5 ps
of setup, with hold met; the top of run 35 routed to 1 router marker and
was in its post-route rounds when this was written, so the top has no
GDS or sign-off on the new RTL yet. Run 34 (`runs/34_lz4_token_reads.rst`) did the same for the
slice on 027c3b3. Every top figure in the table below, and every layout
figure that names no run after 31, is of the RTL before 9e43a0a. The bench, mutants
and coverage rows give both.

The bench, mutants and coverage figures come from the clean-clone CI run of
commit 954efc9, whose RTL is the frozen RTL. The top's RTL changed after
the freeze at b14faa6, for a report (`runs/README.rst`, RTL freeze); on
it `signoff run signoff/sce_top.toml --only design,bench,coverage,mutants`
gave the same figures (run 25), and the landing's CI runs them again. The bench figures are those that
`signoff` reads from the twelve runs. Layout figures come from the run
records in `runs/`, each on the RTL that its record names
(`runs/README.rst` has the table); the routed slice of run 22 came from
the flow of commit 824e00a with the GDS reader of 5f50f6f, and the top of
run 22t from the flow of commit cccdee1. Run 23 rebuilt both levels from
an empty build folder on commit 37e8bb3, to the slice's tree and the top's
repaired global routes. Run 24 (`runs/24_gate_runs_slice_clock_routes_top_eco.rst`)
built them again from an empty folder on commits 38c380f to 3e885a7: the top
through its detailed route and post-route stage on the slice's tree views,
the slice to its global routes, where it stopped. Run 25 took the slice
from its tree to its routed database, GDS and a whole sign-off run on
commits 5631fe9 to 899f8a5 (`signoff run` on 899f8a5), and ran a trial of
the top on the RTL of b14faa6 and the constraints of 3ecb9db to its
repaired global routes, on the slice's tree views. Run 26
(`runs/26_top_routed_new_rtl.rst`) routed that top on run 25's slice views
on commits 6657036 to f8a5175, to its post-route stage and GDS, and ran
its whole sign-off on 2b46b41's checkout (the GDS streamed before that
commit). Run 27 (`runs/27_clean_build_tree_fixes.rst`) is `make signoff`
from a clean checkout, with the slice's tree stage changed in commits
e9e1a63, 588bda8 and ca6081b; it had taken the slice to its GDS and
views and the top into its post-route stage when this was written. Run
27's slice (its databases copied into the main build folder) had its
whole `signoff run` on commit 74c071d's checkout. Run 28
(`runs/28_top_grid_and_abstract.rst`) rebuilt the top on that slice from
its floorplan, with the top grid of 74c071d and the abstract and rail
stacks of f0afd2e; the own checks' fixes of f4646f6 were run on run 25's
slice and run 26's top. The machine was then replaced and the build
folders of runs 27 and 28 were lost. Run 29 (`runs/29_clean_signoff.rst`)
is `make -j 2 signoff` from a clean checkout in a build folder of its own
at eight threads, started on commit feb176a and taken onto 52574a0 (the
slice's second post-route round) when its slice route began; the
whole sign-off of each level in it ran on 52574a0's checkout, the top's
in the session after the one that began its post-route rounds. Run 31
(`runs/31_slice_round_trial.rst`) repeats the slice's post-route rounds
on a scratch copy of run 29's routed slice, with the change of commit
ccda5a0, and runs four of sign-off's checks on the result. Placement figures use ideal clocks and
the SRAMs' typical-only views, and the top uses the slice's views from the
clock tree database of run 21, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | twelve runs pass, under 40 s together | on 3fa97d5 (the RTL of b29c39b, with the errors run's two failing sequence bitstreams in blocks of Huffman literals): 12 of 12 pass under `signoff` at both levels, in 26.4 s (slice) and 26.6 s (top) of RTL simulation with the two levels' checks run side by side, 12 of 12 in 22.5 s in `tests/bench/run.sh`, and the ten regression runs pass in 24.9 s (`make regress`); on e09acc2: 12 of 12 pass under `signoff` on the slice (22.8 s of RTL simulation, run 35), 12 of 12 in 16.5 s in `tests/bench/run.sh`, and the ten regression runs pass in 21.2 s (`make regress` on 4df297a); on 027c3b3: 12 of 12 pass under `signoff` at both levels, in 20.6 s (slice) and 22.4 s (top) of RTL simulation (22.4 s and 21.9 s with the longer errors and config_reset runs of b0f314c), and the nine regression runs pass in 18.9 s (`make regress` on the RTL of 027c3b3); on 9e43a0a: 12 of 12, 20.2 s together in `tests/bench/run.sh`; before it: 35.3 s (top) and 36.9 s (slice) of RTL simulation under `signoff` | `make -j 2 ci-function`, `tests/bench/run.sh` and `make regress` from a clean checkout of 3fa97d5; `signoff run --only lock,design,bench,coverage,mutants` on 19348f3 and b98b63a, `make ci-function` on 027c3b3, `make regress` on 19348f3; CI at 954efc9 |
| Literals per cycle | at least 0.95 | 0.912; the decoder's loop takes 8,194 cycles for the 8,192 literals, and the first block's Huffman table (594 cycles) and the last block's output (113) take most of the other 790 | bench run `test=literals`, run 19 (`runs/19_slice_rates.rst`) |
| Sequences per cycle | at least 0.95 of 1/3 | 0.250 (0.75 of 1/3); the 1,000 sequences take exactly 3,000 cycles, and the two blocks' FSE table builds take 908 of the other 1,000 | bench run `test=sequences`, run 19 (`runs/19_slice_rates.rst`) |
| LZ4 tokens | 1 every 3 cycles per slice, at least 0.95 of that rate (3.16 cycles a token) | on 027c3b3: 2.92 and 3.01 cycles a token with 0 or 1 literal (`lz4_token_rate`), 2.85, 2.74 and 2.75 with literal runs of 2 to 8, 9 to 14 and 15 to 20 (`lz4_literal_rate`); 4.39, 8.59 and 9.64 with those runs on 9e43a0a. Where a token's literals or match need more than one copier chunk, the copier sets the rate (3.61 cycles a token with runs of 30 to 36 on a scratch case, not a committed test) | regression runs `test=lz4_token_rate`, `test=lz4_literal_rate` |
| Copy rate (`copy_bytes_per_cycle` / `COPY_BYTES`) | at least 0.95 | 15.858 / 16 = 0.991 | bench run `test=workload` |
| Context swap | at most 300 cycles | 264 cycles (`SWAP_MAX`) in the workload run, and at most 270 in swap8; the slice unit bench's worst swap case reaches the counter's 1,023. These swaps can exceed 300 cycles (Table rebuild, Meeting the bound): into Huffman literals with their own tree while the stream's FSE tables are restored, up to 645 with tables of accuracy 6 and 781 with tables of accuracy 9 and 8; into blocks of 1 and 11 sequences with their own tree that repeat the literal length table, up to 781; these figures hold when the block is whole in the staging ring by the time its header is read, and a swap into a block that is still arriving, as at an idle slice, also counts the rest of its arrival, which the input sets; into raw or RLE literals with large FSE tables to restore, up to 3,129 (the counter saturates at 1,023) | bench runs `test=workload`, `test=swap8`; `tests/unit/slice/run.sh` |
| Output rate | 32 bytes a cycle | 19.875 bytes a cycle on 9e43a0a (20.0 before it) | bench run `test=backpressure` |
| Clock, slice | 850 MHz (1.176 ns) at SS, placed within 60 ps | run 36 on the slice RTL of e09acc2 with the flow of cdf272e: placed -87.0 ps, -44.2 ps after the tree, -25.8 ps and hold +10.0 ps on the repaired global routes, in its detailed route when this was written; run 35 on e09acc2: placed -87.0 ps, -51.8 ps and hold -51.7 ps (the `rst_n` input) on the repaired global routes, routed with 134 markers, -25.5 ps and hold +2.6 ps (SS) and +2.2 ps (FF) after two post-route rounds; whole sign-off: hold met at every corner and mode, setup -25.5 ps at SS (20 endpoints, 0.25 ns in all); run 34 on 027c3b3: placed -54.7 ps, +2.5 ps and hold -2.2 ps on the repaired global routes, routed with no marker, +0.9 ps and +0.1 ps after two post-route rounds; whole sign-off: setup met at every corner and mode, hold -3.6 ps at SS and -2.8 ps at FF on input port paths (4 and 11 endpoints); before it: placed setup WNS -24.3 ps, TNS -0.59 ns, hold -16.4 ps on the frozen RTL; -41.0 ps after the tree and -6.8 ps (hold +2.8 ps) on the repaired global routes; routed, sign-off reads -128.0 ps setup (56 endpoints) and -10.7 ps hold (run 22); run 25, routed after one post-route round: sign-off reads -117.1 ps setup (185 endpoints, worst a port path in the crowded port strip) and -21.3 ps hold at FF (32 endpoints); run 27 (clean build, new tree stage): -32.0 ps and +0.8 ps after the tree, -11.0 ps and +10.0 ps on the repaired global routes, -17.8 ps and -7.4 ps on the detailed route's extraction; whole sign-off on its final database: -136.3 ps setup at SS (17 endpoints, 0.54 ns in all), -24.7 ps at TT (1 endpoint) and -4.7 ps hold at FF (9 endpoints); run 29 (clean checkout, the same stages, then a second post-route round): the flow reads -65.1 ps and +0.1 ps, and whole sign-off -62.9 ps setup at SS (3 endpoints, the port path blk_data[151]) and -2.1 ps hold at FF (3 endpoints, port paths); run 31, a trial on a scratch copy of run 29's routed slice with the post-route rounds of commit ccda5a0 (infinite capacity in their incremental global route): sign-off's `slack` reads +3.4 ps setup at SS and -3.6 ps hold at FF (5 endpoints, port paths), with 15 router markers left | runs 21, 22, 25, 27, 29, 31, 34, 35 and 36, `runs/29_clean_signoff.rst`, `runs/31_slice_round_trial.rst`, `runs/34_lz4_token_reads.rst` |
| Clock, top | 850 MHz (1.176 ns) at SS, placed within 60 ps | on the 252-row spine: placed +3.3 ps (run 22t); run 24, after the post-route stage on the slice's tree views: -58.9 ps and +0.1 ps; run 26, on the RTL after b14faa6 and run 25's routed slice views, after one post-route round whose route ran again from the guides: the flow reads -82.8 ps (two slice scan outputs) and -37.0 ps, and whole sign-off -5.9 ps setup on 6 endpoints, -71.1 ps on two scan outputs timed in function mode and -37.0 ps hold at FF; run 27 (clean build, on run 27's slice views): placed +1.5 ps, +2.8 ps and +10.0 ps on the repaired global routes, -12.9 ps and +0.8 ps after two post-route rounds (109 router markers); run 29 (clean checkout, on run 29's slice views): placed +1.5 ps, -1.9 ps and +10.0 ps on the repaired global routes, -11.4 ps and -0.2 ps after two post-route rounds; whole sign-off -11.4 ps setup at SS (12 endpoints, 61.2 ps in all) and -0.2 ps hold at FF (2 endpoints) | runs 22t, 24, 26, 27 and 29 |
| Slice cells | 50,000 planned; sign-off's size check allows 1.5 times | 81,244 after synthesis of e09acc2 and 76,934 counted by the size check (run 35, at most 75,000); 81,319 after synthesis of 027c3b3 and 77,015 counted (run 34); 79,729 after synthesis of 9e43a0a (run 32); 77,558 after synthesis of the frozen RTL; 73,502 counted by the size check (at most 75,000) | run 20; `signoff run --only size` on 49163c8 |
| Top cells | 24,000 planned; sign-off's size check allows 1.5 times | 45,823 after synthesis; 45,154 counted by the size check (limit 36,000) in run 18s, 45,388 on run 29's routed top | runs 18s and 29 |
| Slice utilization | 46% | 46.0% at the floorplan | run 20 |
| Channels between slices | at most 12 um | 10.04 um; the spine is 68.04 um (DR-18) | runs 4 and 22t |
| SLVT share | at most 35% of cells | 21.4% (slice, routed, run 25) and 12.7% (top, run 26's routed database); run 29's final databases: 22.4% (slice) and 12.7% (top) | `make physical-figures`, runs 25, 26 and 29 |
| Slice routing | no overflow, routed | run 25: routed with GDS; global route overflow 0; ten passes to 1,058 markers and 617 after the post-route stage, 539 of them in one 20 um window of the port strip that holds 466 pins and 529 hold buffers; sign-off's `routing`, `lvs` (51 shorts) and `drc` (34 markers in 4 rules) fail there; run 27, with the SRAM clock pins behind leaf buffers of their own and the scan chains stitched by clock leaf: global route overflow 0, ten passes to 6 markers (M4 shorts at one bank's pin edge), 0 after its post-route round; sign-off's `routing`, `lvs` and `drc` (69 windows drawn) find nothing beyond their stale pending rows; run 29: the same route (6 markers), 0 after each of two post-route rounds, and sign-off's `routing`, `drc` and `lvs` pass | runs 22, 25, 27 and 29 |
| Top routing | no overflow, routed | run 24: eight passes to 113 markers and 8 after its post-route stage (slice tree views); run 26: global route overflow 0, nine passes to 305 markers, 153 after its post-route round, and a GDS with run 25's slice merged in, in which the four flipped slices stood out of place (sign-off's drc and lvs; `gds.py` fixed in 2b46b41, not yet checked); sign-off's `routing` finds 11 via markers; run 27: global route overflow 0, 383 markers after nine passes, 109 after two post-route rounds (its build folder was lost before its sign-off); run 29 (clean checkout, run 28's grid): global route overflow 0, nine passes to 533 markers, 359 of them with a supply net at the rail stacks under the M7 pairs every 5.4 um; 393 and 255 after its two post-route rounds (the first routed every net again after three stops on DRT-1231), and sign-off's `routing` finds 246 markers, 166 with VDD or VSS, most in the spine at x = 650 to 700 um and 300 to 350 um, and `lvs` 14 shorts | runs 24, 26, 27 and 29 |
| Mutants | 26 of 30 and 14 of 20 | on 3fa97d5: slice 30 and 18 (survivors 101 and 111), top 28 and 16 (`make -j 2 ci-function`); on cdf272e (the top's port reset copy of b29c39b), the top: 28 and 16 (`signoff run --only lock,design,bench,coverage,mutants`); on e09acc2, the slice in run 35's sign-off: 30 and 17 (a new control survivor, 95, in the FSE builder's row padding, beside 101 and 111; since 93791b6 the `swap8` run fails on a hand-made copy of that mutant, and sign-off's mutants check on 3fa97d5 catches it); on 027c3b3 with the bench of b0f314c: slice 30 and 18, top 28 and 16 (both pass; the survivors and why no run catches them are in `doc/verification.rst`, Known limits); with the bench of 027c3b3: slice 28 and 16, top 28 and 16; on 9e43a0a: the same; before it: slice 28 and 17, top 28 and 16 | `signoff run --only lock,design,bench,coverage,mutants` on b0f314c (the bench's branch, RTL of 027c3b3) and on 19348f3 and b98b63a, `make ci-function` on 027c3b3; CI at 954efc9 |
| Coverage | 90% of lines and branches | on 3fa97d5: top 96.1% and 94.7%, slice 95.4% and 94.1%; on cdf272e: top 95.8% and 94.5%; on e09acc2: slice 95.1% and 93.7% (run 35); on 027c3b3: top 95.4% and 94.0%, slice 94.6% and 93.2%; on 9e43a0a: top 95.3% and 93.9%, slice 94.5% and 93.0%; before it: top 95.5% and 94.1%, slice 94.7% and 93.3% | as for mutants |
| Four-state reset simulation | no control output unknown | none of 121 unknown in 408 cycles after reset | `make xsim` on the frozen RTL (49163c8) |
| Static IR drop | 3% per rail at 1.25 times the workload | own map on run 25's routed slice with sign-off's workload power and the SRAMs at the requirement's figures (commit 9af0817): 1.35% (VDD) and 1.39% (VSS) against its 1.0% slice budget; on run 26's top (commit f4646f6, each slice copy at the slice's 71.25 mW): 6.81% and 7.22% against 2.0%; on run 28's placed top with the new grid and estimated cell power: 1.96% and 1.92%; sign-off's `ir` reads 0.95% and 1.16% on run 27's slice against 0.8% (the same on run 29's), 5.52% and 5.83% on run 26's top against 1.6%, and 1.21% (VDD) and 1.18% (VSS) on run 29's routed top with the grid of run 28, which passes | `make ir-map`, runs 25 to 29 |
| Sign-off | SIGNOFF PASS at both levels in both modes | run 36: no sign-off run, its layout had not finished; slice, run 35 (`make -j 2 signoff` from a clean checkout of e09acc2 with the flow of 2f1342d, whole): SIGNOFF FAIL, 18 checks pass (bench, coverage, mutants, gatesim, equiv, crossings, grid, power, macros, placement among them); slack fails on setup (-25.5 ps at SS, 20 endpoints) with hold met everywhere, routing, drc and lvs (22 shorts) on the router's markers in the port strip beside the `fill_data` pins, and record on the new figures (not recorded, since the layout fails); size (76,934 cells), rtl, ir (1.02% and 1.14%), clocks (port skew 105.3 ps) and electrical (2 slew pins) open on their pending rows; slice, run 34 (`make -j 2 signoff` from a clean checkout of 027c3b3, whole): SIGNOFF FAIL, 21 checks pass (routing, drc, lvs, gatesim 24 of 24, bench, coverage, mutants, equiv, crossings, grid, power, macros, placement among them); slack fails on hold (-3.6 ps at SS, -2.8 ps at FF, input port paths) and on the old setup row that nothing fails under any more (since removed), size on 77,015 cells against 75,000, record on the new figures (not yet recorded); clocks (port skew 79.0 ps), electrical (3 slew pins), ir (1.17% and 1.11%) and rtl open on their pending rows; the top of run 34 was in its detailed route when this was written; slice, run 29 (`make signoff` from a clean checkout, whole, on 52574a0): SIGNOFF FAIL, 21 checks pass (routing, drc, lvs, gatesim 24 of 24, bench, coverage, mutants, equiv, crossings, grid, power among them); slack (-62.9 ps, -2.1 ps), clocks (port skew 83.9 ps), electrical (14 slew pins), ir (0.95% and 1.16%) and rtl open on their pending rows, and record fails on the setup figure (since recorded); lock was not applicable in that run's folder and passes in a run of its own on the same checkout; slice, run 27 (whole, on 74c071d's checkout): SIGNOFF FAIL, 19 checks pass; slack, clocks (port skew 83.9 ps), electrical (25 slew pins) and record fail (record since written), ir (0.95% and 1.16%) and rtl open, and routing, drc and lvs fail only on their pending rows, which nothing fails under and which are now removed; slice, run 25: SIGNOFF FAIL, 18 checks pass; top, run 26, whole on its routed database and GDS: SIGNOFF FAIL, 19 checks pass (bench, coverage, mutants, gatesim 24 of 24, equiv, rtl, crossings, grid, placement, power among them), and ir, drc, lvs, clocks (port skew 78.8 ps, clock slew 68.3 ps), levels and record fail (record since written: 559.77 mW), size, routing, slack, electrical and goals open (`signoff/pending`); top, run 29 (`make signoff` from a clean checkout, whole, on 52574a0): SIGNOFF FAIL, 19 checks pass (bench, coverage, mutants, gatesim 24 of 24, equiv, rtl, crossings, grid, placement, power, macros, lock among them); slack (-11.4 ps, -0.2 ps), routing (246 markers), lvs (14 shorts), drc (7 markers in 2 rules), size (45,388 cells) and goals (the literal and sequence rates) stand open on their pending rows and levels on the slice's FAIL; ir, clocks and electrical fail only on pending rows of run 26 that nothing fails under any more (since removed), and record on its figures, which `signoff run signoff/sce_top.toml --only bench,size,placement,routing,power,slack,exceptions,goals,record --record` has since written to `runs/signoff.csv` from the same databases (the same setup, hold and power figures, 556.29 mW) | runs 25, 26 and 29 |

`COPY_BYTES` is 16. The first synthesis of the slice at 32 counted 138,469
cells, and 16 is the value in the allowed range of 16 to 32 that comes nearest
to the planned 25,000 cells a slice.

## What is closed and what is open

The design is not signed off. RTL freeze is declared at commit 49163c8:
later RTL changes need a reason from a report, a review finding or a
failing test (`runs/README.rst`, RTL freeze).

Closed:

- The ten regression runs pass on the RTL of e09acc2 (`make regress`).
  Seven failed on the RTL before 9e43a0a, `lz4_literal_rate` and
  `lz4_long_literals` on the RTL of 9e43a0a, and `fse_low_symbols` on
  the RTL of 027c3b3.
- The interface, specification, integration notes and review table
  (`doc/`), with findings DR-01 to DR-20.
- The Python reference model, checked against the `zstandard` and `lz4`
  packages, and the generated test cases in `tests/cases/`, which give every
  slice the same mix of tables and streams.
- The RTL of every unit at full size, frozen, and the self-checking
  testbench, whose twelve runs pass on it.
- Mutants and coverage at both levels, in CI.
- The four-state reset simulation.
- Slice timing at placement on the paired bank plan: -24.3 ps on the frozen
  RTL with the ports spread over M3 and M5 (run 21), with the fill write
  registered ahead of the banks (`runs/18_slice_fill_write.rst`).
- Top timing at placement (+3.3 ps) on the 252-row spine (run 22t).
- Global routing without overflow at both levels (runs 21 and 22t).
- Detailed routing at both levels: the slice in ten passes to 210 markers,
  then its post-route stage, DEF, GDS and views from the routed database
  (run 22); the top in eight passes to 53 markers on the 252-row spine
  (run 22t). Neither level's routes are clean, so this closes the stages,
  not their results.
- The first whole `signoff` run on the routed slice (run 22), and a
  second on run 25's routed slice; its misses are open below. The routed
  slice passes `gatesim` (24 of 24 runs) and `structure` (run 25).
- The global route stages of the slice end again: each repair runs inside
  its incremental route and only its new and resized cells are
  legalized (run 25).
- Both levels have a GDS (run 25): the slice's from its routed database,
  the top's from run 24's routed top with the slice merged in.
- Repair after the tree and on the global routes, in a stage of its own
  (`groute_repair`): the slice reaches -6.8 ps setup and +2.8 ps hold on
  its global routes on the frozen RTL (run 21).
- The logic checks on the synthesized netlists at both levels, apart from
  the slice's `rtl` (run 18s, below).
- A routed top on the RTL after b14faa6, with its GDS and a whole sign-off
  run, and flat timing of the engine on both routed levels (run 26); the
  figures are open below.
- The slice's detailed route without a router marker, on the clean build
  (run 27), and with it sign-off's `routing`, `drc` (69 windows drawn) and
  `lvs` on the slice, the clock leaves' fanout and the clock slew.
- The own checks' faults found on run 26: flat timing now takes the port
  budgets from the registers' mean clock arrival, and the IR map gives the
  top a figure (commit f4646f6).

- Both levels routed to GDS by `make -j 2 signoff` from a clean
  checkout, with a whole sign-off run of each (run 29). At the top, the
  IR drop (1.21% and 1.18% against 1.6%), port skew, slew, clock slew and
  the scan outputs' setup pass there.
- The scan shift through all 40 chains and the floorplan and clock
  figures on run 29's final databases (`make scan-sim physical-figures`
  in run 29's build folder).

Open (see `signoff/pending`, `doc/design_review.rst` and `runs/`):

- Neither level is signed off on the current RTL, and neither has a
  layout of it that has finished: run 36 (`runs/36_port_clocks.rst`,
  `make -j 2 signoff` from a clean clone of cdf272e) had taken the slice
  to its detailed route when this was written, and its top had not
  started. The last layout of both levels that finished, with GDS and a
  whole sign-off of each, is run 29's, of the RTL and flow of 52574a0,
  before the mends of 9e43a0a, 027c3b3 and e09acc2; the last slice that
  finished is run 35's, of the RTL of e09acc2 and the flow of 2f1342d,
  below. Run 36's slice brings its port registers to the mean clock
  arrival on the global routes before the tree stage's repair
  (`flow/scripts/port_clocks.tcl`): on run 35's tree, 106 port registers
  lay more than 58.8 ps after the mean on the global routes, where the
  branch that reaches the port strip runs round the banks and the M6
  bands, and each late input register took a chain of hold buffers. With
  the moves the global route stage inserted 1,905 hold buffers against
  3,469, and the repaired global routes read -25.8 ps of setup (TNS
  -0.20 ns) with hold met, against run 35's -51.8 ps and -51.7 ps.
  Its detailed route had 3,437 markers after the seventh of its ten
  passes (run 35: 571), when the session ended: none in the port strip,
  3,272 in the channel between the bank rows at x = 80 to 100 um, y = 60
  to 80 um, among 401 hold buffers whose chains start at the `blk_data_q`
  port registers, which the moves brought from up to 80 ps after the mean
  to about the mean, so that the paths they launch lost that margin. The
  next layout has to keep that margin for the registers that launch into
  the staging ring (`runs/36_port_clocks.rst`).
  A trial of the top on run 36's slice tree views (not a sign-off layout)
  reached -76.8 ps after its tree and -158.3 ps on its repaired global
  routes, at a slice scan output and at the `fill_last` input; the
  output ports `spill_valid` and `fill_req_valid`, which the spill and
  fill unit now opens with a reset copy of their own (commit b29c39b),
  no longer lead. Its repair stage after the global routes stopped inside
  the setup repair's incremental route with GRT-0228 (an edge usage of
  65535, a count wrapped below zero), and, tried with infinite capacity
  in those routes, inside the hold repair with GRT-0232; the flow keeps
  its incremental routes as they were, and this stop is open for the
  top. Run 35
  (`runs/35_fse_spread_hold_reference.rst`) routed the slice with 140
  router markers after its two post-route rounds, all at x = 80 to
  110 um in the port strip beside the `fill_data` pins, where 381 hold
  buffers and 86 input buffers stand in 12 um of strip beside 95 pins
  (run 34 routed the same strip clean, run 33 left 143 markers there).
  Its whole sign-off fails on those markers (routing, drc, lvs), on
  setup (-25.5 ps at SS, 20 endpoints) and on figures not recorded, with
  size, rtl, ir, clocks and electrical open on their pending rows. Hold
  is met at every corner: the post-route rounds now read the constraints
  between two reads of the SPEF, so that the port budgets refer to the
  same register as in sign-off, and repair to 2 ps (commit 2f1342d).
  A trial of run 35's slice from its tree stage whose hold repairs
  could use the kit's delay cells (HB1xp67 to HB4xp67, which the
  platform bars) held 141 hold cells in that part of the strip against
  370 and routed to 6 markers, none in the strip, against 134; but its
  first post-route round, whose hold repair may give setup for hold,
  took its setup from -57.4 ps to -163.8 ps (TNS -4.04 ns), so the flow
  did not keep the change (merged at ab89f59, reverted at 99476b6; run
  35, trial). The top of run 35 routed to 1
  marker (run 29: 533), with the rail stacks two cuts wide, and was in
  its post-route rounds when this was written: -125.3 ps on its repaired
  global routes (the worst paths on the output ports `spill_valid` and
  `fill_req_valid`), -95.6 ps on its route's extraction and -55.0 ps
  (TNS -1.43 ns) after the first round's repair.
  On run 34's top, which missed on the same paths, their gate took the
  spill and fill unit's reset copy through the inverted reset's buffer
  tree, about 150 um west of the register and back to the east edge.
  The slice's data inputs have a minimum delay of 20 ps (commit
  1e8ea5e, the least clock-to-output of the driving column stage
  register), and its input registers stand on the main tree (commit
  8dbefba), after run 32's global routes ended at -352.3 ps on input port
  hold chains (`runs/32_repaired_rtl.rst`). The plan's early input
  registers are given up with it, so the project's clock check is
  expected to fail its boundary item. Run 33 (the RTL of 9e43a0a, the
  same flow) routed to 156 markers, most in the `fill_data` port strip,
  and was stopped (`runs/33_slice_route_main_tree_inputs.rst`). The
  top's rail stacks are two cuts wide (commit b98b63a): a trial of the
  top on the old RTL then routed to 1 marker, against run 29's 533, and
  its own IR map with estimated power read 1.90% and 1.68% against 2.0%.
- The slice counted 81,244 cells after synthesis of e09acc2 and 76,934
  in sign-off's size check (run 35), against 75,000; the frozen RTL
  counted 73,502 there, and the ring descriptors' held bytes and the LZ4
  token reads added most of the rest.
- LZ4 tokens whose literals or match take the copier more than one chunk
  run at the copier's rate, not at one every 3 cycles (3.61 cycles a token
  with runs of 30 to 36 literals on a scratch case).
- Sign-off on run 29's routed slice (clean checkout) fails
  (`signoff/pending`): setup -62.9 ps at SS on 3 port paths
  (blk_data[151]), hold -2.1 ps at FF on 3 port paths, 14 slew misses
  at SS (the worst at a wire buffer that the first post-route round
  added), 254 port registers over the port skew limit at SS (83.9 ps),
  and 0.95% and 1.16% of IR drop against 0.8%, worst at the BUFx8
  buffers that drive the SRAM clock pins. Its routing, DRC and LVS are
  clean. A post-route round's estimate read better than the extraction
  after its route (+0.5 ps against -136.3 ps) because the round's
  incremental global route takes every routed wire off its resources and
  sends the round's nets far round the crowded copier region
  (`runs/31_slice_round_trial.rst`). Commit ccda5a0 gives that route
  infinite capacity; on a scratch copy of run 29's routed slice its two
  rounds then reached +3.4 ps setup and no slew miss in sign-off's
  checks, with hold -3.6 ps on port paths and 15 router markers at bank
  2's pin edge (run 31). `make` has not rebuilt either level with it. The
  port hold budget against the input branch's clock is still open
  (DR-20). The worst setup path ends at a port register that the placer
  put 74 um above its pin; 315 of the slice's 1,144 top-level flops stood
  above the 13 um port strip. Run 30 moved the port registers that
  global placement leaves above the strip into it (commit 27cbb50,
  `flow/scripts/port_registers.tcl`): placement read the same (-25.4 ps,
  hold -4.7 ps), but on the global routes setup read -142.1 ps and hold
  -67.0 ps after repair, against run 29's -44.5 ps and +10.0 ps, so the
  move is now off (`PORT_REGISTERS=0`): the registers next to their pins
  leave input ports no wire to cover hold against a minimum input delay
  of 0, and the hold repair chained up to eleven buffers on input paths
  that have 30% of the period (`runs/30_slice_port_registers.rst`).
- The top of run 29 (`make -j 2 signoff` from a clean checkout, on run
  29's slice views, with run 28's grid and abstract) is routed with a GDS,
  and its whole sign-off fails (`runs/29_clean_signoff.rst`,
  `signoff/pending`): setup -11.4 ps at SS on 12 endpoints, hold -0.2 ps
  at FF on 2, 246 routing markers and 14 LVS shorts (one joins VDD, VSS
  and two clock leaf nets), 166 of the markers with a supply net, most in
  the spine at the rail stacks under the M7 pairs every 5.4 um;
  sign-off's DRC, on 713 of the die's 3,564 windows, finds 6 M4.S.2 and 1 V5.S.1-2-3 markers, all in the spine at x = 652 to 653 um, where run 26's GDS had 10 failing rules and 90,685 V6 spacing markers. The denser grid brought sign-off's
  IR drop from 5.52% and 5.83% (run 26) to 1.21% and 1.18%, within 1.6%,
  and port skew, slew, clock slew and the scan outputs' setup now pass.
  So M7 at 5.4 um stays for the drop, and its rail stacks in the spine
  are the routing problem to solve next (fewer stacks where the spine's
  signal wires cross, or the spine's M2 to M4 kept clear of them). The
  post-route rounds' repairs read better than their extraction here too
  (-12.2 ps against -40.3 ps in round 1), and each round's route stopped
  on DRT-1231 at pins that the round had not touched, so the first
  round routed every net again (100 minutes).
- The top's spine is 68.04 um, not the plan's 30 um: the global router
  keeps the four buses in the spine and does not take them into the M6
  bands that the slices reserve for them (DR-18, run 22t).
- `make signoff` from a clean checkout: run 29 built both levels to
  GDS and ran the whole sign-off of each (above); its own checks' scan shift (40 chains), four-state reset simulation and floorplan and clock figures pass on its final databases; the IR map passes the top (1.65% and 1.57% against 2.0%) and fails the slice (1.65% and 1.95% against 1.0%, at the BUFx8 buffers of the SRAM clock pins); flat timing of the whole engine fails in all four sessions (setup -139.0 ps at SS and hold down to -74.7 ps at output ports, against the engine-wide reference, and boundary hold into the slices -10.8 ps and -16.6 ps at FF; `signoff/pending`).
- Literal and sequence rates, the output rate and the swap bound for the
  swaps that the Context swap row lists. Both decode loops run at their
  stated rates, and the bench's span also holds each block's table builds
  (run 19). On the bench's cases the sequence bound needs the next block's
  tables built while a block decodes and faster FSE builders, which changes
  the architecture. The literal bound needs more than a faster Huffman
  table build, because the table's 256 row writes, the stream switches,
  the block turnaround and the last block's output already take more than
  the 431 cycles it leaves.
- The top has 45,823 cells against the 36,000 that the size check allows,
  after three reworks. The column stages and the two receive buffers
  (12 and 11 slots since 9e43a0a, 10 before) alone hold about 21,000 (`runs/07_top_synthesis_rework.rst`).
- The project's own checks (`make own-checks`, `doc/verification.rst`)
  on run 29's final databases and sign-off output: the scan shift (40
  chains) and the physical figures pass. The IR map fails the slice at
  1.65% and 1.95% against 1.0% and passes the top at 1.65% and 1.57%
  against 2.0%. Flat timing fails all four sessions: setup -139.0 ps at
  SS in function mode and hold down to -74.7 ps on port paths, which the
  engine-wide reference of the registers' mean clock arrival judges later
  than sign-off of the top does (hold -62.1 ps at FF in function mode and
  -25.6 ps in shift mode there), and boundary hold into the slices at FF
  (DR-11: -10.8 ps in function mode and -16.6 ps in shift mode; run 26
  read -18.4 ps and -10.2 ps).
- The slice is synthesized with its flops stored inverted (`INVERT_FLOPS`).
  On its synthesized netlist sign-off's `rtl` check finds all 590 outputs
  different from the RTL, because it pairs each flop with the RTL's register
  of its name and compares the stored value, and it has no setting for
  inverted registers. Synthesized with plain flops, `synth -nofsm` (five
  state machines had been recoded one-hot) and `synth -nordff` (registers
  folded into the sequence tables' ROMs), every item of the check passes
  (`runs/21s_rtl_check_synthesis.rst`). The flow has not adopted those
  settings, which change the netlist and were neither placed nor timed.
  `equiv` passes, but only compares the netlist with itself until a layout
  exists. The top, whose flops are plain, passes `rtl`
  (`runs/18s_netlist_checks.rst`).
- `signoff`'s mutants check builds the bench from the Verilog that Yosys
  writes, and Verilator reads a part-select write with a variable base in it
  as a write to slot 0. The RTL avoids that construct
  (`runs/07_mutants.rst`).
- Yosys writes a hardened block's local parameters and genvars as overrides
  on its instances, which OpenSTA cannot read. The top's synthesis removes
  them (`flow/scripts/synth.tcl`).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, rumur (for `make model`), Python 3 with the `zstandard`, `lz4` and
`pytest` packages, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Running

| Command | What it does |
|---|---|
| `make -j 3 ci` | The test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the ten regression runs, the slice through placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | The Murphi protocol models (outside CI) |
| `make slice-place`, `make top-place` | The flow by stage up to placement; `-cts`, `-groute`, `-route`, `-final` and `-gds` go on at each level; see `doc/physical.rst` |
| `make -j 2 signoff` | Both levels to GDS, `signoff run` on each (the slice's beside the top's flow), and the project's own checks; run 29 ran it to the end from a clean checkout (about 12 hours of wall time at eight threads, over two sessions) |
| `make slice-netlist-checks`, `make top-netlist-checks` | Sign-off's logic group on an unplaced database of each level's synthesized netlist (the top with `ABSTRACT_SOURCE=floorplan` before the slice is placed); `structure` fails the unstitched scan ports |
| `make own-checks` | The project's own checks: scan shift, four-state reset simulation, flat timing, floorplan and clock figures, IR map |
| `bash tests/bench/run.sh` | The twelve bench runs outside `signoff` |
| `make regress` | The ten regression runs of the same bench (also in CI) |
| `python3 tests/cases/generate.py` | Rebuilds the test cases |

CI runs `.ci/run`, which installs what the checks use and calls `make -j 3 ci`. A clean clone with an empty HOME took 19 minutes at 51c4ce1.
