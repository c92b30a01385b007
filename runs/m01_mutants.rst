Mutant draws and their survivors
================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and its default draw left four survivors in the base and three in the ECO revision of release 1.1 (s10).
We answered each with a test, ran two further draws (``--seed 2`` and ``--seed 3``) on both revisions, and answered their survivors the same way.
A survivor that no test at the ports or at the SRAM model's pins can see is listed below with the simulation that shows why.

Tests added for survivors
-------------------------

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - test that catches it, and its failing line
   * - default 5 (both)
     - bank 3's walker reports the end of its walk one cycle early (``update_walk`` stuck at 0 in ``walk_finished``)
     - ``+test=scrub``: a pass that each bank in turn finishes last, with begins probed every conflict cycle, must end at the same cycle for every bank; ``the pass that bank b finishes last ends at a cycle that depends on b: 544 544 544 542 544 544 544 544``
   * - default 11 (base), 12 (ECO)
     - bank 3's SRAM write enable stuck at 1
     - the SRAM model's write-back check (every write three cycles after a read of its word, armed once the pins have shown the walk after a reset); ``+test=latency``: ``write of word 254 without a read of it three cycles earlier``
   * - seed 2, 12 (ECO)
     - a snoop offered but not taken counts as taken (``snp_req_ready`` stuck at 1 in ``snp_taken``)
     - ``+test=commit_order``, a READ offered in ``s`` while ``snp_req_ready`` is low and taken in ``s + 1``, which meets the commit and must lose; ``+test=race`` has the same case
   * - seed 2, 14 (ECO)
     - ``snoop_first`` set whenever no update of the thread is taken
     - ``+test=commit_order``, a TXRD at ``s - 1`` or ``s - 2`` and a snoop accepted after ``s`` that meets the waiting commit: ``expected commit, seen abort 1 commit 0 snp_rsp_aborted 1``
   * - seed 3, 10 (ECO)
     - ``snp_req_ready`` high with no snoop counts as taken
     - the same cases, thread 7: ``expected commit, seen abort 1 commit 0 snp_rsp_aborted 1``
   * - seed 3, 21 (base), 22 (ECO)
     - bank 6's walker write-back sets ``W`` for the last request's thread when that was a TXWR (``compare_request`` stuck at 1 in ``update_txwr``)
     - ``+test=scrub``, a walker slot after a TXWR of a line whose tag another set holds, then a READ of that line: ``expected no end pulse, seen tx_abort cause 1``

The ECO's new commit-order cases raise ``+test=commit_order`` from 94 to 109 cases, still 27 of them decided by the revision.
The seed 2 mutant 14 changes one thread alone, and these cases put a thread on every number but 4, so a draw that picks thread 4 would not be caught by them.

Draws on release 1.2
--------------------

m01a: ``signoff run CONFIG --only coverage,mutants -j 2`` with the default draw, ``--seed 2`` and ``--seed 3``, on both configurations, at ``26d3019``.
Every run gave 100% of lines and of branches.

.. list-table::
   :header-rows: 1

   * - draw
     - base: all, control
     - base survivors
     - ECO: all, control
     - ECO survivors
   * - default
     - 30 of 30, 18 of 20
     - 96, 101
     - 30 of 30, 19 of 20
     - 96
   * - ``--seed 2``
     - 29 of 30, 19 of 20
     - 10, 103
     - 29 of 30, 19 of 20
     - 10, 104
   * - ``--seed 3``
     - 29 of 30, 19 of 20
     - 11, 100
     - 29 of 30, 19 of 20
     - 12, 100

Release 1.1's default draw caught 28 of 30 and 18 of 20 in the base, and 28 of 30 and 19 of 20 in the ECO revision.
Before the tests above, ``--seed 2`` left 2 survivors in the base and 4 in the ECO revision, and ``--seed 3`` left 3 and 4.
A ``--seed 1`` draw, also run once on an earlier state of this bench, caught all 50 on both revisions.

Survivors that change no port
-----------------------------

Each was simulated outside the repository, with the mutation made by hand in a copy of the RTL, beside the clean RTL on every bench run.
Every run gave the same trace digest as the clean RTL, and the internal signals show why.

* Default 96 (both): bank 6's ``update_valid`` without its reset.
  It is 1 for one cycle in reset where the clean RTL has 0 (cycles 2,086, 3,242 and 27,097 of ``+test=reset``), and ``write_valid`` and every SRAM pin stay as in the clean RTL, because the compare stage is reset in the same cycle.
* Default 101 (base): bank 4's ``busy_count`` without its reset.
  With a reset at cycle 18,746 while bank 4 was busy, the count is 13 against 0 in cycle 18,748 and 0 from the next edge, and ``force_slot`` is 0 in both.
  The same mutant in the ECO revision (102) was proved to change no output.
* Seed 2, 103 (base) and 104 (ECO): bank 3's ``write_valid`` without its reset.
  The write-back in flight when the reset comes completes in the reset's first cycle (word 105 at cycle 893), and the init walk writes zeros over it in both (cycle 1,113).
* Seed 2, 10 (both): a signature partition whose clock gate runs on the inverted clock.
  Inserts and clears come only in issue cycles, so the flops take their value half a cycle early, and of 1,280 samples where the bits differ none is in a conflict cycle, where lookups come.
* Seed 3, 11 (base) and 12 (ECO): the ring station's acknowledge synchronizer with one stage.
  The station sees the acknowledge one ``ring_clk`` cycle earlier, and ``ring_out`` is the same, since every frame leaves 8 cycles after it came and the interface fixes no completion time inside the 6-cycle window.
* Seed 3, 100 (both): the snoop queue's head register loaded while the queue is empty.
  It differs only while the count is 0, when nothing reads it.

These are the kinds that *Frome-SF design plan*, section Verification, lists as answered by simulation instead of a test.
