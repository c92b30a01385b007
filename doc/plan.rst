Frome-SF design plan
====================

Frome-SF is the snoop filter slice of one core cluster of four cores with two threads each.
It records which L1 data caches hold each line, and which lines are in the read and write sets of each thread's hardware transaction.
It answers the mesh stop's snoops with the cores that hold the line and the transactions that the snoop aborts, recalls a line when a fill takes a valid victim, and tells each core when its transaction commits or aborts.
The ports, the order of processing and the registers are defined in the Frome-SF interface, and this plan follows it.

We build the slice flat in ASAP7 at 1.25 ns (SS, 0.63 V, 100 C).
Eight ``fakeram_256x128`` SRAMs hold the tags, one bank each, and about 48,000 standard cells are placed around them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - clocks
     - ``clk`` 1.25 ns, ``ring_clk`` 5.0 ns (asynchronous), 10 ns in shift mode
   * - tag banks
     - 8 banks of 256 sets with two ways, one SRAM each
   * - throughput
     - one snoop and four core updates to distinct banks every two cycles
   * - snoop latency
     - 6 cycles from acceptance without contention, 7 from a valid raised in an issue cycle
   * - read signature
     - ``SIG_BITS`` = 320 per thread, four hashed partitions of 80 bits
   * - response queue
     - 20 places
   * - size
     - 47,898 placed cells (run p03)
   * - core
     - 230.688 um by 153.360 um, 52.2% utilization with scan twins at the floorplan (run p03)

Units
-----

The counts by unit are estimates, because no recorded run counts the units separately.
The totals below them are measured.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - module
     - job
     - cells
   * - ``sf_frontend``
     - snoop queue and four update queues, acceptance order, signature hash, in-order issue, response credits
     - 3,200 (estimate)
   * - ``sf_bank`` (x8)
     - SRAM wrapper, bypass, tag compare, entry update, write-back register, scrub walker
     - 14,000 (estimate)
   * - ``sf_conflict``
     - signature read, merge in processing order, thread state, begin and commit wait, aborts and commits
     - 1,800 (estimate)
   * - ``sf_signature`` (x8, in ``sf_conflict``)
     - one thread's read signature in flops, four partitions
     - 15,100 (estimate, see below)
   * - ``sf_response``
     - 20-place response queue with the late select on ``snp_rsp_ready``, beats of two recalls and one snoop response
     - 5,500 (estimate, see below)
   * - ``sf_scrubber``
     - init walk after reset, scrub passes, busy threads
     - 600 (estimate)
   * - ``sf_ring_station``
     - ring station on ``ring_clk``, handshake to the CSRs
     - 1,200 (estimate)
   * - ``sf_csr``
     - ID, control, status, config and abort counters on ``clk``
     - 1,500 (estimate)
   * - ``sf_sram``, ``sf_clock_gate``, ``sf_sync``
     - wrappers for the macro, the ICG and the synchronizer
     - counted in their users
   * - sum of the estimates
     -
     - 42,900
   * - synthesized at ``SIG_BITS`` = 320
     - with 8,860 flops
     - 45,044 (p03)
   * - placed and repaired, without taps
     -
     - 47,898 (p03)

The signature estimate is the earlier 22,000 cells at 512 bits less the 6,856 placed cells that run p02 measured between 512 and 320 bits.
The response queue estimate is the earlier 4,000 cells for 16 places plus the 1,500 cells that the four extra places and the late select added in p02.
The others are unchanged from the earlier plan.

An earlier plan had a recall table (``sf_recall``, about 2,500 cells) that kept recalled lines until the core's EVICT.
It is gone, because only FILL allocates a way and a TXRD or TXWR that finds its core's presence clear aborts the thread.

Signature size
^^^^^^^^^^^^^^

``SIG_BITS`` (per thread, 256 to 768 in steps of 64) is the one size we can move.
It changes only the rate of false signature hits and has no effect on throughput, so we set it to the value that places nearest 48,000 cells.
Trial synthesis and placement with the same flow gave these counts.

.. list-table::
   :header-rows: 1

   * - ``SIG_BITS``
     - response queue
     - synthesized cells
     - placed cells
     - run
   * - 320
     - 16 places
     - 43,582
     - 46,380
     - p02
   * - 384
     - 16 places
     - 46,564
     - 49,183
     - p02
   * - 448
     - 16 places
     - 48,842
     - 51,675
     - p02
   * - 512
     - 16 places
     - 50,199
     - 53,236
     - p02
   * - 384
     - 20 places
     -
     - 50,755
     - p02
   * - 320
     - 20 places
     - 45,044
     - 47,898
     - p03

A step of 64 bits moved between 1,600 and 2,800 placed cells, the most at the small sizes.
With 16 places 384 came nearest.
The 20-place queue added about 1,500 cells, which made 320 the nearest size (102 cells under 48,000, against 2,755 over at 384).
``SIG_BITS`` is therefore 320, each partition has ``N`` = 80 bits, and the index is the 12-bit hash of the Frome-SF interface (Read signatures) modulo 80.
CONFIG reads 5.

The count is taken after placement and its repair.
Hold cells come after the clock tree and are counted apart (Hold repair).

Addresses and entries
---------------------

A line address ``addr[41:0]`` (physical address bits 47:6) is split as follows.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - bank
     - ``addr[2:0]``
     - one of eight banks
   * - set
     - ``addr[10:3]``
     - 256 sets per bank, the SRAM address
   * - tag
     - ``addr[41:11]``
     - 31 bits, kept in the way

One SRAM word holds one set.
A way takes 63 bits and the set adds its replacement bit, which brings the word to 127 bits.
The top bit of the 128-bit word is written as zero.

.. list-table::
   :header-rows: 1

   * - word bits
     - field
   * - 127
     - zero
   * - 126
     - replacement bit, names the way to take next
   * - 125:63
     - way 1
   * - 62:0
     - way 0

.. list-table::
   :header-rows: 1

   * - bits in a way
     - width
     - field
   * - 62:32
     - 31
     - tag
   * - 31:28
     - 4
     - presence ``P``, one bit per core
   * - 27:24
     - 4
     - pending ``Q``, one bit per core
   * - 23:16
     - 8
     - read ``R``, one bit per thread
   * - 15:8
     - 8
     - write ``W``, one bit per thread
   * - 7:0
     - 8
     - epoch, one bit per thread

A way is valid while any ``P`` or ``Q`` bit is set.
An ``R`` or ``W`` bit of thread ``t`` counts only while ``t`` is active and the way's epoch bit for ``t`` equals the thread's epoch.
This layout is ``set_t`` in ``sf_pkg``.

SRAM contents are undefined at power-up and are not touched by ``rst_n``.
After every ``rst_n`` the scrubber writes zeros into every set of every bank, one set per bank in each slot and all banks together.
The walk takes 256 slots, or 512 cycles.
Every ready stays low and every begin is refused with BUSY until it ends.

The kit's behavioural model of ``fakeram_256x128`` ORs the write data into the addressed word.
With it a bit once set can never be cleared, and zeros written over X stay X.
Neither the walk nor an entry update can be simulated with it.
We simulate the macro with our own model behind ``sf_sram``, which overwrites the word.
It is named as the macro's model in the sign-off configuration, and the RTL, the netlists and the four-state run all see the same array.
The model also checks its pins: every write must come three cycles after a read of the same word, as the bank's slot gives (Banks and the bypass).
The check starts only after the pins have shown a walk over all 256 words at one word a slot, which only the walk after a reset gives, so the state before the first reset is never judged.
In shift mode the bank holds the SRAM's write enable low, because the shifted flops would otherwise write words that no read preceded, so a shift writes no tag.
The model knows a shift by its tester clock, whose cycles are at least three times the shortest it has seen, and a write at an edge with a tester cycle on both sides is an error.
From the first tester cycle the write-back check stops until the next walk, because on a netlist the shifted flops hold their state after ``scan_en`` falls until the resets that follow take hold, and a write in those cycles has no read before it.

Pipeline
--------

Every bank does one read and one write in each two-cycle slot.
Requests issue in every other cycle, the issue cycles, and are accepted only in the conflict cycles between them, since every request ready is registered low for each issue cycle.
The first cycle in which ``snp_req_ready`` is high after a reset is a conflict cycle.
Cycles below count from the issue cycle ``i``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - stage
     - work
   * - ``a``
     - accept
     - handshake, input queue, acceptance order
   * - ``i``
     - issue
     - in-order prefix chosen, response places reserved, set and tag registered at the bank, signature indexes registered
   * - ``i+1``
     - read
     - SRAM read of the set
   * - ``i+2``
     - compare
     - bypass from the pending write-back, tag compare of both ways, qualification by thread state, result register next to the conflict unit
   * - ``i+3``
     - conflict
     - signature read, merge in processing order, thread state and aborts, and the bank forms the new set in its write-back register
   * - ``i+4``
     - write-back and queue
     - SRAM write, and the snoop response or recall formed from the registered results and written into the response queue
   * - ``i+5``
     - respond
     - ``snp_rsp_valid`` from the queue head

A request accepted in cycle ``a`` with nothing ahead of it issues in ``a+1``.
Its response is offered from ``i+5``, so a snoop without contention is answered 6 cycles after acceptance, or 7 after its valid rose when it rose in an issue cycle and waited for ready.
This meets the limit of 7 with no cycle to spare, and no stage can be added.
``+test=latency`` counts ``snoop_latency`` from the cycle in which ``snp_req_valid`` rose with nothing ahead of the snoop, over valids that rise in issue cycles and in conflict cycles, and measures 7 (6 from acceptance).

Issue
^^^^^

