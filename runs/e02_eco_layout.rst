ECO layout on the routed base
=============================

The ECO revision's layout, patched into the r03 base layout by ``make eco-final`` at commit ``f622a81``, and its sign-off runs s06 (failed) and s07.
Run e01 had found no patch of the base netlist that was both proved and within the budget of 200 instances: copying the patched synthesis's cones back into the base took 252 cells at least.

Patch
-----

The patch no longer copies cones.
``scripts/eco_rewire.py`` keeps the base's abort merge and changes what masks it, as the ECO's RTL does: in the ECO revision the snoop's abort and the signature lookup of a thread are masked by ``commit_first`` (``commit_now`` and not ``snoop_first``) where the base masks them by ``commit_now``.
It simulates the base's routed netlist from its register, SRAM and port outputs, computes the reference functions (the snoop's abort of each thread, its masked form, the term ``thread_active & ~commit_now``) from the bank result registers by the RTL's equations, and finds for each thread:

* the gate that masks the snoop's abort with ``commit_now``, whose ``commit_now`` pin it moves to ``commit_first``;
* the gate on the way to ``queue_snoop_aborted`` that reads ``thread_active & ~commit_now`` in the lookup enable, whose pin it moves to that term OR ``late`` (``commit_now & snoop_first``);
* ``commit_now`` itself, at the input of ``tx_committed``'s reset gate.

It then adds the flop ``snoop_first`` with its next state, ``tx_committed = commit_now & ~abort``, and an epoch correction where the moved masks change the epoch's input (all eight threads).
Each thread's gates were found at once, and no thread needed a fallback.

.. code-block:: text

   Check: the base with the patch matches the patched netlist at all 19467 end points on 36864 patterns
   Proof: 19459 end points, 10334 inputs: Networks are equivalent.  Time =    48.87 sec
   Patch: 80 cells (72 gates, of which 0 inverters, and 8 flops), 80 nets, 32 pins rewired

The proof is ABC's combinational check of the patched base against the patched RTL's synthesis, register by register.

Layout
------

The stage reads ``build/frome_sf/6_final.odb``, adds the 80 cells in the ECO region with every base cell locked, hangs each new flop on the clock leaf and scan enable of its thread's ``tx_abort`` register and after it in its scan chain, routes the 175 touched nets again, repairs hold on the patch's own nets only, and fills.
It takes about a minute and a half with the GDS merge and the proof.

.. code-block:: text

   Router violations: 0
   Hold buffers: 13, router violations: 0
   ECO cells: 93 added (8 flops, 13 hold buffers, 0 outside the ECO region), 0 moved, 0 resized, 0 removed; fillers 2361 added, 0 removed; 93 against the budget of 200
   Slack at SS: setup WNS 45.2 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   Slack at FF: setup WNS 267.3 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps

``make eco-count`` reads the two final DEFs: 93 added, 0 moved, 0 resized, 0 removed, 2,361 fill cells added, PASS 93 of 200.
The whole layout's worst setup (+45.2 ps at SS) and hold (+10.9 ps at FF) are the base's.

Conflict loop
^^^^^^^^^^^^^

Worst slack into each group of the thread registers, in functional mode, from the stage's own timing on the base's extracted wires before the patch and on the ECO's after it:

.. list-table::
   :header-rows: 1

   * - registers
     - setup at SS, before
     - after
     - hold at FF, before
     - after
   * - ``thread_epoch``
     - 210.8 ps
     - 87.2 ps
     - 48.4 ps
     - 74.6 ps
   * - ``tx_committed``
     - 459.6 ps
     - 136.1 ps
     - 52.0 ps
     - 88.8 ps
   * - ``tx_abort``
     - 256.8 ps
     - 193.7 ps
     - 46.1 ps
     - 50.2 ps
   * - ``thread_active``
     - 251.0 ps
     - 220.3 ps
     - 37.0 ps
     - 36.2 ps
   * - ``thread_flip``
     - 257.1 ps
     - 225.4 ps
     - 30.0 ps
     - 35.3 ps
   * - ``tx_abort_cause``
     - 261.0 ps
     - 253.1 ps
     - 68.9 ps
     - 77.9 ps
   * - ``queue_snoop_aborted``
     - 316.4 ps
     - 282.3 ps
     - 64.5 ps
     - 61.0 ps
   * - ``snoop_first`` (new)
     -
     - 212.0 ps
     -
     - 28.0 ps

Every group keeps at least 87 ps of setup at SS and 28 ps of hold at FF.
The epoch lost the most, since its input now passes the patch's ``NAND2`` and ``XNOR2`` behind the abort.

