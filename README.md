# Cuyo-SCE

Cuyo-SCE is a Zstandard and LZ4 stream decompression engine for ASAP7 at
850 MHz. Compressed blocks arrive on a 256-bit AXI4-Stream, are decoded in one
of eight identical hardened slices (`sce_slice`, 21 SRAM macros each), and
leave on a second 256-bit AXI4-Stream. The top (`sce_top`) keeps a directory of
64 streams, dispatches blocks, collects the output and moves window tails to
and from host memory over a spill and fill channel. The design is not signed
off.

![Routed slice](runs/sce_slice_route.png)

The picture is the routed slice's GDS of run 37 (`runs/37_port_lateness.rst`,
`make -j 2 signoff` from a clean clone, on the RTL of 7b23399), drawn by
`make slice-route-picture`: the SRAM macros (hatched, black boxes in the
GDS) and the routed standard cells around them. `runs/sce_top_route.png` is
the top's GDS of run 29 (`runs/29_clean_signoff.rst`), the last top that
finished, on the RTL of 52574a0.

## Targets and results

The RTL is that of commit 7b23399, which mends the last failing test
(`doc/verification.rst`, Regression runs, and the `errors` run). The
function figures below come from a clean checkout of 6533f16 (the same
RTL): `make -j 2 ci-function` for the bench, coverage and mutants at both
levels, the bench's own figures for the rates, and `make xsim`. Layout
figures come from the run records in `runs/` (`runs/README.rst` has the
table), each on the commit that it names.

