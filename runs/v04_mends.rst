Three RTL mends and their cases
===============================

Three defects of the RTL frozen at ``fd587a4`` were reported from simulation, and ``9926252`` mends them.
It is the new RTL freeze: ``make trace-record`` recorded the digests from it, and ``make freeze-compare`` compares against it.

* The sustained rate fell to 3 to 5 cycles a round once one port fell out of step.
  A port whose ready had been held for a begin or commit, or whose source had paused for two cycles, still had room in the next issue cycle and took a request there, while the other ports took theirs in conflict cycles.
  In-order issue with rising ports then issued that request alone in every later slot.
  Each ready is now registered low for every issue cycle (``rtl/sf_frontend.sv``), so every port accepts in conflict cycles and a held or idle port loses its own slot alone.
* STATUS read 0 for a thread in the cycle after its transaction ended, between the active bit clearing and the busy bit following the registered flip.
  The busy term now includes the flip (``rtl/sf_scrubber.sv``).
* In shift mode the shifted flops drove the banks' write enables, and after functional traffic had armed the SRAM model's write-back check, the check stopped the simulation.
  Each bank now holds its write enable low while ``scan_en`` is high (``rtl/sf_bank.sv``).

The interface now says that requests are accepted in conflict cycles alone and that the first ready after a reset comes in a conflict cycle (*Frome-SF interface*, section Timing of the wires).

Cases
-----

The bench follows that rule: it takes the phase from the first ``snp_req_ready`` and fails on any ready in an issue cycle (``9b5b1f3``).
Each new case was run on three RTLs: that of ``b8d36f8`` (before the mends), a copy of it with only the first ready moved to a conflict cycle (``old_phase``, the rate's defect kept), and a copy with only the mended ready (``old_ready``, the other two defects kept).
On ``b8d36f8`` itself every run fails at once on the phase (cycle 529), so the two copies show each case failing on its own defect.

.. list-table::
   :header-rows: 1

   * - case
     - what it drives
     - on the mended RTL
     - on the RTL with the defect
   * - ``+test=workload`` (``1478977``)
     - the sustained workload with four victims a round, and inside its 256 measured rounds begins of threads 1 and 3 (one sampled in an issue cycle, one in a conflict cycle), their commits, and pauses of two cycles on ``upd1`` and three on ``upd0``; the bound is one slot for each of the six events
     - ``round_cycles`` 2.023 (518 cycles)
     - ``old_phase``: ``ready high in issue cycle 528``, then ``round_cycles 2.859 is above 2.0 with four victims a round and one slot for each of 6 disturbances``
   * - ``+test=ring`` (``ee34754``)
     - sixteen rounds, aborts by a TXRD of a line the core does not hold and commits in turn, in each all eight threads ending two conflict cycles apart around one ring read of STATUS, which must split the threads once in end order (active up to ``k``, busy from ``k + 1``)
     - passes; the splits found cover ``k - 1`` to ``k + 3`` in 7 of the 8 abort rounds and all 8 commit rounds
     - ``old_ready``: 5 of 16 reads fail, first ``STATUS read 1ec1 around the ends by commit ... threads 00100000 neither active nor busy or both`` (cycle 17511)
   * - ``+test=reset`` (``d01b7d6``)
     - 300 cycles of random traffic, then 320 cycles of the 100 MHz tester clock on ``clk`` and ``ring_clk`` with ``scan_en`` high and random scan data, then both resets, CSR reads, traffic and the counters
     - passes, the write-back check armed throughout
     - ``old_ready``: ``write of word 0 without a read of it three cycles earlier`` in bank 1 during the shift, and the run stops

The ECO bench's commit-order cases that had a snoop or the thread's update accepted in an issue cycle now offer it there, and it is taken in the conflict cycle after (``02c178b``): 109 of 109 pass on both revisions.
The metal steppings' bench patch was rebased, and its EVICT before an INVAL is taken in a conflict cycle (``28cda3a``).
The ring reset figures of the interface (4 cycles after the fall, 3 after the rise, no frame started in a reset or its lost cycles) are checked as such, and the long ring reset case became ten resets, each with a frame whose data word arrives in the reset.
``snoop_latency`` is now 6, since a snoop accepted in a conflict cycle issues in the next cycle.
The lowest meeting counts are 10 (``aborts_update_first``, ``clear_with_aborts``, ``update_at_commit``), against the bench's floor of 10.

Traces
------

Every digest moved, since the bench itself changed.
To tell which mend moves which run, the bench of ``22b922a`` ran on the mended RTL beside three RTLs with fewer mends, at 1.25 ns (``scripts/freeze_compare.py --revision``, each RTL committed on a side branch that is not kept):

.. list-table::
   :header-rows: 1

   * - RTL beside the mended one
     - runs that differ
     - first cycle and ports
   * - none of the mends
     - all 11
     - cycle 528 (``+test=reset``: 526), ``snp_req_ready`` and ``upd_ready``: the first ready after the walk
   * - the ready mend alone
     - ``+test=ring`` and ``+test=reset``
     - ring: cycle 17508, ``ring_out_data`` (a STATUS read); reset: the other trace ends at cycle 28669, where the SRAM model stops it in the shift
   * - the ready and busy mends
     - ``+test=reset``
     - the other trace ends at cycle 28669, as above

So the ready mend moves every run from the first ready on, the busy mend moves only the STATUS reads of the ring run, and the shift mend only the reset run's shift.
The other nine runs are cycle for cycle the same with and without the last two mends.

Not run: the new cases on the final netlists outside sign-off's gate-level simulation, and the mutants' seeds 2 and 3.
The figure ``round_cycles`` now includes the six events, as the throughput run must, and is over the specification's 2.0, which does not allow for the slot that a wire or a pause takes by the interface; it stands on the pending list.
