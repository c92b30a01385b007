Frome-SF design review
======================

Each row is a fault that a review of the plan showed with a concrete case, with its fix and the run that covers it.
Rows R come from the review of the first plan, rows P from the review of the revised plan, rows C from the review of our own later changes, rows D from counterexamples and failing checks of the protocol models, rows E from the review of the ECO revision by a reader who had no part in it, rows G from the review of the 900 MHz speed grade, and rows M from the review of the spare cells and the metal-only steppings.
Bench runs are named by their plusargs, and "planned" marks a test or check that is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - Each round one snoop and four FILLs to distinct banks, every FILL taking a valid victim.
       With one message a beat the five messages need five cycles a round against two, queued recalls push snoop latency past 7, and the credits need far more places than the 4 first estimated.
       The first fix took 16 places, and the workload with a victim on every update then ran at 2.5 cycles a round, because two slots of five reservations were in flight and the last write's entries had not drained when the free places were counted.
     - high
     - A beat carries up to two recalls and one snoop response, and the mesh stop acts on the recalls first.
       The response queue has 20 places, against 19 needed (two slots in flight, four undrained recalls and the slot being issued).
     - ``+test=workload`` (``round_cycles`` 2.000 with four recalls a round), ``+test=victims``, ``+test=backpressure``
   * - R2
     - A thread of core 0 writes line V after another core's FILL took V as its victim, or after an INVAL of V, or its older TXWR is overtaken by an INVAL while held back by credits.
       The TXWR re-allocates V or survives the invalidation, and no abort is raised.
     - high
     - Every loss of a line is reported by EVICT, and an INVAL moves ``P`` into ``Q``.
       Only FILL allocates, so a TXRD or TXWR on a miss aborts with CAPACITY, and one that finds ``Q`` set without ``P`` aborts with INVAL_HIT_SET.
       Processing in acceptance order stops the overtaking.
     - message model, ``+test=victims``, ``+test=conflicts``
   * - R3
     - One INVAL every slot to bank 0 and the four updates to banks 1 to 4.
       A scrub slot that displaced only updates never walked bank 0, so every thread that had ended stayed BUSY for as long as the stream lasted.
     - high
     - A walker per bank uses idle slots and takes the next slot after 16 busy ones.
       A pass ends within 8,704 cycles, a begin is granted within 17,420, and a bank kept busy loses one slot in 17 (2.125 cycles a round).
     - ``+test=scrub`` (bank 0 kept taken, both bounds)
   * - R4
     - A TXWR held under response backpressure while its thread commits, begins and commits again.
       The one-bit epoch matches again when it writes back, so it counts in a transaction that never wrote the line.
     - medium
     - Requests are processed in acceptance order, and a begin or commit waits for the thread's earlier-accepted updates, so no update crosses two flips.
       The marking of stale updates in the first plan is no longer needed.
     - ``+test=victims``, ``+test=backpressure``, pipeline model
   * - R5
     - ``rst_n`` in mid-traffic leaves a ``W`` bit at the epoch that the thread starts at after reset, and a later READ aborts a transaction that never wrote the line.
       At power-up random ways are valid.
       The kit's SRAM model ORs writes, so zeros written over X stay X.
     - high
     - An init walk writes zeros into every set after each ``rst_n`` (512 cycles), with every ready low and begins refused.
       The macro is simulated with our own overwriting model, named as its model.
     - ``+test=reset``, ``make four-state``
   * - R6
     - An INVAL aborts thread 5, and the core, not yet seeing ``tx_abort[5]``, pulses ``tx_commit[5]`` one cycle later.
       The commit flipped the epoch back, and the aborted transaction's bits counted again.
     - medium
     - A commit or abort of an inactive thread has no effect.
       The interface states the window, with commit winning in the same conflict cycle and an abort two conflict cycles earlier ending the transaction first.
     - ``+test=race``
   * - R7
     - A clock tree rooted at the centre runs from the northeast pin to the register centre and back up to SRAM 0's clock pin, 440 um against 206 um along the north edge.
       Insertion at SS was estimated at 320 to 420 ps against the 350 ps target.
     - medium
     - The trunk runs west along the north edge over the SRAM row on M6 and M7, with a spine down each pair channel and the SRAM clock pins on the register tree.
     - ``make clock-check``: 56.4 ps spread and 286.7 ps insertion at SS in both modes (r02)
   * - R8
     - The ring pins and station were put at a middle channel, but with four pairs across the core the middle of the north edge is where SRAM 3 and SRAM 4 meet back to back.
     - low
     - The ring pins sit above channel 1, where the row leaves room for them.
     - ``make check-floorplan`` (31 passed in p03)
   * - R9
     - Writing the response queue in the conflict cycle puts the final aborted mask, the wire of about 100 um to the west edge and the queue's write steering into the one-cycle loop, about 120 ps at SS.
     - medium
     - The response is formed from the registered conflict results one cycle later, and snoop latency becomes 6 or 7 cycles.
     - ``+test=latency`` (``snoop_latency`` 7 from the valid's rise, 6 from acceptance), placed timing at SS (p03, +95.8 ps with ideal clocks)
   * - R10
     - An INVAL in bank 0 that hits thread t's read set, an EVICT in bank 1 that drops t's write-set line, and t's commit meet in one conflict cycle.
       A pipeline model with one bank and one thread per core never builds this state.
     - medium
     - The pipeline model has two banks, two cores of two threads each, and three lines of which two share a set.
     - pipeline model, ``+test=race``, ``+test=conflicts``
   * - P1
     - An accepted FILL of line L waits behind a busy bank, and a later snoop of L to another slot issues first.
       The snoop's presence misses the core that is receiving the line.
     - high
     - Requests are processed in acceptance order, with in-order issue.
     - ``+test=victims``, pipeline model
   * - P2
     - A READ gives another agent a copy of a line that core 0 holds, and core 0's thread then sends TXWR of that line.
       The TXWR crossed the READ on its way to the L1 and records ``W`` on a valid line, so another agent holds a copy of a line in the thread's write set and nothing aborts.
     - high
     - A READ sets ``Q`` for every present core, and the L1 acknowledges it with ACK.
       A TXWR that finds ``P`` and ``Q`` set aborts with READ_HIT_WRITE_SET and sets nothing.
     - ``+test=victims``, ``+test=conflicts``, message model
   * - P3
     - A commit takes effect ahead of its thread's queued update, which would have aborted the thread.
       The update then finds the thread inactive, its abort is lost, and the core takes a conflicting transaction as committed.
     - high
     - A begin or commit takes effect only after the conflict cycles of the thread's earlier-accepted updates, and ``tx_committed`` reports each commit.
     - ``+test=victims``, ``+test=race``, ``+test=backpressure``, pipeline model
   * - P4
     - A run of victims fills a core's four-entry recall table.
       With the overflow count, either a recalled line goes untracked and a stale TXWR sets ``W``, or the count never returns to zero and every later TXRD and TXWR of that core aborts.
     - high
     - Only FILL allocates, and a TXRD or TXWR that finds its core's presence clear aborts.
       The recall table and its count are removed.
     - ``+test=victims``, ``+test=conflicts``, message model
   * - P5
     - The response queue is full of recalls, the mesh stop waits for an L1 to take a recall, the L1 waits for ``upd<c>_ready`` to send an update, and the slice holds that ready low because it has no response place.
     - high
     - The interface requires the mesh stop and the L1s to take recalls and invalidations without waiting for their own updates, and ``snp_rsp_ready`` never waits for ``upd<c>_ready``.
       An L1 keeps an unsent EVICT as a mark in its line's tag.
       The message model has finite buffers.
     - message model deadlock check, ``+test=backpressure``
   * - C1
     - The plan preferred a victim way without live transactional bits.
       Whether a bit is live depends on aborts raised earlier in the same conflict cycle, which the compare stage cannot see without bringing the merge across the band into the loop.
     - medium
     - The victim in a full set is chosen by the replacement bit alone, with an invalid way taken first.
       The cost is more CAPACITY aborts in full sets.
     - ``+test=victims``
   * - C2
     - In-order issue ends a slot at the first head that breaks the port order.
       When ``upd2``'s head was accepted before ``upd1``'s, ``upd1`` waits a slot although its bank is free.
       Under the sustained workload a begin or commit that holds ``upd0_ready`` for one conflict cycle, or a core whose source pauses for two cycles, let that port take its next request in an issue cycle, between the other ports' runs, where it issued alone in every later slot: 3 to 5 cycles a round for as long as every port kept offering.
     - high
     - Every request ready is low in issue cycles, so every port accepts in conflict cycles and the requests of one conflict cycle form a run of rising ports.
       A port held by a wire or by its source joins the next run and loses its own slot alone.
       The slot lost to misaligned heads otherwise stays the cost of processing in acceptance order (P1).
     - ``+test=workload`` (``round_cycles`` 2.000, the worst span of rounds between two begins, two commits and pauses of two and three cycles, each span from the first round after the event's slot; at most one slot lost to each event over the 256 rounds), ``+test=backpressure``
   * - C3
     - The replacement bit moved only for a TXRD or TXWR of an active thread.
       The bank decides the bit in the conflict cycle from its own compare, so when an earlier request of the same conflict cycle aborted the thread, the bank still moved the bit and the sequential order did not.
       In a full set the next FILL then took a different victim and recalled a different line.
     - medium
     - A TXRD or TXWR that hits a way with its core's ``P`` set moves the replacement bit whether or not the thread is active and whether or not it sets its bit.
       The interface states it so, and the reference model follows it.
     - ``+test=victims``, ``+test=conflicts``
   * - C4
     - A TXRD of a line that core 0 does not hold aborts thread 0 in conflict cycle ``k``, and a ring read of STATUS samples in ``k + 1``.
       The thread's active bit has cleared and its busy bit follows the registered flip one cycle later, so STATUS reads 0x0000 although a begin then is refused for 512 cycles or more; an end by commit is the same.
     - medium
     - The busy term includes the flip itself.
       No begin takes effect in ``k + 1``, an issue cycle, so the begin path is unchanged.
     - ``+test=ring`` (STATUS read across sixteen rounds of eight transaction ends, by abort and by commit)
   * - C5
     - Functional traffic arms the SRAM model's write-back check on the walk after a reset, and shift mode then follows.
       The shifted flops drive the banks' write enables, and the check stops the simulation on a write without its read.
     - low
     - Each bank holds its SRAM's write enable low while ``scan_en`` is high, so a shift writes no tag, and the model fails on a write in a shift.
       On the netlist the shifted flops also write in the first cycles after ``scan_en`` falls, before the resets take hold, so the model stops the write-back check from the shift's tester clock until the next walk.
     - ``+test=reset`` (320 shift cycles on the tester clock after random traffic, then both resets and traffic), on the RTL and in sign-off's runs on the netlists
   * - D1
     - The message model's counterexample: a FILL sent to acknowledge a READ arrives after an INVAL and after the pending-only way was taken as a victim without a recall.
       It misses and allocates the line again with the core present, a later TXRD sets ``R`` in place of aborting, and the transaction commits although another core wrote the line after the read.
     - high
     - The acknowledgement is its own update, ACK (code 4) on a 3-bit op, which clears the core's ``Q`` on a hit with its ``P`` set and otherwise changes nothing.
       It never allocates and never moves the replacement bit.
       Keeping pending ways as victims was tried in the model and deadlocks.
     - message model, directed case in ``+test=victims``, ``+test=conflicts``
   * - D2
     - A TXRD of thread t misses and aborts t with CAPACITY in conflict cycle k, and ``tx_commit[t]``, sampled before, also takes effect in k.
       Commit wins, the abort is lost, and the transaction commits with a read that was never tracked.
     - high
     - A begin or commit takes effect in the first conflict cycle strictly after the conflict cycle of every earlier-accepted update of its thread.
     - pipeline model, ``+test=victims`` (TXRD held behind a busy bank and under backpressure while its thread commits), ``+test=race``
   * - D3
     - The pipeline model with the ECO flop, on a front end that lets a snoop accepted after the thread's last update share that update's issue cycle.
       That snoop sets the flop but meets the update's conflict cycle, and a later snoop accepted after the commit was sampled then meets the commit and wins, where the commit should.
     - medium
     - The RTL issues a slot only in rising port order with the snoop first, so the first snoop after the update is the one that can meet the commit.
       The interface now states that issue rule, on which the ECO's meeting rule rests.
     - pipeline model (``pipeline_eco``, and a copy with four requests that fails after 2,147 states on the other issue rule)
   * - E1
     - TXRD of thread 0 accepted in cycle 606, a READ of one of its write-set lines in 607, ``tx_commit[0]`` sampled in 608, an issue cycle.
       The READ cannot share the TXRD's slot, so the TXRD's conflict cycle is 611, the commit's 613, and the READ meets it in 613: the ECO aborts the thread and the base commits.
       The interface gave the issue cycle only for a request with nothing ahead, so a reader could put the READ in 611, where it aborts in both revisions, and the bench's own timing model did.
     - medium
     - The interface now gives the slot rule: a slot takes requests from the head of the acceptance order while the ports rise, the banks differ, no walker takes the slot and the response queue has room.
       The bench's cycle model applies the rule in every run, with the response queue's room and each bank's walker, and checks every end pulse and snoop response at the cycle that it gives.
       The random runs read the model's state, so their trace digests were recorded again from the frozen RTL.
     - ``+test=commit_order``: a TXRD of the thread and a snoop taken in the next conflict cycle, which meets the waiting commit, with ``s`` an issue and a conflict cycle (the ``update_meet`` cases, the ECO aborts and the base commits); every bench run
   * - E2
     - A commit sampled in issue cycle ``s`` with no update waiting takes effect in ``s + 1``, and a ``tx_begin`` sampled in ``s + 2`` is refused with BUSY, but the interface did not say where the wait ends.
       A begin that takes effect raises nothing, so a core that sends ``tx_begin`` in 584 beside a FILL of the thread and ``tx_commit`` in 587 has its commit ignored, because the begin takes effect only in 591, and the thread stays active with no end pulse.
     - medium
     - The wait is the cycles ``s + 1`` to ``k``, and the L1 raises neither wire of the thread again until it has seen its core's ``upd<c>_ready`` high after ``s``, which is low for exactly that wait.
       The bench's window for an ignored pulse now ends at ``k``.
     - ``+test=commit_order``: a begin of each thread in ``k`` (ignored) and in ``k + 1`` (refused with BUSY in ``k + 3``), 16 cases
   * - E3
     - ``tx_commit[0]`` high in the first cycle of ``rst_n`` low raises ``tx_committed[0]`` two cycles later, since the reset synchronizer reaches the thread state only then.
       The interface said that the wires are ignored while ``rst_n`` is low.
     - low
     - The interface now says that a wire sampled in the first two cycles of ``rst_n`` low can take effect and its pulse can come before the outputs are cleared.
       Gating the wires with the raw ``rst_n`` would add an asynchronous path.
     - ``+test=reset``: a commit of an active thread and a begin of an inactive one in each of the first three cycles of ``rst_n`` low and in the first ready cycle, four rounds, with each pulse before the outputs clear matched to a wire of the first two cycles or a pulse owed at the fall
   * - E4
     - Thread 0 has line L in its write set, and core 0 sends EVICT L, accepted in ``s - 3``, with ``tx_commit[0]`` sampled in issue cycle ``s``.
       Sent with ``upd0_thread`` = 1, the EVICT meets the commit, which wins; sent as thread 0's, the commit waits for it and the thread aborts with WRITE_SET_EVICTED.
     - low
     - None in the RTL, since nothing is processed between the EVICT and the commit, so no conflict is missed.
       The interface now says that a commit waits only for updates with its own thread's number, so the L1 sends such an EVICT as an update of that thread.
     - ``+test=race``: EVICT L at ``s - 3`` with the thread's own number (abort in ``s + 2``) and with the other thread's (commit in ``s + 2``), on all eight threads
   * - G1
     - A 900 MHz grade whose port budgets scale with the period (the mesh stop's 680 ps of 1,250 becoming 604 ps) hands the cluster's top new budgets for unchanged wires and neighbours, and the top has to be timed again.
     - high
     - Every port budget stays in ps at both grades, and only the core period and the crossing bounds follow the grade.
       The four SDCs are written from one description of clocks and budgets (``constraints/grades.toml``), not copied by hand.
     - sign-off's ``sdc`` check of ``frome_sf_900`` against the 900 MHz limits (s15); ``make sdc-check``
   * - G2
     - A base frozen with release 1.2's conflict loop passes at 900 MHz, and the ECO patched onto it then misses: ``thread_epoch`` at -2.9 ps and a snoop queue clock gate at -19.5 ps (e01, :doc:`../runs/t02_900_closure`).
     - high
     - The ECO is built and timed on every candidate base before the base is frozen.
       The ECO stage buffers a base net beside its driver where the patch loads it from afar, and repairs setup on the patch's own cells and nets alone.
     - e04 (``thread_epoch`` +32.0 ps, 92 cells of 200); sign-off of ``frome_sf_900_eco`` (s15)
   * - G3
     - At 1.111 ns the bench folds the ring clock's edges in another order, so the locked trace digests differ there even for the frozen RTL, and an RTL change for speed cannot be judged against them at the new period.
     - medium
     - The trace match runs at 1.25 ns against the digests of the frozen RTL, and at 1.111 ns the work tree's RTL and the frozen RTL (``9926252``) run in the same bench with their port traces compared in every run.
       Each comparison has a sign-off fault.
     - ``make trace-match``, ``make freeze-compare``; faults ``trace_digest`` and ``rtl_off_the_freeze``
   * - G4
     - A layout built and repaired to the 900 MHz constraints is not signed off at 800 MHz by that alone: the 800 MHz configuration runs its bench at 1.25 ns, bounds the crossings to 1.25 ns and holds the same hold limits on the same tree.
     - medium
     - Each revision's one layout is signed off under both configurations, and the own checks that read a grade's files run at each grade.
     - sign-off of ``frome_sf`` and ``frome_sf_eco`` on the 900 MHz layouts (s15); ``make signoff``
   * - G5
     - SLVT on a scan flop launches about 3.4 ps earlier at FF, and the worst hold slack at sign-off was +8.1 ps on a signature shift step, so an SLVT round could break hold where setup repair touches flops.
     - medium
     - Setup repair may swap only combinational cells to SLVT; flops, clock gates and latches stay LVT, and the hold-cell count is checked after the layout.
     - ``make slvt-share`` (3.8%), ``make hold-count`` (855 of 1,200); sign-off hold at FF (s15)
   * - M1
     - A new CONTROL register mapped to the nearest spare flop by cell alone lands on ``ring_clk`` (an unsynchronized crossing) or behind a bank's clock gate, where a write of bit 2 is taken only when that bank has a request in the same cycle; scan shift opens every gate and cannot show it.
     - high
     - Spare flops hang only on free-running ``clk`` leaves, and none on ``ring_clk``.
       The metal stage maps a new flop only to a spare flop whose clock reaches the ``clk`` port through buffers and inverters alone, and at least two such flops lie within reach of the CSRs.
     - ``make spare-report`` (all 49 spare flops free-running and in ``clk`` chains, 6 within 20 um of the CSRs, x02); the metal stage maps the SIG_OFF flop to ``spare_merge_7_SDFHx1`` on a free-running leaf (x03); the bench case that writes bit 2 with no bank request in flight (v03); sign-off's ``crossings`` and ``equiv`` on all four metal configurations (s18, and on release 2.2's layouts s20)
   * - M2
     - The ECO revision closes ``thread_epoch`` and ``tx_committed`` by sizing its own cells and buffering far drivers; fixed, unsized spares with their detours on the same registers miss setup at 900 MHz.
     - high
     - A base with spares is frozen only after the ECO and both metal steppings are built and timed on it.
       Synthesis of the spare base keeps the update merge's nets whole, so that the signature-off term joins the update aborts ahead of the lookup, and the spares over the conflict stage hold the change's cells twice over.
     - x02, x03, x04, s18 and s20: the ECO and both steppings were built and timed on each base before it was frozen, s09 for release 2.1 and r06 for release 2.2. On r06, by sign-off's timer, the base stepping meets 900 MHz (+21.4 ps) and the ECO stepping misses it by 93.1 ps on ``thread_epoch`` after eight stage attempts, which stands on the pending list; both steppings pass at 800 MHz (s20).
   * - M3
     - Spares budgeted against the base push the ECO layout, which may add 200 instances and remove no spare, past the band's 55%.
     - medium
     - The spares and the hold cells that their shift paths add are budgeted against the ECO layout at its limit; the hold-cell count stays at most 1,200 on every layout.
     - ``make utilization`` and ``make hold-count`` on release 2.2's layouts: base r06 54.68% with 909 spares in 96.8 um2 and 969 hold cells, ECO e12 54.74% with 182 of its 200 instances and 970 hold cells, both steppings as their revisions (s20); on release 2.1's s09 54.78% and e11 54.83% (s18); s05 at 126.2 um2 of spares failed at 55.02% (x02)
   * - M4
     - ``make signoff`` ran own checks beside two sign-off runs, their simulator builds ran the machine out of memory, and the kernel killed a run (s16).
     - medium
     - Every step's peak memory is measured, at most two sign-off runs go side by side, one of each grade, and layouts and own checks run only while no sign-off run is active.
       The measurement showed two ECO runs side by side filling the machine by themselves, so each pair also holds one run of each revision.
     - :doc:`../runs/s17_release_2_0_order` (release 2.0 whole, 79.6 minutes, machine peak 43.0 GiB) and :doc:`../runs/s18_release_2_1`: on the spare layouts a base run beside an ECO run at 7 jobs each lost the ECO run (c26), so each run now gets 4 jobs; ``make signoff`` of release 2.1, eight runs in four pairs at a machine peak of 35.7 GiB and the own checks of four layouts, run in two parts (c28); :doc:`../runs/s20_release_2_2_whole`: ``make signoff`` of release 2.2 in one whole run at a machine peak of 32.1 GiB

Findings without a failing case (the signature's cell count, the hold buffers on the SRAM inputs, and the compare and conflict stage budgets) are taken up in the Frome-SF design plan.
