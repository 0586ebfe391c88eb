# Cuyo-SCE

Cuyo-SCE is a Zstandard and LZ4 stream decompression engine for ASAP7 at
850 MHz. Compressed blocks arrive on a 256-bit AXI4-Stream, are decoded in one
of eight identical hardened slices (`sce_slice`, 21 SRAM macros each), and
leave on a second 256-bit AXI4-Stream. The top (`sce_top`) keeps a directory of
64 streams, dispatches blocks, collects the output and moves window tails to
and from host memory over a spill and fill channel. The design is not signed
off.

![Placed slice](runs/sce_slice_place.png)

The picture is the placed slice of run 13 (`runs/13_merged_slice_placement.rst`):
the window banks in two rows along the spine edge (bottom) with the lowest
M6 band over the gap between them, the tables along the far edge, the M5
(red) and M6 (green) straps and the three M6 bands reserved for the top
(orange).

## Targets and results

The RTL and bench figures come from commit c24323f, the merge that this
README's commit carries; the RTL has not changed since. The bench figures are from `tests/bench/run.sh`.
Layout figures come from the run records in `runs/`, each on the RTL that
its record names (`runs/README.rst` has the table). Placement figures use
ideal clocks and the SRAMs' typical-only views, and the top uses the slice's
views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | twelve runs pass, under 40 s together | 12 of 12 pass; 41.2 s in `tests/bench/run.sh`, 60 to 63 s under `signoff` | `tests/bench/run.sh`, `runs/09_integration_bench.rst` |
| Literals per cycle | at least 0.95 | 0.912 | bench run `test=literals` |
| Sequences per cycle | at least 0.95 of 1/3 | 0.251 (0.75 of 1/3) | bench run `test=sequences` |
| Copy rate (`copy_bytes_per_cycle` / `COPY_BYTES`) | at least 0.95 | 15.858 / 16 = 0.991 | bench run `test=workload` |
| Context swap | at most 300 cycles | 277 cycles (`SWAP_MAX`) in the workload run; the errors run reads up to 369 on one slice, and the slice unit bench's worst swap case reaches the counter's 1,023 | bench runs `test=workload`, `test=errors`; `tests/unit/slice/run.sh` |
| Output rate | 32 bytes a cycle | 19.8 bytes a cycle | bench run `test=backpressure` |
| Clock, slice | 850 MHz (1.176 ns) at SS | placed setup WNS -148.1 ps, hold -9.2 ps, ideal clocks | run 13, `runs/13_merged_slice_placement.rst` |
| Clock, top | 850 MHz (1.176 ns) at SS | setup WNS -367.6 ps and hold WNS -39.0 ps at FF at global route, on the slice views of its clock tree | run 14t, `runs/14t_top_taller_spine.rst` |
| Slice cells | 50,000 planned; sign-off's size check allows 1.5 times | 76,532 after synthesis (run 13); 72,112 without buffers and ties in run 12d | runs 12d and 13 |
| Top cells | 24,000 planned; sign-off's size check allows 1.5 times | 45,549 after synthesis | run 7, `runs/07_top_synthesis_rework.rst` |
| Slice utilization | 46% | 46.0% at the floorplan | runs 6 and 11d |
| Channels between slices | at most 12 um | 10.04 um | `runs/04_top_placement.rst` |
| SLVT share | at most 35% of cells | 24.1% (slice) and 21.2% (top) after placement | `runs/06_full_pass.rst` |
| Slice routing | no overflow | global route overflow 4,380 (from 56,717), on the RTL of run 6 | runs 7d to 11d |
| Mutants | 26 of 30 and 14 of 20 | slice 27 and 16 (pass); top 23 and 14 (open) | `signoff run --only mutants` at c24323f |
| Coverage | 90% of lines and branches | top 94.7% and 93.2%, slice 94.0% and 92.5%, not yet in CI | `runs/08_coverage.rst` |
| Four-state reset simulation | no control output unknown | none of 121 unknown | `make xsim` at c24323f |
| Static IR drop | 3% per rail at 1.25 times the workload | not judged; an estimate without workload activity gives about 6% in the slice | `runs/07_own_checks.rst` |
| Sign-off | SIGNOFF PASS at both levels in both modes | `lock`, `design`, `bench`, `mutants` and `--early` only; no level is routed | |

