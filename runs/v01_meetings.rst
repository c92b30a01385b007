Meetings in the bench runs
==========================

*Frome-SF interface* gives an outcome wherever requests, wires and resets meet on one bank, set, line, thread or CSR access.
Every bench run now counts these meetings and prints one line ``meeting <name> <count>`` for each of them before its ``TRACE`` and ``BENCH PASS`` lines.
The counters and their printing are in ``tb/frome_sf_meetings.svh``, which the bench includes, and the existing functions call them in one line each.

What is counted and where
-------------------------

Each meeting is counted where the bench already decides its outcome, from its reference model and cycle model and never from inside the slice.

* Requests are handed to the counter by ``process_due`` just before the model processes them.
  On the first request of a conflict cycle, every request of that cycle is judged against the model's state before the cycle, for the active threads that it would abort on its own and for the commits of those threads that take effect in that cycle.
  Bank, set and line meetings compare a request with the last one processed on its bank, using the bench's issue and conflict cycles.
* ``process_request`` reports each abort with its conflict cycle, which gives the abort two conflict cycles before a commit.
* Wires are counted when ``sample_wires`` samples them and when ``apply_wire`` applies them, before the bench decides whether they count.
* The ring's CSR response check, its reset and its lost-word path count the CSR and ring meetings.
  A counter clear counts as a meeting when an abort pulse that the model owes falls between the write's arrival and its response.
* The walker's forced slot is counted where the scrub run finds 16 READs in a row between two walker slots.

Outside exact mode the bench's conflict cycles are lower bounds, so in random traffic the bank, set, line and commit meetings follow the bench's cycle model rather than the slice's exact slots.

Counts
------

The counts are from ``signoff run signoff/frome_sf.toml --only design,bench`` at commit ``dc5d7c2``, summed over the eleven runs of the base bench, and from ``signoff run signoff/frome_sf_eco.toml --only bench`` at the same commit for the ECO bench (its twelve runs with ``+revision=eco`` on the ECO RTL).
The ECO bench gives the same counts in the eleven runs that it shares with the base, except that ``+test=race`` counts 6 commits after the end instead of 1, since there the snoops that meet a commit win.
Its column shows the totals that differ, which come from ``+test=commit_order`` and that difference.
In the last column, random traffic stands for the workload, conflicts, backpressure, ring and reset runs, which have it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 8 8 18

   * - meeting
     - what meets
     - section of *Frome-SF interface*
     - base
     - ECO
     - runs that reach it
   * - ``bank_in_slot``
     - two requests for one bank due in one issue slot, the later one issued in a later slot
     - Timing of the wires
     - 30,534
     - 30,572
     - all
   * - ``set_in_next_slot``
     - two requests for one set in consecutive slots, where the later one reads the pending write-back
     - Order of processing
     - 23,518
     - 23,570
     - all but latency
   * - ``line_in_cycle``
     - requests for one line accepted in one cycle, processed snoop first, then ``upd0`` to ``upd3``
     - Order of processing
     - 2,240
     -
     - random traffic, victims
   * - ``victim_then_snoop``
     - a snoop of a line that a FILL took as victim in the slot before
     - Order of processing
     - 48
     -
     - random traffic
   * - ``snoop_then_victim``
     - a FILL whose victim is the line snooped in the slot before
     - Order of processing
     - 54
     -
     - random traffic
   * - ``update_after_inval``
     - a FILL, TXRD or TXWR of a core whose copy an INVAL took (``P`` clear, ``Q`` set)
     - Updates
     - 1,539
     -
     - random traffic, victims
   * - ``txwr_after_read``
     - a TXWR of a line answered to a READ and not yet acknowledged (``P`` and ``Q`` set)
     - Updates
     - 711
     -
     - random traffic, victims
   * - ``ack_without_copy``
     - an ACK whose way was taken or whose core's copy is gone
     - Updates
     - 1,346
     -
     - random traffic, victims
   * - ``aborts_snoop_first``
     - a snoop and an update that would both abort one thread in one conflict cycle
     - Aborts
     - 13
     -
     - race (11), conflicts, reset
   * - ``aborts_update_first``
     - two updates that would both abort one thread in one conflict cycle
     - Aborts
     - 12
     -
     - race (10), conflicts
   * - ``snoop_at_commit``
     - a snoop that would abort a thread in the conflict cycle of its commit
     - Commit against a snoop
     - 15
     - 51
     - race
   * - ``update_at_commit``
     - a FILL whose victim is in a thread's write set, in the conflict cycle of its commit
     - Timing of the wires
     - 10
     -
     - race (10)
   * - ``evict_at_commit``
     - a write-set EVICT in the conflict cycle of the thread's commit
     - Timing of the wires
     - 11
     -
     - race (10 and 1)
   * - ``abort_before_commit``
     - an abort in conflict cycle ``k - 2`` of a commit that takes effect in ``k``
     - Timing of the wires
     - 15
     - 30
     - race, victims
   * - ``commit_after_end``
     - a commit of a thread that has already ended
     - Transactions
     - 65
     - 97
     - random traffic, victims, race
   * - ``begin_while_active``
     - a begin of an active thread
     - Transactions
     - 10
     -
     - race (10)
   * - ``begin_with_commit``
     - a begin and a commit of one thread in one cycle
     - Transactions
     - 63
     -
     - random traffic
   * - ``wire_in_window``
     - a begin or commit sampled between a wire's sample and its conflict cycle
     - Timing of the wires
     - 10
     - 18
     - race (10)
   * - ``begin_before_pass``
     - a begin fewer than 512 cycles after the thread's end, always refused
     - Scrubbing and busy threads
     - 10,199
     - 10,283
     - all but latency, reset, signature
   * - ``begin_in_pass_window``
     - a begin 512 to 17,419 cycles after the thread's end, while a pass may run
     - Scrubbing and busy threads
     - 9,145
     - 9,292
     - all but latency, reset
   * - ``walker_slot``
     - a walker that takes the slot after 16 slots of requests to its bank
     - Scrubbing and busy threads
     - 43
     -
     - scrub
   * - ``begin_in_walk``
     - a begin during the initialization walk
     - Reset
     - 16
     -
     - reset (10 and 6)
   * - ``csr_in_clk_reset``
     - a CSR access while the ``clk`` domain is in reset or in its walk
     - Register ring
     - 32
     -
     - reset
   * - ``ring_reset_in_access``
     - a ring reset while a CSR access waits in the station
     - Register ring
     - 19
     -
     - reset (10 and 9)
   * - ``words_in_ring_reset``
     - a frame whose words arrive in a ring reset or in the two cycles after it
     - Register ring
     - 10
     -
     - reset
   * - ``hop0_while_open``
     - a hop-0 request that arrives while the previous access is open
     - Register ring
     - 11
     -
     - ring (10 and 1)
   * - ``clear_with_aborts``
     - a counter clear written while aborts are raised
     - Registers
     - 10
     -
     - ring (10)