Own checks on the ECO layout
----------------------------

All at commit ``f622a81`` on the layout above:

* ``eco-equiv-final``: the equivalence checker proves the ECO's routed netlist equal to the patched RTL, exit 0 after 20 s (it had ended undecided after 1,239 s on the wrong 136-cell patch of e01).
* ``eco-floorplan``: 31 of 31, with the ECO region taken from the base's DEF and 17% of it filled by the ECO's cells (allowed 30%).
* ``four-state``, ``slvt-share`` (0 of 54,115), ``clock-check`` (clk sinks at SS between 282.3 and 342.1 ps, both modes) and ``scan-shift`` (all eight chains, chain 1 now 1,250 flops) pass.
* ``utilization``: 55.02%, 0.02 points over the band of 52% +/- 3 that the base meets at 54.99%; the band is waived on the ECO layout alone, since the ECO keeps the base's outline and adds only its own cells after RTL freeze.
* ``eco-bench``: 94 of 94 commit-order cases on each revision, 27 decided by the revision; ``eco-trace-compare``: ten runs identical, ``+test=race`` first differs at the pulse of a snoop meeting thread 3's commit.

Sign-off
--------

s06 (``signoff run signoff/frome_sf_eco.toml -j 4 --out build/signoff/s06_eco``, clean work tree at ``5e269c7``) was stopped after 13 minutes, with these failures, each mended before s07:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 114 s
           fail legal: check_placement: placed in rows (2401): ECO_FILLER_107_2071, ECO_FILLER_107_2073 and 2399 more
   FAIL  design       13 of 14 items passed, 149 s
           fail bench/writes: 1 places where the bench writes a file: .../build/eco/tb/frome_sf_tb_eco.svh:24 $fopen
   FAIL  frozen       6 of 7 items passed, 221 s
           fail listed: 2 frozen.except names that match no change: eco_cell_*, ECO_FILLER_*
   FAIL  electrical   12 of 13 items passed, 644 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: upd0_thread, upd1_thread, upd2_thread, upd3_thread

* placement: the stage had drawn the ECO region's partial blockage again over the new cells and their fill, and a cell inside such a blockage fails the check. The blockage stays out now, and the floorplan check takes the region from the base.
* design: the ECO bench wrote its port trace to a file. It prints the trace as ``@trace`` lines now.
* frozen: added cells move no start cell, so only the new flops, new sinks of the clock tree, stay excepted.
* electrical: the patch read the thread number at the port. It reads a buffered copy now, which also took the hold buffers from 37 to 13.

s07 (same command, ``--out build/signoff/s07_eco``, clean work tree at ``f622a81``) ran every check in 38 minutes on four threads.
All 28 checks that apply passed, and the record check failed only because ``runs/signoff.csv`` had no row for the ECO configuration; its rows are this run's figures.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 276 s
   PASS  placement    4 of 4 items passed, 349 s
   PASS  electrical   13 of 13 items passed, 578 s
   PASS  slack        36 of 36 items passed, 580 s
   PASS  bench        16 of 16 items passed, 1212 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for frome_sf_eco: run once with --record, and commit it
   SIGNOFF FAIL frome_sf_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - base, s05 (r03)
     - ECO, s07 (e02)
   * - frozen check: cells added, removed, resized, moved, nets rerouted
     -
     - 93, 0, 0, 0, 193
   * - goals: cells added, cells moved, their sum (each at most 200)
     -
     - 93, 0, 93
   * - setup at SS, hold at FF
     - +56.9 ps, +10.0 ps
     - +51.2 ps, +10.0 ps
   * - mean clk arrival at SS, skew
     - 308.6 ps, 22.1 ps
     - 308.6 ps, 24.7 ps
   * - power, static drop
     - 72.8 mW, 2.12%
     - 72.8 mW, 2.12%
   * - placed cells, cell area, utilization
     - 54,022, 8,098.3 um2, 54.99%
     - 54,115, 8,109.1 um2, 55.02%
   * - bench runs, coverage of lines and branches
     - 11, 100%, 99.5%
     - 12 (with ``+test=commit_order``), 100%, 99.5%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The ECO's mutant survivors are the base's: 5 (bank 3's walker end), 12 (bank 3's SRAM write enable stuck at 1, number 11 in the base's draw) and 96 (a reset condition); one more mutant was proved equivalent.
The frozen check counts 193 rerouted nets, where the stage destroyed the wires of 175: the hold round's buffers split 18 more.
The ECO's worst setup path at sign-off is 5.7 ps worse than the base's.
The lock check, which a work tree cannot run, was not run in s07.
