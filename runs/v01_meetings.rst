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
  The cycle model also prints how many slots a walker took from requests in each run (:doc:`v02_slot_rule`), 887 over the eleven runs.

The bank, set, line and commit meetings use the issue and conflict cycles of the bench's cycle model, which applies the issue slot rule in every run.

Counts
------

The counts are from the eleven runs of ``make trace-match`` on the bench of ``c76e9af`` (the base RTL), summed, and from the twelve ECO runs of ``make eco-trace-compare`` and ``make eco-bench`` on the same bench (``+revision=eco`` on the ECO RTL).
The ECO column gives the totals that differ from the base's, which come from ``+test=commit_order`` and from ``+test=race``, where the snoops that meet a commit win.
The last column gives each run's count.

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
     - 140,816
     - 140,881
     - all
   * - ``set_in_next_slot``
     - two requests for one set in consecutive slots, where the later one reads the pending write-back
     - Order of processing
     - 22,914
     - 22,976
     - workload (1,406), conflicts 1 (5,045), conflicts 2 (5,631), victims (4,071), race (138), scrub (1,237), reset (850), ring (571), backpressure (3,436), signature (529)
   * - ``line_in_cycle``
     - requests for one line accepted in one cycle, processed snoop first, then ``upd0`` to ``upd3``
     - Order of processing
     - 2,164
     -
     - workload (61), conflicts 1 (353), conflicts 2 (371), victims (990), reset (75), ring (40), backpressure (274)
   * - ``victim_then_snoop``
     - a snoop of a line that a FILL took as victim in the slot before
     - Order of processing
     - 37
     -
     - workload (1), conflicts 1 (12), conflicts 2 (17), reset (3), ring (1), backpressure (3)
   * - ``snoop_then_victim``
     - a FILL whose victim is the line snooped in the slot before
     - Order of processing
     - 68
     -
     - workload (3), conflicts 1 (22), conflicts 2 (25), reset (2), ring (2), backpressure (14)
   * - ``update_after_inval``
     - a FILL, TXRD or TXWR of a core whose copy an INVAL took (``P`` clear, ``Q`` set)
     - Updates
     - 1,626
     -
     - workload (75), conflicts 1 (353), conflicts 2 (399), victims (2), race (16), reset (105), ring (70), backpressure (606)
   * - ``txwr_after_read``
     - a TXWR of a line answered to a READ and not yet acknowledged (``P`` and ``Q`` set)
     - Updates
     - 642
     -
     - workload (27), conflicts 1 (192), conflicts 2 (192), victims (1), reset (24), ring (18), backpressure (188)
   * - ``ack_without_copy``
     - an ACK whose way was taken or whose core's copy is gone
     - Updates
     - 1,282
     -
     - workload (82), conflicts 1 (379), conflicts 2 (418), victims (1), reset (59), ring (49), backpressure (294)
   * - ``aborts_snoop_first``
     - a snoop and an update that would both abort one thread in one conflict cycle
     - Aborts
     - 11
     -
     - race (11)
   * - ``aborts_update_first``
     - two updates that would both abort one thread in one conflict cycle
     - Aborts
     - 11
     -
     - conflicts 1 (1), race (10)
   * - ``snoop_at_commit``
     - a snoop that would abort a thread in the conflict cycle of its commit
     - Commit against a snoop
     - 31
     - 82
     - race (31)
   * - ``update_at_commit``
     - a FILL whose victim is in a thread's write set, in the conflict cycle of its commit
     - Timing of the wires
     - 10
     -
     - race (10)
   * - ``evict_at_commit``
     - a write-set EVICT in the conflict cycle of the thread's commit
     - Timing of the wires
     - 19
     -
     - race (19)
   * - ``abort_before_commit``
     - an abort in conflict cycle ``k - 2`` of a commit that takes effect in ``k``
     - Timing of the wires
     - 23
     - 38
     - victims (2), race (21)
   * - ``commit_after_end``
     - a commit of a thread that has already ended
     - Transactions
     - 98
     - 130
     - workload (3), conflicts 1 (25), conflicts 2 (27), victims (1), race (1), reset (32), backpressure (9)
   * - ``begin_while_active``
     - a begin of an active thread
     - Transactions
     - 19
     -
     - race (10), scrub (9)
   * - ``begin_with_commit``
     - a begin and a commit of one thread in one cycle
     - Transactions
     - 64
     -
     - workload (3), conflicts 1 (25), conflicts 2 (27), backpressure (9)
   * - ``wire_in_window``
     - a begin or commit sampled between a wire's sample and its conflict cycle
     - Timing of the wires
     - 13
     - 21
     - victims (3), race (10)
   * - ``begin_before_pass``
     - a begin fewer than 512 cycles after the thread's end, always refused
     - Scrubbing and busy threads
     - 10,445
     - 10,529
     - workload (17), conflicts 1 (113), conflicts 2 (95), victims (7), race (313), scrub (201), reset (8), ring (9,628), backpressure (63)
   * - ``begin_in_pass_window``
     - a begin 512 to 17,419 cycles after the thread's end, while a pass may run
     - Scrubbing and busy threads
     - 9,488
     - 9,650
     - workload (44), conflicts 1 (252), conflicts 2 (260), victims (1,574), race (584), scrub (3,988), reset (1), ring (84), backpressure (149), signature (2,552)
   * - ``walker_slot``
     - a walker that takes the slot after 16 slots of requests to its bank
     - Scrubbing and busy threads
     - 43
     -
     - scrub (43)
   * - ``begin_in_walk``
     - a begin during the initialization walk
     - Reset
     - 20
     -
     - reset (20)
   * - ``csr_in_clk_reset``
     - a CSR access while the ``clk`` domain is in reset or in its walk
     - Register ring
     - 33
     -
     - reset (33)
   * - ``ring_reset_in_access``
     - a ring reset while a CSR access waits in the station
     - Register ring
     - 19
     -
     - reset (19)
   * - ``words_in_ring_reset``
     - a frame whose words arrive in a ring reset or in the two cycles after it
     - Register ring
     - 10
     -
     - reset (10)
   * - ``hop0_while_open``
     - a hop-0 request that arrives while the previous access is open
     - Register ring
     - 11
     -
     - ring (11)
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
Two meetings that the interface names are not counted on their own.

* A ``tx_begin`` or ``tx_commit`` sampled in the first two cycles of ``rst_n`` low may or may not take effect, and the counters drop their view of the ``clk`` domain at the first low edge.
  The reset run's cases for design review E3 set these up in four rounds and check each pulse against the interface.
* A snoop held past a commit by a full response queue or by the walker's forced slot.
  The cycle model follows both, and ``+test=commit_order`` of the ECO bench sets them up, so its ``snoop_at_commit`` count includes them.

Runs
----

v01a: the base bench's eleven runs in ``make trace-match`` and the ECO bench's twelve in ``make eco-trace-compare`` and ``make eco-bench``, all passing, on the bench of ``c76e9af``.
The counts of the first version of the counters (commit ``dc5d7c2``, before the cycle model applied the slot rule everywhere) were lower for the bank and set meetings (30,534 and 23,518).
