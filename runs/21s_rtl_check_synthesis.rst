Synthesis settings for the slice's rtl check
============================================

Sign-off's ``rtl`` check fails on the slice's synthesized netlist (run
18s). This study synthesized the frozen RTL with different Yosys settings,
built the unplaced database of each netlist and ran
``signoff run signoff/sce_slice.toml --only rtl -D database=...`` on it at
two threads. The settings were switches in a scratch copy of
``flow/scripts/synth.tcl`` and ``flow/flow.mk`` (all off by default, so the
flow's own netlist stayed at 77,558 cells). They are not part of the flow
yet, and nothing after synthesis ran on these netlists.

Causes
------

The unproved points, read by name, had three causes:

* ``INVERT_FLOPS`` stores every flop inverted, and the check compares the
  stored value with the RTL register of the same name. The check handles
  renamed, merged and cloned registers and recoded state machines, but not
  inverted ones (``signoff help logic``), and it has no setting for them.
* Yosys recoded five state registers one-hot (``u_ctrl.phase``,
  ``u_sequences.phase``, ``u_huffman.phase``, ``u_counts.phase`` and
  ``u_huffman.small_state``), and the next-state functions of the
  registers that read them then differed. Run 18s had put these down to
  flattened array names and merged registers; with the encoding kept, the
  check paired those by itself.
* The sequence decoder's predefined tables became ROMs, and Yosys folded
  the ``entry_of`` and ``code_of`` registers into their outputs, which left
  25 unnamed flops and 5 RTL bits without a partner. ``synth -nordff``
  keeps those registers apart.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 10 10 10

   * - Synthesis
     - Registers' next states
     - Macro inputs
     - Outputs
     - Cells
     - Area (um2)
   * - Flops stored plainly
     - 3,405 of 9,147 differ
     - 282 differ
     - 590 proved
     - 79,428
     - 18,168.1
   * - and ``synth -nofsm``
     - 398 of 9,495 differ
     - 1 undecided
     - proved
     - 79,515
     - 18,154.8
   * - and ``-nofsm``, arrays as memories
     - 380 of 9,502 differ
     - 2 undecided
     - proved
     - 79,255
     - 18,143.6
   * - and ``-nofsm -nordff``
     - 9,436 of 9,500 proved, 64 by random runs without a difference
     - 2,807 proved
     - proved
     - 79,328
     - 18,137.2
   * - Flops inverted, ``-nofsm -nordff``
     - 8,517 of 8,792 differ
     - 2,258 differ
     - 590 differ
     - 77,401
     - 18,116.1
   * - The flow's settings (synthesis only)
     - 
     - 
     - 
     - 77,558
     - 18,154.4

With flops stored plainly, ``-nofsm`` and ``-nordff``, the check's line
read ``FAIL rtl 7 of 10 items passed, 864 s``: every item of the check
passed, and the three that failed were the check's notices that the
``sce_slice:rtl:*`` pending rows would then have nothing left to cover.

Not checked
-----------

Storing the flops plainly puts an inverter behind each scan flop's QN
(about 1,930 cells, 21 um2), and ``-nofsm`` keeps binary state encoding.
Neither was placed or timed. The ``-nordff`` variant ran from a version
of the scratch script that split ``synth -run :fine`` into two steps with
``proc`` between, which should be the same passes but was not rerun.
``equiv``, ``size``, ``gatesim`` and the bench did not run on these
netlists. Adopting the settings changes the frozen flow's netlist, so the
slice would go through the whole flow again.
