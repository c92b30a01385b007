Throughput and latency figures as the requirements state them
=============================================================

The bench of ``49fb0fd`` measures the two figures that sign-off's goals read in a new way; the stimulus of every run is unchanged.

* ``round_cycles`` (``+test=workload``) is the rate of the worst span of rounds between two of the run's six events (two begins, two commits, pauses of two and three cycles on ``upd1`` and ``upd0``).
  A span starts with the first round that begins after the slot that the event before it takes, and ends with the last round that ends before the next event, so every round in it offers on every port and no wire takes effect in it.
  A rate lost after an event shows in the span that follows it; the event's own slot does not.
  The run's bound of one slot for each event over the 256 measured rounds stays a check that fails the run, apart from the figure.
* ``snoop_latency`` (``+test=latency``) counts from the cycle in which ``snp_req_valid`` rose with nothing ahead of the snoop, not from acceptance.
  The run's 48 snoops come in groups of eight whose valids rise in issue cycles and in conflict cycles in turn, and the run fails unless at least 20 of each kind are measured.

Every run below was built with the simulator (Verilator 5.046, the bench's build options of ``scripts/testbench.py``) and run at a clk period of 1.111 ns; the figures count cycles, so the 1.25 ns grade gives the same.

Round figure
------------

.. list-table::
   :header-rows: 1

   * - RTL
     - spans (rounds: cycles a round)
     - whole measured span
     - ``round_cycles``
     - verdict of the run
   * - ``9926252``, the RTL freeze (main's RTL is the same)
     - 16-50: 2.000, 52-78: 2.000, 82-108: 2.000, 111-137: 2.000, 142-168: 2.000, 170-196: 2.000, 200-271: 2.000
     - 518 cycles for 256 rounds, bound 524
     - 2.000
     - BENCH PASS
   * - ``3df3498``, the parent of the freeze, before the ready mend, with its first ready moved to a conflict cycle (``open | issue_cycle`` for ``open | ~issue_cycle`` in ``rtl/sf_frontend.sv``, a copy outside the repository)
     - 16-51: 2.000, 54-71: 3.000, 74-91: 3.000, 94-111: 3.000, 115-131: 3.059, 134-150: 2.941, 154-271: 3.000
     - 732 cycles for 256 rounds, bound 524
     - 3.059
     - BENCH FAIL: ``ready high in issue cycle 528`` and the bound (``732 cycles for 256 rounds, over two cycles a round and one slot for each of 6 disturbances``)
   * - ``3df3498`` as it is
     - not reached
     - not reached
     - not printed
     - BENCH FAIL at cycle 529 (``ready high in issue cycle 529``): the bench takes the phase from the first ``snp_req_ready``, which this RTL raises in its own issue cycle, so every later slot is judged one cycle off and the run stops at the bench's limit of 20 errors
   * - the ECO revision's, the base stepping's and the ECO stepping's RTL of main (the patched copies that ``make eco-sources metal-bench-sources`` makes), with their patched benches
     - every span 2.000
     - 518 cycles for 256 rounds
     - 2.000
     - BENCH PASS, as every other run of each (12 runs each)

On the RTL before the ready mend the span before the first event runs at two cycles a round, and after the first event the rate falls to three and stays there, which the figure shows; the whole span (732 cycles) would give 2.859.
On the frozen RTL every span runs at two cycles a round: the six events add 6 cycles to the whole span (518 against 512), within the bound.

Latency figure
--------------

.. list-table::
   :header-rows: 1

   * - bench
     - snoops measured, valids in issue cycles
     - most cycles from acceptance
     - ``snoop_latency``
     - verdict
   * - ``49fb0fd`` on main's RTL
     - 48, 24
     - 6
     - 7
     - BENCH PASS
   * - a copy of it with every valid moved to a conflict cycle (``at = next_conflict_after(now())``)
     - 48, 0
     - 6
     - 6
     - BENCH FAIL: ``directed case not reached: 0 of 48 latency snoops rose in issue cycles, where 20 or more of each kind are planned``
   * - the ECO revision's and both steppings' benches on their RTL
     - 48, 24
     - 6
     - 7
     - BENCH PASS

A snoop whose valid rises in an issue cycle waits one cycle for ``snp_req_ready`` and is answered 7 cycles after the rise; one whose valid rises in a conflict cycle is accepted at once and answered 6 cycles after.

Traces
------

The port traces did not move: the latency run's old offsets (``now() + 1`` and ``now() + 2`` after each drain) already put its valids in the same cycles, so ``make trace-record`` on the RTL of ``9926252`` wrote the same eleven digests, with the bench digest in the file's header changed alone.
The project's simulator ran the eleven runs of the bench of ``49fb0fd`` on main's RTL at 1.25 ns, by hand outside the make targets: each passed and printed its recorded digest, ``+test=reset`` included, with ``round_cycles`` 2.000 and ``snoop_latency`` 7.

Not run here: the figures on the final netlists and at the 1.25 ns period, which sign-off's bench and gate-level runs make (s22).
