# Cuyo-SCE

Cuyo-SCE is a Zstandard and LZ4 stream decompression engine for ASAP7 at
850 MHz. Compressed blocks arrive on a 256-bit AXI4-Stream, are decoded in one
of eight identical hardened slices (`sce_slice`, 21 SRAM macros each), and
leave on a second 256-bit AXI4-Stream. The top (`sce_top`) keeps a directory of
64 streams, dispatches blocks, collects the output and moves window tails to
and from host memory over a spill and fill channel. The design is not signed
off.

![Placed slice](runs/sce_slice_place.png)

The picture is the placed slice from the run in
`runs/03_slice_placement_case_analysis.rst`: the window banks along the spine
edge (bottom), the tables along the far edge, the M5 and M6 straps and the
three M6 bands reserved for the top.

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise. Where a
figure rests on placement only, on the SRAMs' typical-only views or on a
model, it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) at SS | placed slice setup WNS -893 ps at SS, ideal clocks | `runs/03_slice_placement_case_analysis.rst` |
| Literals per cycle | at least 0.95 | LITERALS_FIGURE | bench run `test=literals` |
| Sequences per cycle | at least 0.95 of 1/3 | SEQUENCES_FIGURE | bench run `test=sequences` |
| Copy bytes per cycle over `COPY_BYTES` | at least 0.95 | 0.997 at width 16 in the data side's unit test; the engine's workload run does not pass yet | `tests/unit/data/run.sh` |
| Context swap | at most 300 cycles | 317 to 321 cycles (`SWAP_MAX`) in an earlier snapshot | bench run `test=swap8` |
| Slice cells | 25,000 planned (sign-off ceiling 75,000) | 93,472 after synthesis | `runs/03_slice_placement_case_analysis.rst` |
| Top cells | 12,000 planned (sign-off ceiling 36,000) | 72,921 after synthesis | `runs/01_first_synthesis.rst` |
| Slice utilization | 46% | 45.9% at the floorplan | `runs/03_slice_placement_case_analysis.rst` |
| Channels between slices | at most 12 um | 10 um by the floorplan script; the top is not placed on the real slice yet | not run |
| SLVT share | at most 35% of cells | 23.9% (slice), 22.4% (top) after synthesis | `runs/01_first_synthesis.rst` |
| Static IR drop | 3% per rail at 1.25 times the workload | not run | |
| Sign-off | SIGNOFF PASS at both levels in both modes | not run beyond `lock`, `design` and `bench` | |

`COPY_BYTES` is 16. The first synthesis of the slice at 32 counted 138,469
cells, and 16 is the value in the allowed range of 16 to 32 that comes nearest
to the planned 25,000 cells a slice.

## What is closed and what is open

Closed:

- The interface, specification, integration notes and review table
  (`doc/`), with findings DR-01 to DR-17.
- The Python reference model, checked against the `zstandard` and `lz4`
  packages, and the generated test cases in `tests/cases/`.
- The RTL of every unit at full size, one module per file.
- The flow's synthesis, floorplan, power grid and placement of the slice,
  with its drawn macro plan, M6 reservation bands and scan chains, and its
  floorplan check.

Open (each failing sign-off item is listed in `signoff/pending`):

- The testbench's multi-stream runs do not pass on the RTL yet.
- Slice and top cell counts are far over plan; the FSE and Huffman table
  builders and the top's directory and receive buffers dominate.
- Placed slice timing misses the clock by about 0.9 ns; the worst paths run
  through the bit reader and the Huffman decoder's table loop.
- The top has not been placed on the real slice's abstract; clock tree,
  routing, GDS, power and IR analysis have not been run.
- Coverage and mutants have not been run, because the bench does not pass.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, rumur (for `make model`), Python 3 with the `zstandard`, `lz4` and
`pytest` packages, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Running

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench` at both levels, the slice through placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | The Murphi protocol models (outside CI) |
| `make slice-place`, `make top-place` | The flow by stage; see `doc/physical.rst` |
| `bash tests/bench/run.sh` | The twelve bench runs outside `signoff` |
| `python3 tests/cases/generate.py` | Rebuilds the test cases |

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