Requests are processed in the order in which they were accepted, and requests accepted in the same cycle are ordered snoop first, then ``upd0`` to ``upd3``.
The front end keeps that order in a FIFO of port ids and issues in order.
In each issue cycle it issues the longest prefix of that FIFO for which every one of these holds:

* the port ids rise strictly within the slot (snoop 0, ``upd0`` 1 to ``upd3`` 4),
* the banks are distinct,
* the response queue has a place for each snoop and FILL of the prefix,
* no bank of the prefix is taken by its walker in this slot.

The first request that fails ends the slot, and every request behind it waits for the next issue cycle.
Because the prefix is in acceptance order and its ports rise, the port order within a slot is also the acceptance order, and the conflict stage can merge a slot in port order.
When the heads are misaligned (a later port's head accepted before an earlier port's), the slot ends early and a slot is lost.
We accept that cost, because issue out of acceptance order would let a snoop overtake an accepted FILL of the same line.
Every port accepts in conflict cycles alone, so the requests of one conflict cycle lie in the FIFO as a run of rising ports.
A port whose ready is held for a begin or commit, or whose source pauses, misses a conflict cycle and joins the next run, and only its own request's slot is lost.
A port that took a request in an issue cycle would put it between two runs, where it issues alone, and with every port offering it would stay out of step and cost a slot in every round.
With the heads aligned, five requests issue every slot.

The issue stage runs from the queue heads in the southern band to the SRAM address pins at the north, about 150 um.
We estimated it at about 0.6 ns including the SRAM's 50 ps setup.
In p03 the worst ``clk`` path of the block ends in the front end's order FIFO (from ``snp_req_valid``, +95.8 ps).

Banks and the bypass
^^^^^^^^^^^^^^^^^^^^

The SRAM is single ported.
A bank reads in ``i+1`` and writes in ``i+4``.
Reads fall in one phase of the slot and writes in the other.
The request of the next slot to the same bank reads in ``i+3``, one cycle before this write, and compares in ``i+4``.
Its compare takes the set from the bank's write-back register when the sets match.
A request issued in ``i+4`` or later reads after the write.
Only the request of the previous slot can hold a write that the array has not yet taken, and one pending write-back register per bank is enough.
Walker slots go through the same path and see the same bypass.

The bank forms the new set from its own compare results and never waits for the conflict unit's merge.
A bit written for a thread that an earlier request of the same slot aborts carries the old epoch and so never counts.
Every write-back also clears the stale ``R`` and ``W`` bits of its set.

The replacement bit is decided the same way, in the bank and without the merge.
A TXRD or TXWR that hits a way with its core's ``P`` bit set moves the bit to the other way whether or not the thread is active and whether or not it sets its own bit.
The bank cannot know in its cycle that an earlier request of the same conflict cycle has aborted the thread, so the Frome-SF interface (Updates) states the rule without the thread's state, and the sequential order gives the same bit.
A FILL moves the bit unless it waits for the core's EVICT (``P`` clear and ``Q`` set), and an ACK never moves it.
The victim in a full set is chosen by the replacement bit alone, with an invalid way taken first.

Response queue
^^^^^^^^^^^^^^

A snoop makes one entry, and a FILL makes one when it takes a valid victim.
The front end reserves a place at issue for every snoop and every FILL of the slot.
The bank releases a FILL's place at compare when it makes no recall, that is when it takes no victim or one without a ``P`` bit, and the front end counts it free from the third issue cycle after the FILL's own.

The front end reads a registered count of free places.
The queue forms it in the cycle before each issue cycle, after that cycle's beat has left.
The worst sustained case is a snoop and four FILLs with valid victims in every slot, with ``snp_rsp_ready`` high.
At that point the count must cover these places.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - held by
     - places
   * - the slot issued four cycles earlier, which writes its entries in the issue cycle itself
     - 5
   * - the slot issued two cycles earlier, in its read stage
     - 5
   * - the four recalls of the slot issued six cycles earlier, whose snoop response has just left
     - 4
   * - the slot about to issue
     - 5
   * - total
     - 19

We take 20 places.
The first revision took 16, from a count that left out the slot being issued and allowed for at most three undrained entries.
With 16 the workload with a victim on every update ran at 2.5 cycles a round (p02).
With 20 the rounds run at two cycles with four recalls a round.
``+test=workload`` measures ``round_cycles`` 2.000: its measured rounds also hold two begins, two commits and two source pauses, three on each of cores 0 and 1, and the figure is the rate of the worst span of rounds between them, each span starting with the first round after the event's slot, so that a rate lost after an event shows in it.
Each event costs its core one slot, by the interface's wire rule or because its source offers nothing, and the run fails if the 256 rounds take more than two cycles a round and one slot for each event (they take 518 cycles, against 524).

A beat takes as many entries from the head of the queue as fit, up to two recalls and then one snoop response.
A recall behind a snoop response waits for the next beat.
At full rate each slot makes a snoop response followed by up to four recalls, and the queue holds S R R R R S R R R R and so on.
After the first beat ({S}) the beats are {R R} and {R R S} in turn.
Each slot's five entries leave in two beats, one per cycle, and four recalls a round are sustained while ``snp_rsp_ready`` stays high.

The first placement (p01) had its worst path from ``snp_rsp_ready``, which arrives 680 ps into the cycle, through the beat size into the free-place sum and the shift of every entry (-27 ps).
The queue now forms both next states, for a beat that waits and for one that leaves, from registered state, and ``snp_rsp_ready`` only selects between them in front of each register.
The ports were unchanged cycle by cycle over 2,000,000 compared cycles, and no path from ``snp_rsp_ready`` is among the worst since.

Conflict stage and timing
-------------------------

The conflict stage is one cycle by requirement, because the next slot must see the thread state that this one writes.
The state written at the end of conflict cycle ``k`` qualifies the next slot's compare in ``k+1`` and enters its conflict cycle in ``k+2``.

It starts at these registers:

* the result registers of the five requests (hit, presence, abort mask and cause, signature mask and indexes, recall), written at the end of compare,
* the snoop's signature index registers, pre-decoded into one-hot pairs of index bits and registered in the compare cycle,
* the thread state (active, epoch, waiting begin and commit),
* the 8 x 320 = 2,560 signature flops.

It contains the signature read of each thread and partition, the AND of the four partitions, the merge of up to five requests in processing order (the first request to abort a thread gives the cause, and each snoop gets its own aborted mask), commit wins, and the begin and commit that take effect.
It ends at the threads' active and epoch registers, ``tx_abort``, ``tx_abort_cause`` and ``tx_committed``, the snoop's aborted mask for the queue stage, and the signature insert flops.

The signature clear at the end of a transaction is taken from the registered flip one cycle later, which keeps a fanout of 320 flops per thread out of the loop.
The clear lands in the cycle between two conflict cycles, and lookups are qualified by the thread being active, so the late clear is never seen at the ports.

The budgets below are estimates from the kit's SS LVT Liberty at light load (about 30 to 50 ps a gate, 67 ps flop clock-to-output, 23 ps setup) and the platform's wire RC (about 20 ohm and 0.18 fF per um on M4 and M5).
The SRAM's figure comes from its one typical view, and sign-off derates such an instance by 10% in place of the 5% on cells and nets.
Each stage is held against 1,250 ps less 40 ps of setup uncertainty, and the tree's skew target is taken in full because launch and capture hang on different spines.

Compare stage, from the SRAM clock to the result registers next to the conflict unit:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - ps
   * - SRAM clock to ``rd_out`` (typical view)
     - 218
   * - into the channel logic and the bypass mux, whose select comes from a set match registered a cycle earlier
     - 40
   * - 31-bit tag compare (XNOR and a three-level AND tree) and way valid
     - 130
   * - hit and way select across 63 bits, with the select buffered
     - 90
   * - result terms: abort mask and cause, victim by the replacement bit, the victim line's signature indexes (hashed beside the compare), recall fields
     - 120
   * - wire across the southern band to the conflict unit, about 140 um with one repeater
     - 100
   * - derate, 10% on the SRAM and 5% on the rest
     - 46
   * - setup
     - 25
   * - skew allowance
     - 80
   * - total, against 1,210 available
     - 849, margin 361

Conflict stage, from the index and result registers to the thread and abort registers:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - ps
   * - clock to output of the index and result registers
     - 70
   * - index fanout to the eight signatures (buffer tree, about 60 um)
     - 80
   * - 80:1 read of each partition, four levels of one-hot 4:1 selects (estimated for 128:1 and kept as a bound)
     - 180
   * - wire from the signature arrays to the conflict logic, about 40 um
     - 30
   * - AND of the four partitions, qualified by INVAL and the thread being active
     - 60
   * - merge of up to five requests in processing order
     - 120
   * - thread state (commit wins, next active and epoch, abort and cause) and the wire to the abort registers at the south edge, about 30 um
     - 120
   * - derate, 5%
     - 33
   * - setup
     - 25
   * - skew allowance
     - 80
   * - total, against 1,210 available
     - 798, margin 412

At ``SIG_BITS`` = 768 (``N`` = 192) the partition read would gain a level, about 45 ps.
The thread state also reaches the eight banks for the next compare, but it starts at a register and arrives about 170 ps into the cycle, ahead of the SRAM data.

Placed timing at SS with ideal clocks and estimated parasitics confirms that both stages fit.

.. list-table::
   :header-rows: 1

   * - run
     - ``SIG_BITS``
     - WNS / TNS (ps)
     - worst ``clk`` path
   * - p01
     - 512
     - -27.0 / -1,255.9
     - ``snp_rsp_ready`` into the response queue's free-place sum
   * - p02
     - 384
     - +96.8 / 0
     -
   * - p03
     - 320
     - +95.8 / 0
     - ``snp_req_valid`` into the front end's order FIFO

