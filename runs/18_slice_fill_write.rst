Slice fill write registered ahead of the banks
==============================================

Both runs placed the slice on the paired bank plan of run 17 with
``make slice-place FLOW_THREADS=3`` from synthesis, with the flow, the
constraints and the floorplan unchanged. Run 18a is the RTL of run 17b
(commit 36a57a6, built at a721b16) placed again on this machine, and run 18b
is the RTL of commit a037df1::

    18a place: before timing repair, setup WNS -445.9 ps, TNS -193220.5 ps at ss
    18a place: setup WNS -79.1 ps, TNS -10079.7 ps at ss
    18a place: hold WNS -5.9 ps at ff, ideal clocks
    18b floorplan: cell area 9953.0 um2, row area 21683.7 um2, utilization 45.9%
    18b place: before timing repair, setup WNS -500.1 ps, TNS -183996.3 ps at ss
    18b place: setup WNS -59.3 ps, TNS -2332.4 ps at ss
    18b place: hold WNS -5.3 ps at ff, ideal clocks

Run 18a repeats run 17b to within 0.1 ps and 14 ps of TNS.

Cause
-----

In run 18a, 248 of the 355 failing endpoints were the write masks of the
eight active window banks, and the worst of them ran from the copier's byte
count ``written_q`` through the fill mask in ``u_swap`` to bank 3::

     8   19.4  248.2  155.5  155.5 ^ u_copier/written_q[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     9   14.4  160.1   65.8  546.4 ^ u_copier/u_swap/_1990_/Y (AOI21x1_ASAP7_75t_SL)
     1    2.0   45.0   18.3  861.7 ^ u_copier/u_swap/_2947_/Y (AOI21x1_ASAP7_75t_SL)
     1    5.3   49.5   58.6  979.4 ^ u_copier/_15934_/Y (AO22x2_ASAP7_75t_R)
     2   10.3   26.4   30.7 1164.2 ^ u_window/load_slew2111/Y (BUFx6f_ASAP7_75t_L)
                19.9    0.9 1165.1 ^ u_window/gen_active[3].u_bank.u_macro/wmask_in[0] (fakeregfile_128x64)
                             -79.1   slack (VIOLATED)

A fill beat was written to the banks in the cycle in which it arrived, so
the mask's compares of the written count against the row's gap, the bank
select and the write mux between the fill and the copier lay in series with
about 185 ps of buffered wire from the copier to the bank pairs.

Fix
---

The copier registers each fill beat with its bank selects, its row, its
byte mask (8 bits a bank) and its 256 data bits, and the banks are written
in the next cycle. The hold of the copy pipeline moves to that cycle and now
comes from the copier's own ``fill_write_q`` instead of the port register's
fan-out. The mask is still worked out at arrival from ``written_q``, and
that stays exact for the later write because a chunk reaches the banks four
stages after its issue. The row scoreboard counts a row as filled when the
write of its second half lands (``landing_q``), so the read check, the
copier's ``fill_active`` and ``swap_busy`` cover the write in flight, while
the expected row still steps on arrival for the next beat's mask. Two
assertions in the scoreboard hold the expected row to the filled count plus
the landing, and keep a swap from being applied while a row is landing.

After the change the write pins of the active banks have 311.3 ps of slack
(``waddr_in``, from ``fill_write_q``), and the mask reaches its register
with 181.4 ps, in a report on the database of run 18b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 18a
     - Run 18b
   * - Cells after synthesis
     - 76,578
     - 77,504
   * - Setup WNS at SS, before and after repair (ps)
     - -445.9 and -79.1
     - -500.1 and -59.3
   * - Setup TNS at SS (ns)
     - -10.1
     - -2.33
   * - Failing endpoints
     - 355
     - 105
   * - Hold WNS at FF, ideal clocks (ps)
     - -5.9
     - -5.3
   * - Placement overflow
     - 0.0990
     - 0.0997
   * - Design area (um2)
     - 19,555
     - 19,699

The copier gained 765 of the 926 added cells: the 336 flops of the fill
register, 267 inverters (the slice stores its flops inverted), a clock gate
and about 160 cells of logic. The scoreboard gained 67, and synthesis moved
the rest.

Paths left
----------

The worst paths of run 18b are none of the fill's:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Slack (ps)
     - Endpoints
     - Path
   * - -59.3
     - 8
     - Literal cursor ``bits[63]`` through a buffer of fan-out 24 and the
       Huffman decoder to the Huffman table's address. This is the
       decoder's one-cycle loop, which the Specification fixes, so a
       register cannot go in it.
   * - -55.5
     - 48
     - The FSE builder's ``phase`` into its next states (``state``)
   * - -17.1
     - 7
     - The spill count ``spill_left_q`` into the scoreboard's write
       frontier
   * - -14.0
     - 2
     - The Huffman fill's ``phase`` through the descriptor port's grant
       into the FSE builder's dump row (-78.1 ps in run 18a)

None of them is a write into a macro that a register could take off, so
this record takes no second change.

Behaviour
---------

The unit benches pass: the data side benches (24 runs, both copy widths),
the slice's decode side benches and harness (22 runs) and the top unit bench
(6 runs, on behavioural slices, so it does not reach this change). The data side
``swap`` runs wrote 1,118 fill beats each, with 5 and 4 beats masked and 106
and 224 dropped at ``COPY_BYTES`` 16. Both sign-off benches passed twelve of
twelve runs (``signoff run ... --only lock,design,bench``), with the same
figures as before::

    figures: bench_cycles=8331 bench_literals_per_cycle=0.912 bench_sequences_per_cycle=0.25
    bench_output_bytes_per_cycle=20 bench_copy_bytes_per_cycle=15.858 bench_copy_width=16
    bench_context_swap_cycles=264
    [cycle 7181] longest context swap 270 cycles

The last line is swap8, at the 270 cycles that it read before and within
the bench's bound of 300. The swap length ends at B's
first symbol, which waits for no fill, so the added cycle only ends each
fill and ``swap_busy`` one cycle later. The slice harness's swap_tables
groups read 269 and 270 cycles and its workload groups 264, as before.

Each new assertion was seen to fail on a scratch copy of the RTL with its
invariant broken (not part of the project). Counting a row as filled on the
arrival of its second half failed the expected row's assertion in the data
side ``swap`` runs (``sce_row_scoreboard.sv:166``). Taking ``fill_active``
out of ``swap_busy`` failed the landing assertion
(``sce_row_scoreboard.sv:167``) first in the slice harness's ``swap`` group
1, ``errors`` groups 1 and 2 and ``workload`` group 0, while the data side
``swap`` runs passed on it. A third copy, whose ``fill_active`` ended with
the last beat's arrival instead of its write, passed the data side ``swap``
runs and the harness's ``swap``, ``swap_tables``, ``zstd_traffic``,
``workload`` and ``errors`` groups, so none of them applies a swap in the
cycle after a fill's last beat. That copy is also safe in itself, because
the fill write holds the copier in that cycle and a swap's first spill read
comes a cycle after the swap.

Mutants
-------

``signoff run signoff/sce_slice.toml --only mutants -j 3`` on commit
a037df1::

    PASS  mutants      2 of 2 items passed, 535 s
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The same check on an exported copy of a721b16 drew the same 50 mutants and
gave each the same verdict, so no survivor is new. The survivors are those
of runs 14e to 14g: the long-code fetch's ``fetch_capture`` stuck at 1, the
Huffman weight count held, the count parser's error, bit 3 of the swap
length, and in control logic the table error at ``TABLE_WAIT`` and four
others. None lies in the copier, the swap logic or the scoreboard.

Sign-off's size check (``--only size``) counts 73,451 cells without buffers
and ties, against 72,552 for run 14g and a limit of 75,000.

Not run or not checked
----------------------

Each figure is from one placement, and some paths have moved by 50 to
100 ps between placements of the same RTL, so run 18b meets the -60 ps goal
by 0.7 ps only. Hold at FF is with ideal clocks. No stage after placement
ran, and coverage and the equivalence checks were not run on this RTL.
``make xsim`` passed on it::

    xsim: PASS none of 121 control outputs unknown in 408 cycles after reset, 2 output beats