The slice of run 37 (flow of ba93741) is routed with no router marker,
and its whole sign-off passes every check but size, `rtl` and IR drop,
which stand open on their pending rows (`signoff/pending`), and
electrical, which passes in every item and failed only on a pending row
that nothing failed under any more, since removed. Run 37's top on the
final slice views had started its detailed route when this was written,
so the last top with a GDS and a whole sign-off is run 29's, of
the RTL and flow of 52574a0, before the mends of 9e43a0a, 027c3b3,
e09acc2 and 7b23399. Top figures below are of run 29 unless the row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | twelve runs pass, under 40 s together | 12 of 12 at both levels, in 30.0 s (slice) and 29.9 s (top) of RTL simulation, with both levels' checks and a detailed route sharing the machine; the ten regression runs pass | `make -j 2 ci-function` on 6533f16; the bench that `tests/bench/run.sh` builds, on the RTL of 7b23399, for the twelve runs and the regression runs |
| Literals per cycle | at least 0.95 | 0.912; the decoder's loop takes 8,194 cycles for the 8,192 literals, and the first block's Huffman table (594 cycles) and the last block's output (113) take most of the other 790 | bench run `test=literals` (the loop's breakdown from run 19) |
| Sequences per cycle | at least 0.95 of 1/3 | 0.250 (0.75 of 1/3); the 1,000 sequences take exactly 3,000 cycles, and the two blocks' FSE table builds take 908 of the other 1,000 | bench run `test=sequences` (the breakdown from run 19) |
| LZ4 tokens | 1 every 3 cycles per slice, at least 0.95 of that rate (3.16 cycles a token) | 2.92 and 3.01 cycles a token with 0 or 1 literal, 2.85, 2.74 and 2.75 with literal runs of 2 to 8, 9 to 14 and 15 to 20. Where a token's literals or match need more than one copier chunk, the copier sets the rate (3.61 cycles a token with runs of 30 to 36 on a scratch case, not a committed test) | regression runs `test=lz4_token_rate`, `test=lz4_literal_rate` |
| Copy rate (`copy_bytes_per_cycle` / `COPY_BYTES`) | at least 0.95 | 15.858 / 16 = 0.991 | bench run `test=workload` |
| Context swap | at most 300 cycles | 264 cycles (`SWAP_MAX`) in the workload run, and at most 270 in swap8. Some swaps can exceed 300 cycles (Table rebuild, Meeting the bound): into Huffman literals with their own tree while the stream's FSE tables are restored, up to 645 with tables of accuracy 6 and 781 with tables of accuracy 9 and 8; into blocks of 1 and 11 sequences with their own tree that repeat the literal length table, up to 781; into raw or RLE literals with large FSE tables to restore, up to 3,129 (the counter saturates at 1,023). These hold when the block is whole in the staging ring when its header is read | bench runs `test=workload`, `test=swap8`; `tests/unit/slice/run.sh` |
| Output rate | 32 bytes a cycle | 19.875 bytes a cycle | bench run `test=backpressure` |
| Clock, slice | 850 MHz (1.176 ns) at SS, placed within 60 ps | placed -99.4 ps (TNS -1.97 ns), -18.6 ps and hold +0.9 ps after the tree, -18.5 ps and +10.0 ps on the repaired global routes, -11.9 ps and -13.7 ps on the route's extraction, and +8.7 ps and +2.1 ps after two post-route rounds and the slew and load round; whole sign-off: setup met at every corner and mode (+8.7 ps at SS), hold met (+0.9 ps, FF in shift mode), port skew 47.6 ps and clock slew 45.8 ps | run 37 |
| Clock, top | 850 MHz (1.176 ns) at SS, placed within 60 ps | run 29, on run 29's slice views: placed +1.5 ps, +10.0 ps hold on the repaired global routes, -11.4 ps and -0.2 ps after two post-route rounds; whole sign-off -11.4 ps setup at SS (12 endpoints) and -0.2 ps hold at FF (2 endpoints). Run 37's top on the slice's final views: -23.7 ps and hold +10.0 ps on the repaired global routes | runs 29 and 37 |
| Slice cells | 50,000 planned; sign-off's size check allows 1.5 times | 81,054 after synthesis and 76,775 counted by the size check (at most 75,000); the frozen RTL counted 73,502, and the ring descriptors' held bytes and the LZ4 token reads added most of the rest | run 37 |
| Top cells | 24,000 planned; sign-off's size check allows 1.5 times | 45,388 counted by the size check (at most 36,000) on run 29's routed top; the column stages and the two receive buffers hold about 21,000 | run 29 |
| Slice utilization | 46% | 46.0% at the floorplan | run 20 |
| Channels between slices | at most 12 um | 10.04 um; the spine is 68.04 um (DR-18) | runs 4 and 22t |
| SLVT share | at most 35% of cells | 22.4% (slice) and 12.7% (top) on run 29's final databases | `make physical-figures` |
| Slice routing | no overflow, routed | global route overflow 0; ten passes to 2 markers, 0 after each of the two post-route rounds and the slew and load round; sign-off's `routing`, `drc` and `lvs` pass | run 37 |
| Top routing | no overflow, routed | run 29: global route overflow 0, nine passes to 533 markers and 255 after two post-route rounds; sign-off's `routing` finds 246 markers (166 with VDD or VSS, in the spine at the rail stacks under the M7 pairs every 5.4 um), `lvs` 14 shorts and `drc` 7 markers in 2 rules. Run 35's top, with the rail stacks two cuts wide (b98b63a), routed to 1 marker but did not finish | runs 29 and 35 |
| Mutants | 26 of 30 and 14 of 20 | slice 30 and 18 (survivors 101 and 103), top 28 and 16; the survivors and why no run catches them are in `doc/verification.rst`, Known limits | `make -j 2 ci-function` on 6533f16 |
| Coverage | 90% of lines and branches | slice 95.5% and 94.1%, top 96.2% and 94.8% | `make -j 2 ci-function` on 6533f16 |
| Four-state reset simulation | no control output unknown | none of 121 unknown in 408 cycles after reset | `make xsim` on 6533f16 |
| Static IR drop | 3% per rail at 1.25 times the workload | slice 1.10% (VDD) and 1.14% (VSS) in sign-off's `ir`, against its 0.8% share of the drop, worst at a BUFx8 that drives SRAM clock pins (run 37); top 1.21% and 1.18% against 1.6% (run 29) | runs 29 and 37 |
| Sign-off | SIGNOFF PASS at both levels in both modes | slice, run 37 (whole, `--record`, on ba93741's checkout): SIGNOFF FAIL, 22 checks pass (slack, clocks, routing, drc, lvs, gatesim 24 of 24, bench, coverage, mutants, equiv, crossings, grid, power, macros, placement, parasitics among them); size (76,775 cells), `rtl` and `ir` are open on their pending rows, and `electrical` passes every item and fails only on its pending slew row, which nothing failed under and which has since been removed (`signoff run --only electrical` on 46fb152 then passed, 19 of 19 items). Top, run 29 (whole, on 52574a0): SIGNOFF FAIL, 19 checks pass; setup -11.4 ps, hold -0.2 ps, routing, lvs, drc, size and goals open on their pending rows, and levels on the slice's FAIL | runs 29 and 37 |

`COPY_BYTES` is 16. The first synthesis of the slice at 32 counted 138,469
cells, and 16 is the value in the allowed range of 16 to 32 that comes nearest
to the planned 25,000 cells a slice.

## What is closed and what is open

The design is not signed off. RTL freeze is declared at commit 49163c8, and
later RTL changes need a reason from a report, a review finding or a
failing test (`runs/README.rst`, RTL freeze).

Closed:

- The interface, specification, integration notes and review table
  (`doc/`), with findings DR-01 to DR-20.
- The Python reference model, checked against the `zstandard` and `lz4`
  packages, and the generated test cases in `tests/cases/`.
- The RTL of every unit at full size and the self-checking testbench, whose
  twelve runs and ten regression runs pass on it.
- Mutants and coverage at both levels, in CI, and the four-state reset
  simulation.
- Slice timing, clocks, electrical rules, routing, DRC and LVS in
  sign-off on run 37's routed slice, with no router marker, the port
  registers within the port skew limit (47.6 ps against 58.8 ps) and the
  clock slew at 45.8 ps against 60 ps.
- Both levels have been routed to GDS with a whole sign-off run of each by
  `make -j 2 signoff` from a clean checkout (run 29, on the RTL of
  52574a0). The top's IR drop, port skew, slew and clock slew passed there.
- The scan shift through all 40 chains, and the floorplan and clock figures,
  on run 29's final databases (`make scan-sim physical-figures`).

Open (`signoff/pending`, `doc/design_review.rst` and `runs/`):

- Neither level is signed off. The slice's sign-off is open on size, `rtl`
  and IR drop, below.
- The slice's static IR drop is 1.10% (VDD) and 1.14% (VSS) against its
  0.8% share of the drop, worst at the BUFx8 buffers that drive the SRAM
  clock pins beside the port strip (run 37; the project's own map read
  1.65% and 1.95% against 1.0% on run 29).
- The slice counts 76,775 cells in the size check against 75,000 (run 37).
- The top has no layout of the current RTL that finished. Run 37's top on
  the slice's final views had reached its repaired global routes (-23.7 ps,
  hold +10.0 ps) when this was written; an earlier start on the slice's
  views before its slew and load round was stopped in its detailed route
  (9,243 markers after two passes). On run 29 the top's
  sign-off failed on setup (-11.4 ps), hold (-0.2 ps), 246 router markers
  at the rail stacks in the spine, 14 LVS shorts and 7 DRC markers, with
  size and the rate goals open (`signoff/pending`). Run 35's top, with rail
  stacks two cuts wide, routed to 1 marker; its repair after the global
  routes stopped with GRT-0228 in a trial on run 36's slice tree (trial
  36t), and ends since commit 6533f16 (trial 37t).