The paths of the ring crossing, bounded to 1,250 ps, have +704 ps or more in p03.
The conflict stage remains the main risk after the clock tree, because it cannot be pipelined, its inputs come from every bank and all 2,560 signature flops, and its clock comes from the far corner.
Skew, hold and routed parasitics are not in these figures.

900 MHz grade
^^^^^^^^^^^^^

The 900 MHz grade runs the same block at 1.111 ns, with the port budgets of the 800 MHz part in ps and every crossing bound at one core period.
One layout of each revision, built to the 900 MHz SDC, is signed off under both grades.
Release 1.2's netlist placed at 1.111 ns missed by 52.0 ps, and only on the mesh stop inputs, whose 680 ps budget leaves 391 ps inside the block (t01).
The snoop handshake ran through the order FIFO's slot prefix sum and every entry's slot compare, 13 gates, so the FIFO's next state and count are now worked out for both values of the handshake and selected by it at the end.
With release 1.2's pin positions, ``snp_rsp_ready`` then missed on the response queue's entry clock gates, which are clocked about 100 ps ahead of the mean arrival, so each entry's gate now opens on either next state's load and the handshake selects only the data.
Setup repair may swap combinational cells of late paths to SLVT, and the ECO stage buffers the patch's far loads and repairs the patch's own cells (t02).
On the routed base of r05 every class keeps at least 61 ps at SS by the flow's timer, the SRAM read through the partition hash 91.3 ps and the conflict loop 175.0 ps, which the ECO takes to 32.0 ps (e04).

Transactions, epochs and scrubbing
----------------------------------

Each thread has an active bit, an epoch bit, a waiting begin or commit, and a busy bit while its last scrub is unfinished.
``tx_begin[t]`` and ``tx_commit[t]`` are sampled at the end of cycle ``s`` and take effect in conflict cycle ``k``, the first conflict cycle strictly after the conflict cycles of every update of the thread accepted in ``s`` or earlier.
The thread's core has ``upd<c>_ready`` low from ``s+1`` to ``k``, and no later update of that core can slip in ahead.
A commit raises ``tx_committed[t]`` in ``k+1``, and a refused begin raises ``tx_abort[t]`` with BUSY in ``k+1``.
A commit and an abort of the same thread in one conflict cycle resolve as commit wins in this base revision.
That is why the wait must end strictly after the update's conflict cycle.
If a commit could take effect in the same cycle as its thread's last update, a CAPACITY abort raised by that update would lose to the commit (see Model findings).
The ECO adds a flop per thread, ``snoop_first``, so that a snoop's abort wins over a commit in the same conflict cycle when the snoop was accepted in the commit's sampling cycle or earlier (*Frome-SF interface*, section Commit against a snoop).

A commit or an abort flips the thread's epoch, which removes its read and write set at once.
The stale bits stay in the SRAMs until a scrub pass clears them.
Each bank has its own walker, which uses the bank's idle slots.
After the bank has been taken by requests for 16 slots in a row, the walker takes the next slot, and the request for that bank (with everything behind it in order) waits.

A pass must visit 256 sets in every bank and gets at least one slot in 17.
It ends within 256 x 17 = 4,352 slots, or 8,704 cycles.
It cannot end sooner than 256 slots, or 512 cycles, which is why a begin that takes effect fewer than 512 cycles after the end is always refused.

A begin is refused until a pass that started after the thread's last transaction ended has finished.
A transaction that ends just after a pass started waits for that pass and the next one, at most 2 x 8,704 = 17,408 cycles.
The pipeline adds at most 12 cycles, which the scrubber and conflict unit must keep to.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - cycles
   * - the flip reaches the scrubber
     - 1
   * - the next pass starts after the running one ends
     - 1
   * - the first walker slot waits for an issue cycle
     - 2
   * - the last walker slot goes from issue to write-back and its done flag is registered
     - 5
   * - the busy bit clears
     - 1
   * - the begin waits for its conflict cycle
     - 2
   * - total
     - 12

A begin is therefore granted at the latest 17,420 cycles after the transaction ended.

A bank kept busy gives one slot in 17 to its walker while a pass runs.
Because issue is in order the whole slot waits, not only the request for that bank.
With a fixed pattern of five banks kept busy and passes running back to back, a round takes 2 x 17/16 = 2.125 cycles.
The other banks' walkers use the same lost slot, since their banks are idle in it.
With banks that vary, a bank is taken in a slot with probability 5/8, and a run of 16 comes about once in 1,800 slots.
The cost does not show in the workload, where every bank is idle in at least one slot in four.

One epoch bit per thread is enough.
An update reads the epoch at compare, one cycle before its conflict cycle, and writes back in the cycle after it.
The only flip that can fall between is the one in its own conflict cycle.
Processing in acceptance order keeps an update from being overtaken by the request that aborts its thread.
The begin and commit wait for the thread's earlier-accepted updates, and an update accepted in one transaction is processed inside it.
A second flip needs a begin, which comes at least 512 cycles later, after a full pass has cleared the old epoch's bits.
An update therefore never crosses two flips, and the earlier plan's marking of updates as stale is not needed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - domain
   * - ``clk``
     - 1.111 ns (900 MHz grade) or 1.25 ns (800 MHz grade)
     - 10 ns
     - everything except the ring station
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - ring station

In shift mode ``scan_en`` is 1 and both clock ports carry the 100 MHz tester clock.
There are eight chains, each within one clock domain, and chain 7 is the ring domain.
``scan_out`` is 0 in the RTL until the chains are stitched after placement.
Every clock gate is an ICG behind ``sf_clock_gate`` with its test enable on ``scan_en``.
Registers with a reset use a synchronous reset from their domain's synchronized reset, because no ASAP7 scan flop has an asynchronous reset.

Resets
^^^^^^

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins.
Each passes a two-flop synchronizer (``sf_sync``, plain flops without reset) in its own domain, and the synchronized reset is the synchronous reset of that domain.
Nothing is forced low combinationally.
Every valid and ready, ``tx_abort``, ``tx_abort_cause``, ``tx_committed`` and ``ring_out_valid`` is a register that the reset clears, or such a register ANDed with another signal (``upd<c>_ready``).
Each goes low at the first edge at which the synchronized reset is high.

These registers have no reset:

* the response payload registers, which are clock-gated and hold their last value, so the payload outputs have no meaning while their valid is low,
* the CSR read data, so that a read acknowledged just before ``rst_n`` still hands its value to the ring station,
* the ring station's held request fields and its frame position, which follows the input through ``ring_rst_n`` so that a frame cut by the reset is not taken apart as two new frames,
* the synchronizers, including the two of the CSR handshake.

A gated register that the reset must reach has the reset in its gate's enable (the banks' result registers, and the signatures, whose clear includes the reset).

The latencies follow from the two flops.
The first flop can go metastable at the first edge after a pin changes, and then takes the new level one edge later.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - event
     - first edge clean
     - first edge lost
     - Frome-SF interface
   * - ``clk`` outputs low after ``rst_n`` falls
     - 3rd edge
     - 4th edge
     - within 4 cycles
   * - ``clk`` edges still in reset after ``rst_n`` rises
     - 2
     - 3
     - outputs 0 for up to 4 cycles, then the walk
   * - ``ring_out_valid`` low after ``ring_rst_n`` falls
     - 3rd edge
     - 4th edge
     - within 4 cycles
   * - ring words lost after ``ring_rst_n`` rises
     - those at the first 2 edges
     - those at the first 3 edges
     - 3 cycles

The interface's figures allow for the lost edge.
The bench has no metastability, so it sees the clean case, but it checks the interface's figures and starts no ring frame in a ring reset or in the 3 cycles after it.

For the reset to act at all, the first synchronizer flop must sample the low cleanly on at least one edge.
An edge at either end of the pulse can be lost to metastability, so three edges must fall inside it, which needs a little over two cycles.
One edge with the synchronized reset high resets every register that has a reset, so nothing behind the synchronizer needs a longer pulse.
The interface states 4 cycles of each clock, which covers this with a cycle to spare.

After ``rst_n`` is released, the scrubber's init walk takes 512 cycles with every ready low.
The interface bounds the whole time to the first ready at 530 cycles after the rise, and ``+test=reset`` checks that bound.

The handshakes need no longer pulse.

* ``rst_n`` clears the acknowledge and the ``clk`` side of the CSR handshake in one edge, and the side arms again only after it has seen the request low.
  An access open at the time gets no acknowledge during the reset or the 512-cycle walk after it (128 ``ring_clk`` cycles), so the ring station's 6-cycle window runs out and it answers with the error bit.
  An acknowledge that the station has already seen completes normally, with the unreset read data of the access.
* ``ring_rst_n`` clears the station's request, its busy and done state and its delay line in one edge.
  The ``clk`` side sees the request fall within 3 ``clk`` cycles, less than one ``ring_clk`` cycle, and drops its acknowledge.
  The station's acknowledge synchronizer is not reset and shows the true level again 2 ``ring_clk`` cycles later.
  A new request is accepted only while the synchronized acknowledge is low, so a stale acknowledge cannot complete it.

At power-up both resets are asserted, and the unreset synchronizers take the other side's reset value within two edges.

Ring to CSR crossing
^^^^^^^^^^^^^^^^^^^^

The ring station reaches ``sf_csr`` over a four-phase request and acknowledge.
The request passes a two-flop synchronizer into ``clk`` and the acknowledge one into ``ring_clk``.
The station holds write, address and write data from raising the request until it sees the acknowledge, and the CSR side holds the read data from raising the acknowledge until it sees the request fall.
The held data paths are bounded by a maximum delay of 1.25 ns without a hold check, and a synchronized request acts at least one full period after its first flop captures.
The data has settled by then.
In p03 these paths have +704 ps or more.