Directed cases
--------------

Eleven meetings were reached fewer than ten times before the directed cases (``aborts_snoop_first`` 3, ``aborts_update_first`` 2, ``snoop_at_commit`` 5, ``update_at_commit`` 0, ``evict_at_commit`` 1, ``begin_while_active`` 0, ``wire_in_window`` 0, ``begin_in_walk`` 6, ``ring_reset_in_access`` 9, ``hop0_while_open`` 1, ``clear_with_aborts`` 0).
Each now has a case that reaches it ten times by construction, timed in exact mode, and that checks both the outcome and that the meeting was counted.

* ``+test=race``: a READ or INVAL accepted in the cycle after the commit's sample, issued in the slot after the thread's own TXRD, meets the waiting commit and loses to it in both revisions.
  A FILL of another core whose victim is in the thread's write set, and a write-set EVICT sent with the other thread's number, meet the commit, which wins.
  A snoop and the thread's stale TXRD in one slot give the snoop's cause.
  A FILL victim and a write-set EVICT in one slot give the cause of the earlier port, tried in both port orders.
  A begin of an active thread raises nothing, and a begin sampled in the commit's conflict cycle is ignored.
* ``+test=ring``: a hop-0 request two cycles behind another gets an error, and a CONTROL write refused that way leaves CONTROL alone.
  CONTROL clears while all eight threads have a begin refused in every issue cycle, and the counters read afterwards must all agree with one clear cycle in the write's window, with the abort of that cycle left out.
* ``+test=reset``: begins of every thread in the walk after a minimum ``clk`` reset are refused with BUSY, and ring resets fall 2 to 6 cycles after a CSR read has arrived.

The clear's own cycle is not seen at the ports, and the aborts of these cases are raised in every issue cycle, so a clear cycle that counted its own abort would still agree with the cycle before it.
The check therefore holds the counters to one common clear, and does not tell the two apart.

Each new check was seen to fail once on a bad input, in a modified copy of the bench that is not committed.
A counter read one too high for thread 3 failed the clear check in all ten rounds, a counter that ignored EVICTs failed every ``evict_at_commit`` case, and a begin moved to the cycle after the commit's conflict cycle failed every ``wire_in_window`` case on its count and on its BUSY refusal, which the bench alone accepted.

Not counted
-----------

Every counted meeting is reached at least ten times, and none is a miss.
Two meetings that the interface names are not counted, because the bench does not decide them.

* A ``tx_begin`` or ``tx_commit`` sampled in the first two cycles of ``rst_n`` low may or may not take effect, and the bench drops its view of the ``clk`` domain at the first low edge.
* A snoop held past a commit by a full response queue or by the walker's forced slot moves its conflict cycle, which the base bench's cycle model does not follow.
  Only ``+test=commit_order`` of the ECO bench sets these up, and its ``snoop_at_commit`` count includes them.

Runs
----

Both sign-off runs passed at commit ``dc5d7c2``.
The base bench passed 15 of 15 items in 95 s including the build, and its eleven runs took 5.1 s of simulation together, the longest being ``+test=signature`` at 2.0 s.
The ECO bench passed 16 of 16 items in 118 s.
``make eco-sources`` applies ``eco/tb.patch`` with offsets only.
The coverage check at the same commit passed with 100% of lines (717) and 99.5% of branches (201 of 202, the one left being the ``else`` at ``rtl/sf_bank.sv`` line 532).
The new stimulus moves the trace digests of ``+test=race``, ``+test=reset`` and ``+test=ring``, which ``make trace-record`` wrote again, and the other eight stay as they were.
The project's simulator runs all eleven runs to ``BENCH PASS`` with the same digests and the same meeting counts as Verilator.