- Flat timing of the whole engine (`make own-checks`) on run 29's routed
  levels failed: setup -139.0 ps at SS and hold down to -74.7 ps at output
  ports against the engine-wide reference of the registers' mean clock
  arrival, and boundary hold into the slices -10.8 ps and -16.6 ps at FF
  (DR-11). The own checks have not run on run 37.
- Literal and sequence rates, the output rate and the swap bound for the
  swaps that the Context swap row lists. Both decode loops run at their
  stated rates, and the bench's span also holds each block's table builds
  (run 19). The sequence bound needs the next block's tables built while a
  block decodes and faster FSE builders, which changes the architecture.
  The literal bound needs more than a faster Huffman table build, because
  the table's 256 row writes, the stream switches, the block turnaround and
  the last block's output already take more than the 431 cycles it leaves.
- The top has 45,823 cells after synthesis against the 36,000 that the size
  check allows, after three reworks (`runs/07_top_synthesis_rework.rst`).
- LZ4 tokens whose literals or match take the copier more than one chunk
  run at the copier's rate, not at one every 3 cycles.
- The slice is synthesized with its flops stored inverted (`INVERT_FLOPS`).
  Sign-off's `rtl` check pairs each flop with the RTL's register of its name
  and compares the stored value, and has no setting for inverted registers,
  so it finds all 590 outputs different. Synthesized with plain flops,
  `synth -nofsm` and `synth -nordff`, every item of the check passes
  (`runs/21s_rtl_check_synthesis.rst`); the flow has not adopted those
  settings, which were neither placed nor timed. The top, whose flops are
  plain, passes `rtl`.
- The top's spine is 68.04 um, not the plan's 30 um: the global router
  keeps the four buses in the spine and does not take them into the M6
  bands that the slices reserve for them (DR-18, run 22t).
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
| `make slice-place`, `make top-place` | The flow by stage up to placement; `-cts`, `-groute`, `-groute-repair`, `-route`, `-final` and `-gds` go on at each level; see `doc/physical.rst` |
| `make -j 2 signoff` | Both levels to GDS, `signoff run` on each (the slice's beside the top's flow), and the project's own checks. In run 37 the slice's stages took about 3.2 hours at eight threads from a clean checkout to its GDS, 57 minutes of them in the detailed route, and the slew and load round added 33 minutes |
| `make slice-netlist-checks`, `make top-netlist-checks` | Sign-off's logic group on an unplaced database of each level's synthesized netlist (the top with `ABSTRACT_SOURCE=floorplan` before the slice is placed); `structure` fails the unstitched scan ports |
| `make own-checks` | The project's own checks: scan shift, four-state reset simulation, flat timing, floorplan and clock figures, IR map |
| `bash tests/bench/run.sh` | The twelve bench runs outside `signoff` |
| `make regress` | The ten regression runs of the same bench (also in CI) |
| `python3 tests/cases/generate.py` | Rebuilds the test cases |

CI runs `.ci/run`, which installs what the checks use and calls `make -j 3 ci`. A clean clone with an empty HOME took 19 minutes at 51c4ce1.