Every frame leaves 8 ``ring_clk`` cycles after its first word arrived.
The response's first word must therefore be formed in the seventh cycle, which leaves the station 6 cycles after the second word to see the acknowledge.
Counted from the edge that takes the second word:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - ``ring_clk`` cycles
   * - request raised
     - 0
   * - ``clk`` side synchronizer, access and acknowledge (4 ``clk`` cycles with alignment, 5 ns)
     - 1
   * - acknowledge synchronizer, one more cycle if its first flop goes metastable
     - 2 to 3
   * - status and read data registered
     - 1
   * - total, against 6
     - 4 to 5

The return phase takes about as long, and the handshake is idle again up to 7 ``ring_clk`` cycles after the second word.
The interface therefore asks for requests with hop count 0 at least 10 ``ring_clk`` cycles apart, and one that comes while the previous access is open gets an error response and is not done.

Floorplan
---------

The outline is a rectangle of 1.5:1, wider than tall.
At ``SIG_BITS`` = 320 the standard cells take 7,219 um2 with their 8,860 flops counted as scan twins, and the eight SRAMs take 8 x 16.72 x 84 = 11,236 um2, 18,455 um2 together (p03).
At 52% utilization the core needs 35,490 um2, and at 1.5:1 that is 230.7 um by 153.8 um.
These are the outline's set values, and the floorplan script derives them again from each netlist.

The script snaps the outline to the grid.
The width is four SRAM pairs of 1,068 sites (0.054 um) each, 4 x 57.672 = 230.688 um.
The height is the SRAM row of 312 rows (0.27 um) above a band of 32 steps of 2.16 um, which keeps the SRAMs' lower edge on a row and on an M4 track, 84.24 + 69.12 = 153.360 um.
The core of 35,378 um2 is at 52.2% with scan twins, and 53.1% after taps and repair in p03, against a limit of 62% for placement.

SRAM row
^^^^^^^^

The eight SRAMs stand in one row along the north edge, as four facing pairs.
The SRAM's pins are all on its west edge on M4, with ``clk`` at its top.
The west SRAM of each pair is mirrored (MY) and both pin edges face the pair's channel.
The pairs meet back to back, with SRAM 0 at the west edge and SRAM 7 at the east edge.
The east SRAM of a pair stands at the last site that fits inside the pair, and the channel between the pin edges is 24.2 um wide.

.. list-table::
   :header-rows: 1

   * - pair
     - SRAMs (MY, R0)
     - pair starts at x (um)
     - channel starts at x (um)
   * - 0
     - 0, 1
     - 0.000
     - 16.720
   * - 1
     - 2, 3
     - 57.672
     - 74.392
   * - 2
     - 4, 5
     - 115.344
     - 132.064
   * - 3
     - 6, 7
     - 173.016
     - 189.736

Coordinates are from the lower left corner of the core.
All SRAMs have their lower edge at y = 69.12 um, and their upper edge 0.24 um under the north edge of the core.
Each SRAM brings 267 signal pins to its channel at a 0.288 um pitch.
A channel takes 534, far below its M4 and M6 tracks.

Southern band
^^^^^^^^^^^^^

Below the row is a band 69.12 um tall across the full width.
Placement is free within the band and the channels apart from a 2 um halo around each SRAM and the ECO region.

The ECO region sits at the middle of the band.
It holds twice the area of the ECO's 200 instances at the netlist's mean cell size (about 64 um2 at 0.16 um2 a cell), and placement may fill a fifth of it, which makes it about 9 um by 9 um.
The ECO adds one flop per thread (``snoop_first``) and about 30 gates inside the loop, and its new flops join existing chains and clock leaves.
On the r04 base of release 1.1 the ECO stage added 82 cells there, 8 flops, 73 gates and one hold cell, and moved none (e03); on r03 it added 93 (e02).
On the r05 base of release 2.0 it added 92, 84 of them in the region and 8 buffers beside the base drivers of nets that the patch loads from more than 35 um away, and moved none (e04).

Spare cells
^^^^^^^^^^^

Either revision may be the one that the cluster tapes out, and a later change to it should reuse every base-layer mask.
From release 2.1 the base carries spare groups that such a change wires up in metal and vias alone (see Metal-only steppings), built by default (``SPARES=1``, at four threads); ``SPARES=0`` at eight threads builds release 2.0's layout, which has none.
The groups go into the free sites of the detailed placement, near points of a grid over each region, so that no cell moves for them and everything up to ``4_place`` stays as it was (x02).
Each region is the box of its placed cells, less the outer 5% on each side, and a grid point within 10 um of an earlier region's group is dropped.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - grid
     - groups (s06)
   * - threads
     - ``u_conflict.thread_*``, ``tx_*``, ``wire_*``, ``queue_snoop_aborted``
     - 2 x 2
     - 4
   * - csr
     - ``u_csr.*``, in channel 1
     - 1 x 3
     - 3
   * - banks
     - ``g_bank*.u_bank.result_*``, held south of the SRAMs
     - 8 x 1
     - 8
   * - conflict
     - ``u_conflict.*``
     - 5 x 3
     - 15
   * - frontend
     - ``u_frontend.*``
     - 3 x 2
     - 1
   * - band
     - the whole band
     - 8 x 2
     - 11

The SRAM row means the macros and their halo here: the CSR logic sits in channel 1, and its groups with it, while the bank groups stay south of the SRAMs.
A default group holds one each of NAND2 and NOR2 at x1 and x2, AOI21, OAI21, AO22 and XOR2x2, INVx1, INVx2, BUFx2 and one SDFHx1, with a TIELOx1 whose output feeds every spare input.
The groups over the thread registers and the conflict stage hold the change's cells twice over: 9 INVx1, 7 NOR2x1, 3 OAI21x1 and two each of NAND2x1, AOI21x1 and AO22x1, beside one AOI22x1, OAI22x1, BUFx4 and the rest.
CSR groups carry two flops.
XOR2x2 stands for XOR2x1, since it is the only XOR that synthesis uses and it is narrower.

Outputs are open, and the gates, tie cells and tie nets are dont_touch, so repair neither removes nor resizes them.
The spare flops clock from the ``clk`` port's net ahead of every clock gate, with SE on ``scan_en`` and D on the tie net, so the tree hangs them on free-running leaves and the scan stitch and the tree stage's leaf order put them into the ``clk`` chains in falling clock arrival.
They carry no dont_touch, which the tree builder refuses on a sink.
No spares go on ``ring_clk``, because no planned change touches the ring station.

On s06 the 42 groups hold 967 cells in 102.1 um2, the farthest point of the band is 21.0 um from a group, and 6 spare flops lie within 20 um of the CSRs (``make spare-report``, which also checks the planned change against the spares within reach of the cells that it touches).
The budget is the ECO layout's: the core allows 19,457.9 um2 at 55%, and the ECO layout on s06 is at 19,399.5 um2 (54.83%) with 133 of its 200 instances; a spare plan of 126.2 um2 put the base itself at 55.02% (s05).

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 12 22

   * - edge
     - ports
     - pins
     - layers
     - place
   * - west
     - ``snp_req_*`` (53) and ``snp_rsp_*`` (117)
     - 170
     - M4, M6
     - below SRAM 0
   * - south
     - ``upd0_*`` to ``upd3_*`` (4 x 48) and ``tx_*`` (56)
     - 248
     - M5
     - full width
   * - north
     - ``ring_clk``, ``ring_in_*`` and ``ring_out_*``
     - 35
     - M5
     - above channel 1
   * - north
     - ``clk``, ``rst_n`` and ``ring_rst_n``
     - 3
     - M5
     - in the die margin east of SRAM 7
   * - east
     - ``scan_en``, ``scan_in`` and ``scan_out``
     - 17
     - M4, M6
     - below SRAM 7

The counts come from the port widths and add to the 473 ports of the top.
The south count is that of the 3-bit update op, and p03 placed the 2-bit op with 244.
The SRAMs block M1 to M4, so north pins can only sit above a channel or beside the row.
Release 1.0 fixed the edge and the span of each group and let the pin placer choose the positions within it; from release 2.0 the floorplan puts every signal pin where release 1.2's final DEF has it.

Signals route on M2 to M7, and only M5 to M7 over the SRAMs.
M1 holds the cell pins and rails, and M8 and M9 carry supply only.

Clock and power
---------------

The clock enters at the northeast corner.
A spine buffer stands at the top of each pair channel and drives every register, clock gate and SRAM clock buffer in its pair's quarter of the die.
The tree builder runs the trunk from the pin west along the north edge to the four spine buffers, balancing the quarters against each other, and grows a balanced tree of LVT buffers below each spine.
Clock nets above the leaves are routed on M6 and M7, so the trunk runs over the SRAM row on M6 with M7 for the drops.
The SRAM clock pins hang on the register tree rather than on a separate macro tree.
Each has a buffer of its own at the top of its channel, which the tree builder balances like a register.
The flow estimates clock wires with the layers' own resistance rather than the platform's single clock figure, which is more than twice that of M5.

The targets are 80 ps of skew and 350 ps of insertion at SS, the figures of the cluster L2 on the same tap.
The cluster sees the skew between the slice's sinks and the L2's as well as the skew inside the slice.
The L2's sinks arrive at 350 ps, so every ``clk`` sink of the slice must arrive at SS between 270 and 350 ps, in both modes.
A sink before 270 ps would lead the L2 by more than the skew target, and one after 350 ps would trail it.
``make clock-check`` holds the skew, the 350 ps ceiling and, on ``clk``, the 270 ps floor on the routed layout over every register and SRAM clock pin, in both modes.