`COPY_BYTES` is 16. The first synthesis of the slice at 32 counted 138,469
cells, and 16 is the value in the allowed range of 16 to 32 that comes nearest
to the planned 25,000 cells a slice.

## What is closed and what is open

The design is not signed off, and RTL freeze is not declared.

Closed:

- The interface, specification, integration notes and review table
  (`doc/`), with findings DR-01 to DR-17.
- The Python reference model, checked against the `zstandard` and `lz4`
  packages, and the generated test cases in `tests/cases/`.
- The RTL of every unit at full size, and the self-checking testbench, whose
  twelve runs pass on it.
- Mutants at the slice, and mutants at both levels in CI.
- The four-state reset simulation.
- The flow's synthesis, floorplan, power grid and placement at both levels,
  and the clock tree and global route stages (`flow/scripts/cts.tcl`,
  `flow/scripts/groute.tcl`), with the top's clock trunk and a tap per slice
  column (`flow/scripts/top_trunk.tcl`).

Open (see `signoff/pending`, `doc/design_review.rst` and `runs/`):

- Literal and sequence rates, the output rate, the swap bound for blocks
  with raw literals and large FSE tables, and compressed Zstandard blocks of
  more than 8,189 content bytes (DR-15).
- Slice timing misses by 148.1 ps at placement; the worst paths are in the
  Huffman table fill, the reset fan-out, the sequence decoder's counters and
  the FSE builder's next states (`runs/12_slice_timing.rst`,
  `runs/13_merged_slice_placement.rst`).
- The top has 45,549 cells against the 36,000 that the size check allows.
  The column stages and the two 10-slot receive buffers alone hold about
  21,000 (`runs/07_top_synthesis_rework.rst`).
- The top's mutants catch 23 of 30, three under the bar (`signoff/pending`).
- The slice's global route still overflows by 4,380 over bank 5, where the
  fill and spill ports meet the copier's buses (`runs/11d_slice_port_spacing.rst`).
  Detailed routing, antenna repair, fill, GDS, the ECO stage, the slice's
  views from a routed database and the full sign-off have not run at either
  level.
- At the top, hold repair after the clock tree finishes once the scan
  chains run one clock tree after another (`runs/11t_top_hold_repair.rst`).
  The spine was raised to 45.36 um because at 30.24 um its tracks could
  not carry the column links, and global route now overflows by 115
  (`runs/12t_top_global_route.rst`, `runs/14t_top_taller_spine.rst`). The
  top's detailed route has not run on the taller spine.
- The project's own checks run (`make own-checks`, `doc/verification.rst`),
  but the scan trace, flat timing, clock figures and IR map miss or cannot
  judge yet (`signoff/pending`, `runs/07_own_checks.rst`).
- Coverage is not in CI; it joins at RTL freeze.
- The bench runs take 60 to 63 s under `signoff`, against 40 s.
- The slice is synthesized with its flops stored inverted (`INVERT_FLOPS`),
  and sign-off's `equiv` and `rtl` checks have not yet run on such a netlist.
- `signoff`'s mutants check builds the bench from the Verilog that Yosys
  writes, and Verilator reads a part-select write with a variable base in it
  as a write to slot 0. The RTL avoids that construct
  (`runs/07_mutants.rst`).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, rumur (for `make model`), Python 3 with the `zstandard`, `lz4` and
`pytest` packages, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Running

| Command | What it does |
|---|---|
| `make -j 3 ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants` at both levels, the slice through placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | The Murphi protocol models (outside CI) |
| `make slice-place`, `make top-place` | The flow by stage up to placement; `slice-cts`, `slice-groute`, `top-cts` and `top-groute` go on; see `doc/physical.rst` |
| `make own-checks` | The project's own checks: scan shift, four-state reset simulation, flat timing, floorplan and clock figures, IR map |
| `bash tests/bench/run.sh` | The twelve bench runs outside `signoff` |
| `python3 tests/cases/generate.py` | Rebuilds the test cases |

CI runs `.ci/run`, which installs what the checks use and calls `make -j 3 ci`.