The first routed tree with spines reached its sinks at SS between 230.3 and 286.7 ps (r02), 56.4 ps apart, so it led the L2 by 63 to 120 ps.
Its spread fits the 80 ps window, so the whole tree only has to start later.
The shift that centres the spread in the window is 270 + (80 - 56.4) / 2 - 230.3, about 52 ps.
We put it at the root, as two kept BUFx4 in series beside the clock pin, ahead of the tree builder's root buffer.
At the root the delay is common to every sink, so it changes neither the spread nor the port budgets, which follow the tree's mean arrival.
The first takes 28 ps at SS and the second, which drives the root buffer's large input, 38 ps, and together they move every sink by 52 ps against the tree without them.
The routed tree then reaches its sinks at SS between 282.3 and 340.3 ps (r03), 12 ps inside the floor and 10 ps inside the ceiling.

The tree's own insertion moved by up to 35 ps between placements at 900 MHz, which a fixed chain passes on to the ends of the window.
The chain now has one or two stages, sized from BUFx2 to BUFx8, picked after the tree is built so that the estimated centre of the window lands at 331 ps, since the routed tree comes out 17 to 26 ps earlier than that estimate.
In r05 it is one BUFx3, and the routed tree reaches its sinks at SS between 285.2 and 344.8 ps.
With SLVT read, the tree builder filled its leaves with up to 52 sinks, so each leaf now drives at most 20, and its skew bound is 52 ps: at 60 ps it used the whole bound and passed 350 ps, and at 45 ps the SRAM write-data pins each took a hold cell.

We tried buffering the trunk and spines ourselves and naming only the nets below them to the tree builder.
Its sinks spread over 284.7 ps with 540.4 ps of insertion before repair, because the builder does not balance the nets behind clock gates once nets are named, and a 173 um trunk of minimum width gave the far spine a 243 ps slew (r02).

We do not root the tree at the centre.
Finding R7 of the design review measured the path from the pin to the register centre and back up to SRAM 0's clock pin at 440 um, against 206 um along the north edge.

The power grid has these layers:

* M1 and M2 rails along the rows,
* M5 to M7 straps, with the M5 straps over the SRAMs joining their M4 supply pins,
* M8 and M9 straps, which stand for the cluster's grid and whose M9 feed points are the sources for static IR drop.

The static drop is held to 3% of the supply on each rail (about 19 mV at 0.63 V), with 6 mW for each SRAM (about 9.5 mA) and the cells' power from the workload run's activity.
What the cluster grid drops above the feed points is the integrator's share, since the drops of the levels add.

The feed points are the cluster's bumps over the block.
The bump map is not known to the block, so we take a bump of each rail on every second M9 strap of its net (43.2 um apart) and every 50 um along it, with the VDD rows at 27, 77 and 127 um and the VSS rows at 52, 102 and 152 um from the die's lower edge.
Each bump is a 16 um pad, fed at points 2 um apart along the strap under it.
Fed only at the ends of its M9 straps, the block drops 4.4% on VDD, and with one point per bump 3.9% (i01).

LVT is the base flavour, for the flops and the clock tree too.
SLVT is kept to at most 25% of cells, counted by our own check.
Synthesis uses LVT only, and setup repair may swap combinational cells to SLVT, never flops, clock gates or latches: 3.8% of the cells in r05.
Hold cells are RVT, as below.

Hold repair
^^^^^^^^^^^

Hold is repaired to a margin of 10 ps over the 8 ps hold uncertainty, at SS and FF, and the base's final layout holds at most 1,200 hold cells (``make hold-count``).
Release 1.0 held 3,641, and their classes set the rules below (h01).

* An input that goes straight into a register misses hold by the derates alone, because the port's minimum input delay of 0 counts from the early arrival of its reference register and the capture from the late arrival of its own.
  The address bits go into a queue's second stage and head stage, so their delay goes once on the port's net ahead of the input buffer, where it serves both.
  Only inputs whose buffer keeps 150 ps of setup slack get it there.
* The SRAM asks 50 ps of hold at every corner, against about 55 ps of clock-to-output and inverter on the write data at FF, so most ``wd_in`` pins take one hold cell.
  The clock window leaves no room to move the SRAM clocks further ahead of the ``write_data`` registers (h03).
* Scan chains visit their clock leaves in falling order of arrival, so every shift step to another leaf goes to an earlier clock.
* Hold repair runs before setup repair, because setup repair repairs any standing hold miss itself first, with the larger buffers of setup repair.
* Hold repair takes the library's hold cells, HB1xp67 to HB4xp67 in RVT, which give about twice the delay per area of a BUFx2 at FF (42 ps for HB4xp67 against 14 ps, in the footprint of a BUFx4).
  The platform bars every fractional drive (``*xp*``) cell, and we bar RVT, so the hold cells are freed for hold repair alone.
  They routed without a router violation and passed sign-off's DRC.
* Ends that meet the margin get nothing more, and there is no hold repair on global routes.
  The round on extracted wires after the detailed route pads every end still under the margin.

The release 1.1 base holds 1,046 hold cells: 600 on SRAM pins, 340 on input ports, 52 on shift paths and 54 between gated registers (r04).
The r05 base of release 2.0 holds 855.

Verification
------------

A SystemVerilog reference model serves as the scoreboard of the self-checking top-level testbench.
It processes the accepted requests one at a time in acceptance order as the interface defines, and predicts every response, recall, abort, commit, register value and ring word.
The bench checks values and order exactly, and checks cycles where the interface fixes them (latency without contention, the conflict cycle of a begin or commit, the ring's 8-cycle delay, the reset bounds).
It is written from the interface, apart from the RTL.

The bench's cycle model applies the interface's issue slot rule in every run.
It takes the phase from the first cycle after a reset in which ``snp_req_ready`` is high, which is a conflict cycle, and the bench fails on any ready that is high in an issue cycle.
It decides each slot in its issue cycle from the requests accepted before it.
The room in the response queue follows the registered free count of Response queue, with the beats taken at the ports, and each bank's walker visits one set in every slot that no request takes.
From these issue cycles the bench checks every end pulse at its cycle, every snoop response from ``i + 5`` (exactly then when the entry before it has left by ``i + 4`` and the beat of ``i + 4`` did not wait), and that ``upd<c>_ready`` stays low while a wire waits.

The interface gives the first walker slot of every pass (Scrubbing and busy threads): ``k + 3`` for a pass started by an end in conflict cycle ``k``, which takes a slot from a bank that requests have held for 16 slots only from its second slot on, and 8 cycles after the last walker slot of the pass before for a pass that waited, which can take its first slot from such a bank.
The bench takes both exactly.
It still keeps one reading of the slot timing for each outcome where the documents leave one open, checks the ports against every reading, drops the readings that a port contradicts, and counts a request on whose issue cycle the readings still differ as undetermined.
Every run prints that count, and at both grades it is 0 in every run.

These are its runs, with the plusargs of the design description.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - covers
   * - ``+test=workload +seed=1``
     - 288 rounds of one READ and four FILLs to distinct banks, every FILL taking a valid victim, with cores 0 and 1 on banks of their own and the snoop and cores 2 and 3 rotating over banks 0, 3, 4 and 5, and inside the 256 measured rounds begins of threads 1 and 3 and then their commits (of each kind one sampled in an issue cycle and one in a conflict cycle), a pause of 2 cycles on ``upd1`` and one of 3 cycles on ``upd0``, printing ``FIGURE round_cycles``, the rate of the worst span of rounds between two events from the first round after the event's slot, and failing if the 256 rounds take more than two cycles a round and one slot for each event, then random traffic
   * - ``+test=latency +seed=1``
     - snoops without contention against held, written and read lines, alone or beside a TXRD or four FILLs, in groups of eight whose valids rise in issue cycles and in conflict cycles in turn (at least 20 of each), printing ``FIGURE snoop_latency`` from the cycle in which the valid rose (at most 7)
   * - ``+test=conflicts +seed=1``, ``+test=conflicts +seed=2``
     - random traffic with transactions, stale updates and ACKs, and begins and commits at quiet points
   * - ``+test=victims +seed=1``
     - a full response queue of recalls drained under random ready, stale TXRD and TXWR after a recall and after an INVAL, TXWR after a READ before the ACK, a snoop behind a FILL held by a busy bank, a TXRD held behind a busy bank or under backpressure while its thread commits, a TXWR held while its thread commits, begins and commits again, an ACK whose way was taken as a pending-only victim
   * - ``+test=race +seed=1``
     - a READ taken in a conflict cycle against a commit sampled at each cycle offset from it (the commit wins in the same conflict cycle, and an abort two conflict cycles earlier wins), an INVAL, a write-set EVICT and a commit in one conflict cycle, a write-set EVICT at ``s - 3`` with the thread's own and the other thread's number, and READs accepted after the commit that they meet, one of them offered in the commit's own issue cycle and taken in the next, and in every bank and way a FILL that waits for its core's EVICT, which must leave the replacement bit alone
   * - ``+test=scrub +seed=1``
     - bank 0 kept taken by READ snoops so that its walker needs its forced slots, with the 8,704-cycle pass bound and the 17,420-cycle grant, then 60,000 cycles of a fixed bank pattern with continuous begins and commits, a pass that each bank in turn finishes last, which must end at the same cycle for every bank, and a walker slot after a TXWR of a line whose tag another set holds
   * - ``+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7``
     - both resets at the minimum length from a random start state with accesses in the first cycles, each reset alone and both together in mid-traffic, each reset in every cycle of a CSR access, ten ring resets (the first a long one) that fall with one-word frames just ahead and with a frame whose header arrives in the cycle before the fall and whose data word arrives in the reset, where a CONTROL write may or may not be done, a write whose header comes in the first cycle after the lost ones, which must be done, the 530-cycle ready bound, 320 cycles of the 100 MHz tester clock on ``clk`` and ``ring_clk`` with ``scan_en`` high and random ``scan_in`` after 300 cycles of random traffic, then both resets, CSR reads, traffic and the counters, with the SRAM model's write-back check armed through the shift, and begins and commits in the first three cycles of ``rst_n`` low and in the first ready cycle
   * - ``+test=ring +seed=1``
     - CSR reads and writes, read-only and unused addresses, the 10-cycle spacing of hop-0 requests, the counters and CONTROL, frames of every kind with ``clk`` traffic, and 16 ring reads of STATUS, each with all eight threads ending two conflict cycles apart around it, by aborts (a TXRD of a line that the core does not hold, cause CAPACITY) and by commits in alternate rounds, whose value must split the threads once in the order of their ends (active up to a thread's conflict cycle ``k``, busy from ``k + 1``), with the ring phase drifting so that the read falls on both parities
   * - ``+test=backpressure +seed=3``
     - random traffic with ``snp_rsp_ready`` low for long stretches, stale updates, misaligned heads and random ring frames
   * - ``+test=signature +seed=1``
     - 320 rounds in which each thread reads a line whose four signature indexes it shares with an INVAL, inserted through each update port in turn, so that every reachable index of every partition is set from every port and the INVAL aborts all eight threads, with INVALs that differ in one partition checked to miss

All eleven runs pass in Verilator, the sign-off's simulator, and in the project's simulator, and give the recorded trace digests in both at 1.25 ns (v05).
After its shift mode the ring clock restarts half a picosecond off the ``clk`` grid, as from power-up, so that no ``ring_clk`` edge falls exactly on a ``clk`` edge, which the two simulators would order differently.
Each run also counts the meetings whose outcome the interface gives (two requests for one bank in a slot, a snoop or an update in a commit's conflict cycle, a begin in a pass, a reset in a CSR access and the others) and prints the counts at its end.
Every meeting is reached at least ten times over the runs, the rare ones by directed cases (v01).
The fewest are ``aborts_update_first``, ``clear_with_aborts`` and ``update_at_commit`` with 10 each, then ``hop0_while_open`` and ``words_in_ring_reset`` with 11 and ``wire_in_window`` with 13.
The digest folds an output only once the power-on reset has acted in its domain, and a response payload or ring word only while its valid is high, because a four-state simulator holds unknowns where a two-state one starts at random.
A random draw is made one statement at a time, because the two simulators evaluate a call's arguments in opposite orders, which once gave ``+test=victims`` a different line pool in each.
Four concatenations still draw twice in one expression, which both simulators evaluate left to right, although the language does not fix that order.

The ECO revision
^^^^^^^^^^^^^^^^

The ECO revision's bench is the same bench with ``eco/tb.patch`` applied, which adds the switch ``+revision=base`` or ``+revision=eco`` (base when absent) to the reference model and the bench, a per-cycle port trace under ``+trace`` (printed as ``@trace`` lines, since the bench writes no file), and the run ``+test=commit_order``.
With ``+revision=base`` on the base RTL the patched bench gives every run's result and trace digest unchanged.
``+test=commit_order`` sets up each order of the interface's section on the commit against a snoop, with each of the three snoop causes (93 cases), and checks the cause, the end pulse and its cycle, the snoop's ``snp_rsp_aborted`` bit, and the planned acceptance, sampling and conflict cycles.
A snoop or update that a case offers in an issue cycle is taken in the conflict cycle after it, and the rows below name both cycles where they differ.
As in every run, the bench's cycle model applies the interface's issue slot rule, so a TXRD of another bank taken in the snoop's conflict cycle issues in the same slot behind it, and a snoop held by a full response queue or by the walker's forced slot is issued where the model's room and walker put it.
Sixteen more cases send a ``tx_begin`` of each thread in the commit's conflict cycle ``k``, where it is ignored, and in ``k + 1``, where it is refused with BUSY in ``k + 3``; they come out alike on both revisions.
Each case is run on both revisions, and the run prints how many of its cases each revision decides and how many come out alike.

.. list-table::
   :header-rows: 1
   :widths: 44 20 12 12 12

   * - case
     - cycles
     - base
     - ECO
     - alike
   * - snoop taken at ``s - 5`` (``s`` an issue cycle) or ``s - 4`` (``s`` a conflict cycle)
     - ``j < k``
     - abort
     - abort
     - yes
   * - snoop offered at ``s - 4`` or ``s - 3`` and taken at ``s - 3`` (``s`` an issue cycle), or offered at ``s - 3`` or ``s - 2`` and taken at ``s - 2`` (``s`` a conflict cycle)
     - ``j = k``
     - commit
     - abort
     - no
   * - snoop offered at ``s - 2`` or ``s - 1`` and taken at ``s - 1`` (``s`` an issue cycle), or offered at ``s - 1`` and taken in ``s`` (``s`` a conflict cycle)
     - ``j > k``
     - commit
     - commit
     - yes
   * - snoop offered in ``s`` or at ``s + 1`` and taken at ``s + 1`` (``s`` an issue cycle), or taken in ``s``, or offered at ``s + 1`` and taken at ``s + 2`` (``s`` a conflict cycle), with no update waiting
     - ``j > k``
     - commit
     - commit
     - yes
   * - a TXRD of the thread at ``u = s - 3``, snoop taken before it or with it
     - ``j < k``
     - abort
     - abort
     - yes
   * - a TXRD of the thread offered at ``s - 2`` and taken at ``s - 1`` with the snoop, behind it (``s`` an issue cycle)
     - ``j < k``
     - abort
     - abort
     - yes
   * - a TXRD of the thread at ``s - 3`` and a snoop offered at ``s - 2`` or ``s - 1`` and taken at ``s - 1`` (``s`` an issue cycle), or a TXRD at ``s - 2`` and a snoop offered at ``s - 1`` or in ``s`` and taken in ``s`` (``s`` a conflict cycle), meeting the waiting commit
     - ``j = k``
     - commit
     - abort
     - no
   * - snoop taken at ``s - 3`` meeting the commit, with a TXRD of the thread offered in ``s`` (an issue cycle), which waits for the commit and is taken at ``s + 3``
     - ``j = k``
     - commit
     - abort
     - no
   * - a TXRD of the thread in ``s`` (a conflict cycle) and a snoop offered at ``s + 1`` and taken at ``s + 2``, meeting the waiting commit
     - ``j = k``
     - commit
     - commit
     - yes
   * - a TXRD of the thread offered in ``s`` (an issue cycle), which waits for the commit and is taken at ``s + 3``, and a snoop offered in ``s`` and taken at ``s + 1``
     - ``j > k``
     - commit
     - commit
     - yes
   * - a TXRD of the thread offered at ``s - 2`` or ``s - 1`` and taken at ``s - 1`` with no snoop between, and a snoop taken at ``s + 1`` (``s`` an issue cycle), or a TXRD offered at ``s - 1`` and taken in ``s`` and a snoop offered at ``s + 1`` or ``s + 2`` and taken at ``s + 2`` (``s`` a conflict cycle), meeting the waiting commit
     - ``j = k``
     - commit
     - commit
     - yes
   * - two snoops of another bank offered at ``s - 4`` and taken at ``s - 3`` and ``s - 1``, a TXRD of the thread taken with the second, and the snoop offered in ``s`` (an issue cycle) behind them and taken at ``s + 1``, meeting the waiting commit
     - ``j = k``
     - commit
     - commit
     - yes
   * - snoop taken at ``s - 3`` (``s`` an issue cycle) and held past ``k`` by a full response queue, or by the walker's forced slot
     - ``j > k``
     - commit
     - commit
     - yes
   * - snoop taken at ``s - 2`` (``s`` a conflict cycle) and held by a full response queue, with a TXRD of the thread offered at ``s - 1`` and taken in ``s`` behind it
     - ``j < k``
     - abort
     - abort
     - yes

Every case in which the snoop meets the commit and was accepted in ``s`` or earlier differs between the revisions (27 of the 109 cases), and the others test the order rule on both.
``make eco-bench`` runs ``+test=commit_order`` on the base RTL with ``+revision=base`` and on the ECO RTL with ``+revision=eco``.
Crossed, each fails with the expected errors, so the switch decides the outcome.

``make eco-trace-compare`` runs every base run with the patched bench on both revisions and compares the port traces cycle by cycle.
A run may differ only first at ``k + 1`` of a conflict cycle ``k`` in which a snoop accepted first met its thread's commit, and only in that thread's end pulse ports.
At 1.25 ns ten of the eleven runs are identical, and ``+test=race`` first differs at cycle 826, the pulse of a snoop accepted in cycle 821 that meets thread 3's commit, sampled in cycle 823, in conflict cycle 825.
The comparison fails on a trace with one flipped bit where no meeting is, on another port flipped at a meeting's pulse, and on a flip at a meeting where the commit was sampled first.
The ECO bench runs in Verilator only, and ``make eco-bench`` runs seed 1 (seeds 2, 3 and 7 also passed once).

The partition hashes are linear in the address bits, so in every set each line shares all four indexes with 31 other tags, and a signature hit between such lines is certain rather than rare.
The interface allows it, since other lines can hit, but a larger signature would not remove these hits, only those of the other lines.

``make model`` runs the two Murphi models outside CI.
The message model has the L1s, the mesh stop and the slice exchanging messages through finite buffers, treats any message that a state does not expect as an error, and checks that no write-set line leaves an L1 without an abort, that data and order hold, and that nothing deadlocks.
The pipeline model runs the slice cycle by cycle with its tables and only the stalls and bypasses stated here, at two banks, two cores of two threads and three lines of which two share a set.
Each counterexample becomes a bench case.

Our own checks are make targets, and each fails when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - what it holds
     - state
   * - ``make check-floorplan``
     - outline and aspect, SRAM row, pairs, orientation and pin edges, halos and the ECO region, pin sides and layers, scan flops and clock gates on ``scan_en``, routing and supply layers
     - 31 passed in p03
   * - ``make trace-match``
     - port traces of a restructured revision against the recorded digests, at 1.25 ns where they were recorded
     - in place
   * - ``make freeze-compare``
     - port traces of the work tree's RTL against those of the frozen RTL of ``9926252``, cycle by cycle in the same bench at 1.111 ns
     - in place
   * - ``make floorplan-reference``
     - outline, SRAM placements and every pin's name, layer, shape and position of a final DEF against release 1.2's (``tests/floorplan/release_1_2.txt``), on both revisions
     - in place
   * - ``make four-state``
     - no control output unknown after reset in a short four-state simulation of the netlist
     - in place
   * - ``make slvt-share``
     - at most 25% SLVT cells
     - in place
   * - ``make utilization``
     - utilization of the placed layout within 3 points of the 52% target
     - in place; 54.36% on the base and 54.39% on the ECO layout (r04, e03)
   * - ``make scan-shift``
     - a shift through every chain of the final netlist, with the chains' lengths from the stitch
     - in place
   * - ``make clock-check``
     - 80 ps of skew, 350 ps of insertion and, on ``clk``, no sink before 270 ps, at SS over every register and SRAM clock pin in both modes
     - in place
   * - ``make hold-count``
     - at most 1,200 hold cells in the base's final netlist and over the stage logs' repairs, and the logs account for the netlist's
     - 1,046 of 1,200 (r04); fails on r03 (3,641)
   * - ``make hold-classes``
     - each hold cell in the class of the worst hold path through it, on any stage's database
     - in place (h01)
   * - ``make eco-bench``, ``make eco-trace-compare``
     - the ECO's order cases on both revisions, and the base runs' traces on both revisions
     - in place
   * - ``make eco-count``
     - at most 200 cells added, moved, resized and removed by the ECO, hold buffers included, from the two final DEFs
     - 82 of 200 (e03)
   * - ``make eco-checks``
     - on the ECO layout: the floorplan check with the base's ECO region, the equivalence proof of the routed netlist against the patched RTL, four-state, SLVT share, clock check, scan shift, utilization, the order cases, the trace comparison and the instance count
     - all pass (e03)

The sign-off command covers the rest.

Mutants that no test catches
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Some drawn mutants change no port in any cycle, and we answer them with a short simulation of the mutated RTL beside the clean one instead of a test.
With each of the kinds below, every bench run gives the same trace digest as the clean RTL.

* A bank's ``update_valid`` or ``busy_count`` without its reset.
  Either differs only in the first cycle of reset, and the next edge clears it, since the compare stage and ``issue_cycle`` are reset.
* A bank's ``write_valid`` without its reset.
  The write-back in flight when the reset comes is done in its first cycle, and the init walk then writes zeros over that word.
* A signature partition whose clock gate runs on the inverted clock.
  Inserts and clears come only in issue cycles, so the flops take their new value half a cycle early, and lookups come only in conflict cycles.
* The ring station's acknowledge synchronizer with one stage.
  The acknowledge is seen one ``ring_clk`` cycle earlier, but the response still leaves 8 cycles after the request with the same data, and the interface fixes no completion time within the 6-cycle window.
* The snoop queue's head register loaded while the queue is empty.
  Nothing reads the head while the count is 0.

Metal-only steppings
--------------------

Each revision gets a metal stepping that adds CONTROL bit 2, signature off (*Frome-SF interface*, section Signature off), made on its routed database in metal and vias alone.
The stepping's RTL is ``metal/rtl.patch``, which applies to ``rtl/`` and, after ``eco/rtl.patch``, to the ECO's copy.
It keeps the revision's update-abort merge and read multiplexer as they are and lays the new term over them: the signature-off abort joins the update aborts ahead of the signature lookup, and the stepping's ID and bit 2 override the read data.

.. list-table::
   :header-rows: 1

   * - layout
     - built from
     - configurations
     - build folder
   * - base
     - RTL, with the spare plan (``SPARES=1``)
     - ``frome_sf_900``, ``frome_sf``
     - ``build/frome_sf``
   * - ECO
     - ``eco/rtl.patch`` on the base's routed database
     - ``frome_sf_900_eco``, ``frome_sf_eco``
     - ``build/eco``
   * - base metal stepping
     - ``metal/rtl.patch`` on the base's routed database
     - ``frome_sf_900_metal``, ``frome_sf_metal``
     - ``build/metal``
   * - ECO metal stepping
     - ``metal/rtl.patch`` on the ECO's routed database
     - ``frome_sf_900_eco_metal``, ``frome_sf_eco_metal``
     - ``build/eco_metal``

Kept nets
^^^^^^^^^

Synthesis merges the update-abort merge into its readers, so a routed netlist has no net at which a metal change could join it early.
With ``SPARES=1`` every synthesis keeps the nets of ``metal/hooks.txt`` whole: the update merge's inputs and outputs, the snoop's abort and cause, the early abort and cause, the lookup enable, the CONTROL write and the CSR read multiplexer.
The ECO's patch script then adds the late snoop's abort, cause and lookup at those nets, and on s06 it adds 111 cells with ``thread_epoch`` at +55.1 ps (x02).
Without them, the signature-off patch derived from the whole patched netlist copied about 700 cells from the register inputs back, behind the lookup.

The metal change
^^^^^^^^^^^^^^^^

``make metal-cone`` synthesizes the change's cone alone from the spare cells (``metal/sig_off_cone.sv``: the SIG_OFF flop, its read-back and ID, and the signature-off term), which is both the spare plan's test case and the patch.
Built for area it took 157 cells and was eight x1 cells deep after the kept ``update_abort`` net; it is now built to a period of 200 ps, 190 cells four to five deep.
``scripts/metal_cone.py`` wires it onto the kept nets and register outputs that ``metal/cone_ports.txt`` names, and moves the loads of each kept net that the cone replaces.
The metal stage (``flow/metal.tcl``) maps the cells in signal order, each to the free spare of its cell nearest the pins and mapped cells that it meets, then in four passes moves each cell to a free spare nearer all its pins, and maps the flop to a spare flop whose clock reaches ``clk`` through buffers and inverters alone.
It frees the taken spares' dont_touch, rewires, destroys the wires of every touched net, routes them incrementally and fails on any instance added, removed, moved, turned or resized, fill included.
``make metal-prove`` proves the routed netlist against the stepping's synthesized netlist, with the unused spares left out and the taken flop named by its register.

Then each cell that is late on placement parasitics and lies off the way from its latest input's driver to its loads moves onto it, and, worst slack first by the stage's timer, the driver of each new net that spans 15 um or more moves to a free x2 spare of its cell within 5 um, or a free spare buffer within 5 um takes the loads of a net of 25 um or more.
Five stage runs on three bases each fixed the cause that the one before showed (x03): the cone alone in place of the patched netlist's cones, mapping in signal order, dense groups at the kept nets, the cone built to a period with the groups sized to it, and passes toward nearer spares; with every stepping built and timed on it, s09 was frozen as release 2.1's base.
On r06, release 2.2's base on the mended RTL, three more runs added the strong drivers and the moves onto the way (x04).
The stage changes no instance and leaves no router violation.
By sign-off's timer the base stepping meets 900 MHz (+21.4 ps), and the ECO stepping misses it by 93.1 ps on ``thread_epoch``: the kept ``update_sig_mask`` nets settle near 920 ps in the northeast of the update merge, each chain of spares crosses about 40 um to the early aborts, and the ECO's own commit logic behind them takes about 115 ps more than the base's (s20).
The ECO stepping's 900 MHz miss stands on the pending list, and both steppings pass at 800 MHz (s20).

Sign-off order
^^^^^^^^^^^^^^

A whole sign-off run of one configuration takes 25 to 34 minutes at 7 jobs and peaks at 18 to 19 GiB for the base and 23 to 24.5 GiB for the ECO, mostly in the simulator builds that its checks start side by side, and each 800 MHz configuration also builds the simulator for its fault entries inside the run.
At 4 jobs one run of release 2.2 takes 52 to 80 minutes and peaks at 14 to 19 GiB, and a pair at 32.1 GiB of the machine (s20).
Two ECO runs side by side fill the 47 GiB machine by themselves and lost a run twice, and on the spare layouts a base run beside an ECO run, at 7 jobs each, lost the ECO run too (c26, s18).
A metal stepping's run holds the same checks as the ECO's and is taken to be as large.
``make signoff`` therefore builds all four layouts first, then runs four pairs one after the other, each run at 4 jobs and each pair of one run of each grade: ``frome_sf_900`` with ``frome_sf_eco``, ``frome_sf_900_eco`` with ``frome_sf``, ``frome_sf_900_metal`` with ``frome_sf_eco_metal`` and ``frome_sf_900_eco_metal`` with ``frome_sf_metal``.
It runs the own checks of all four layouts once every pair has ended.
Two 800 MHz runs never run together, and no layout or own check runs beside a sign-off run.
A run passes on SIGNOFF PASS; SIGNOFF OPEN, where every failure stands on the pending list, is printed as open.
Every step writes its peak memory and the machine's to ``build/signoff/memory.tsv`` (``scripts/peak_memory.py``); the figures of release 2.0's whole run are in s17, those of release 2.1's in s18 and those of release 2.2's in s20.

Model findings
--------------

Both models and their switches are described in *Protocol models*.
These are their recorded results.

.. list-table::
   :header-rows: 1
   :widths: 46 16 10 28

   * - model
     - states
     - time
     - result
   * - message, as first specified
     - 9,441,138
     - 161 s
     - fails, stale FILL after a pending victim
   * - message, pending ways kept as victims while another way can be taken
     - 12,116,280
     - 203 s
     - fails, deadlock
   * - message, with an acknowledgement that never allocates, and the liveness property
     - 12,056,336
     - 473 s
     - no error
   * - pipeline
     - 3,770,719
     - 138 s
     - no error

The deadlock count comes from an earlier revision of the message model.
The liveness property (from every state a state with nothing owed can be reached) takes longer than the 300 s limit of ``make model`` and is run apart.

Stale FILL after a pending victim
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A way whose only bits are pending bits is dropped as a victim without a recall.
In the counterexample core 0 sends a FILL to acknowledge a READ of line A, and the FILL waits in its buffer.
Core 1 then takes A with an INVAL, which leaves only ``Q0`` in A's way, and core 1's FILL of another line in the set takes that way as its victim.
Core 0's FILL of A now misses and allocates A again with core 0 present.
A TXRD of A sets ``R``, the INVAL takes core 0's copy, and the transaction commits although core 1 wrote A after the read.

Keeping pending ways as victims while the other way can be taken does not help.
When both ways are pending the FILL must wait, and the EVICT that would clear a pending bit can sit behind that FILL in the same core's buffer, so the model deadlocks.

We made the acknowledgement its own update, ACK (code 4), and the update op 3 bits wide.
ACK clears the core's ``Q`` on a hit with its ``P`` set and otherwise changes nothing.
It never allocates and never moves the replacement bit.
A way that an ACK misses can only have gone as a victim with a recall or through an INVAL, and in both cases the L1 is about to lose the line.
Codes 5 to 7 have no effect.
With this rule the message model passes every check, the liveness property included.

Other rules the message model forced
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of these is now a rule of the Frome-SF interface (Channels and Updates).
The second column gives what the model found with the rule taken out, where that was run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - without it
   * - the L1 raises ``tx_commit[t]`` only after every update of thread ``t`` that it owes has been accepted
     - the commit overtakes the TXWR or EVICT that would abort it (713 states)
   * - the L1 sends no EVICT of a write-set line between ``tx_commit[t]`` and the thread's end pulse
     - the EVICT is taken after the commit, and a lost write commits (27,905 states)
   * - the mesh stop sends no snoop of a line that it has granted to a core before that core's FILL or EVICT of the line has been accepted
     - the snoop finds no way, and a copy survives an INVAL (301 states)
   * - the mesh stop and the L1s take recalls and invalidations without waiting for their own updates, and an L1 keeps an unsent EVICT as a mark in its line's tag
     - not run without it (finding P5 of the design review gives the deadlock)

The model reserves a response place for a FILL's recall before the FILL is taken, as the front end does at issue.
It also takes two points that the interface does not state.
An L1 asks for a line only when it owes no update for it.
A READ, INVAL or recall that reaches a line the L1 no longer holds is ignored, without an acknowledgement, which is legal because the response order keeps it ahead of any later grant.

What the message model leaves out, to stay within its time limit:

* agents outside the cluster, so the other core stands for every other agent,
* transactions on core 1, which only asks for lines, fills and evicts,
* more than one read or write in a transaction and more than two lines in an L1,
* signature aliasing, since its signature is exact,
* epochs, scrubbing and BUSY, which the pipeline model covers,
* abort causes, which are not compared.

It also differs from the interface in the replacement bit and the acknowledgement on a hit.
Its acknowledgement acts on a hit as a FILL does, so it sets ``P`` when neither ``P`` nor ``Q`` is set, and it moves the replacement bit.
Its TXRD and TXWR move the replacement bit only for an active thread, and its FILL moves it also when it waits for the EVICT.
These change which way is the victim, and no run has yet checked the interface's rules for them in the model.

Pipeline model
^^^^^^^^^^^^^^

The pipeline model passes with the bypass, the begin and commit wait, commit wins and the walkers as planned here.
With the bypass taken out, the set seen at compare is not the latest entry (1,317 states).
The refusal of a begin while a scrub is owed was not shown to be needed at this size, because the walker clears the stale bit before three pulses can reuse its epoch.

It forced these decisions.

* A begin or commit takes effect in the first conflict cycle strictly after that of its thread's last update.
  In the same cycle a CAPACITY abort raised by the update would lose to the commit, and a transaction whose read was never tracked would commit.
* Requests issued in one issue cycle can have been accepted in different cycles, so the merge must follow acceptance order and not port order.
  The front end's issue rule (Issue) makes the two the same within a slot.
* The signature is cleared, and the epoch flips, with the abort or commit.
  The RTL clears the signature one cycle later, in a cycle that holds no conflict cycle, and the ports cannot tell the difference.

What the pipeline model leaves out:

* victims and recalls, since its two lines in one set fit the two ways (the message model has them),
* more than two requests and two begin or commit pulses in a run, and pulses of threads 1 and 2,
* TXRD and TXWR of threads 1 and 2, and FILL and EVICT other than from a core's first thread,
* backpressure on the response channel,
* the walker's forced slot after 16 busy slots, which ``+test=scrub`` covers.

It starts from a warm state to save the requests that would build it.

Status
------

RTL freeze
^^^^^^^^^^

The RTL was first frozen at commit ``fd587a4`` (the ACK update), and is frozen now at ``9926252``, which mends three defects that simulation showed (v04): every request ready is low in issue cycles, the busy bits include the epoch flip, and no tag is written in shift mode.
The port-trace digests of the frozen revision for every bench run are in ``tests/cases/trace_digests.txt`` (``make trace-record``), and ``make trace-match`` holds later revisions to them at 1.25 ns, and ``make freeze-compare`` to that revision's traces at 1.111 ns.
From there an RTL change needs a reason from a report, a review or a failing test, and a restructuring must keep every digest.
Release 2.0 changed ``rtl/`` twice for the 900 MHz grade, each cycle-exact and named by the report path that asked for it: the order FIFO's snoop handshake (``snp_req_valid`` to ``u_frontend.order[11]``, t01) and the response queue's entry clock gates (``snp_rsp_ready`` to ``u_response.g_entry[12].u_gate_entry.u_icg/ENA``, t02).

At freeze the netlist has 46,171 cells, 7,313 um2 with its 8,892 flops as scan twins.
With the SRAMs that needs 35,672 um2 for 52%, or 231.3 x 154.2 um at 1.5:1.
We keep the outline of p03 (230.7 x 153.8 um set, 230.688 x 153.360 um on the grid, die 235.008 x 157.680 um, 37,056 um2), which gives 52.4% at the floorplan, so that the layout of the sign-off run stands.

What exists
^^^^^^^^^^^

* the whole flow from RTL to a routed database and GDS at full size, with scan chains, the clock trunk and spines, the root delay that matches the L2's insertion, hold repair and the hand-off views (r03), and the hold repair of release 1.1 with 1,046 hold cells against r03's 3,641 (r04),
* whole sign-off runs, which gave SIGNOFF PASS on r02 (s02, s03) and on r03 (s05), on both revisions of release 1.0 from ``make signoff`` in a clean clone (s08) and with the release bars (s09), on both revisions of release 1.1 (r04 and e03) in whole runs (s10), from ``make signoff`` in a clean clone (s11) and with the release bars (s12), and on both revisions of release 1.2, the same layouts with the new bench, from ``make signoff`` in a clean clone (s13) and with the release bars (s14) and on both revisions of release 2.0 (r05 and e04) at both speed grades in whole runs (s15) and from ``make signoff`` with the release bars in a clean clone (s16),
* the ECO revision's RTL patch, bench cases, trace comparison, protocol model and sign-off configuration, and its layout on the r03 base, 93 cells added and none moved (e02), and on the r04 base, 82 cells added and none moved (e03), with its own checks and views,
* the bench's eleven runs, whose cycle model applies the issue slot rule in every run (v02), with directed cases for design review C2, C4, C5, E3 and E4, a count of every meeting that the interface resolves (v01) and the SRAM model's write-back check, coverage of 100% of lines and branches, and 30 of 30 and 18 of 20 mutants caught in the default draw, with the survivors of three draws answered (m01),
* both protocol models, with the results under Model findings,
* our own checks (floorplan and scan targets, clock skew and insertion, scan shift, port-trace match, freeze comparison, floorplan reference, four-state reset, SLVT share, utilization, hold-cell count), each seen to fail on a damaged input, and repeated that way by every whole sign-off run of the 800 MHz configurations (f01, s15).

The mutants that survive change nothing at the ports or at the SRAM model's pins (m01).
The ECO patch moves the base's commit masks to the new flops instead of copying the patched synthesis's cones, which took at least 252 cells (e01); it has 80 cells on r03 (e02) and 81 on r04, where it adds one inverter for a handshake that the base holds in one polarity only (e03), and is proved equal to the patched synthesis.
The locked cell count of 96,000 is a ceiling against runaway growth, not the size target. We hold the size to about 48,000 placed cells without the tree, hold and scan-stitch buffers: 48,784 in the placed layout with the ACK opcode (r01, unchanged since).

This point of the interface needs an answer.

* The message model has not yet run with the interface's exact ACK and replacement-bit rules (Model findings).
