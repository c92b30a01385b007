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
   :widths: 40 60

   * - item
     - value
   * - clocks
     - ``clk`` 1.25 ns, ``ring_clk`` 5.0 ns (asynchronous), 10 ns in shift mode
   * - tag banks
     - 8 banks of 256 sets with two ways, one SRAM each
   * - throughput
     - one snoop and four core updates to distinct banks every two cycles
   * - snoop latency
     - 6 or 7 cycles from acceptance without contention
   * - read signature
     - ``SIG_BITS`` = 512 per thread, in four hashed partitions
   * - size
     - about 48,000 cells as placed, core of about 224 um by 150 um at 52% utilization

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - module
     - job
     - cells (estimate)
   * - ``sf_frontend``
     - snoop queue and four update queues, acceptance order, signature hash, in-order issue, response credits
     - 3,200
   * - ``sf_bank`` (x8)
     - SRAM wrapper, bypass, tag compare, entry update, write-back register, scrub walker
     - 14,000
   * - ``sf_conflict``
     - signature read, merge in processing order, thread state, begin and commit wait, aborts and commits
     - 1,800
   * - ``sf_signature`` (x8, in ``sf_conflict``)
     - one thread's read signature in flops, four partitions
     - 22,000
   * - ``sf_response``
     - 16-entry response queue, beats of two recalls and one snoop response
     - 4,000
   * - ``sf_scrubber``
     - init walk after reset, scrub passes, busy threads
     - 600
   * - ``sf_ring_station``
     - ring station on ``ring_clk``, handshake to the CSRs
     - 1,200
   * - ``sf_csr``
     - ID, control, status, config and abort counters on ``clk``
     - 1,500
   * - ``sf_sram``, ``sf_clock_gate``, ``sf_sync``
     - wrappers for the macro, the ICG and the synchronizer
     - counted in their users
   * - total
     -
     - 48,300, about 49,800 with placement buffers

The earlier plan had a recall table (``sf_recall``, about 2,500 cells) that kept recalled lines until the core's EVICT.
It is gone, because only FILL allocates a way and a TXRD or TXWR that finds its core's presence clear aborts the thread.
Its cells go to the signatures, which are the one size we can move.

``SIG_BITS`` (per thread, 256 to 768 in steps of 64) is set after the first synthesis to the value that comes nearest 48,000 cells as placed.
One step of 64 moves about 2,750 cells (22,000 cells for eight steps at 512).
It changes only the rate of false signature hits and has no effect on throughput.
On the estimates above 448 would come slightly nearer than 512, but the signature estimate alone spans 22,000 to 25,000 cells, which is more than a step.
The value therefore stays 512 until trial synthesis sets it.

The count is taken after placement and its repair.
The hold buffers on the SRAM inputs come after the clock tree and are recorded apart.
The SRAM needs 50 ps of hold plus 8 ps of uncertainty at every corner against about 35 ps of flop clock-to-output at FF, and we expect 1,000 to 3,000 of them.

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
With it a bit once set can never be cleared, and zeros written over X stay X. Neither the walk nor an entry update could be simulated with it.
We simulate the macro with our own model behind ``sf_sram``, which overwrites the word.
It is named as the macro's model in the sign-off configuration, and the RTL, the netlists and the four-state run all see the same array.

Pipeline
--------

Every bank does one read and one write in each two-cycle slot.
Requests issue in every other cycle, the issue cycles, and the first cycle in which ``snp_req_ready`` is high after a reset is one of them.
Cycles below count from the issue cycle ``i``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - stage
     - work
   * - ``a``
     - accept
     - handshake, input queue, acceptance stamp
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

A request accepted in cycle ``a`` with nothing ahead of it issues in ``a+1`` or ``a+2``, whichever is an issue cycle.
Its response is offered from ``i+5``, and a snoop without contention is answered 6 or 7 cycles after acceptance.
This meets the limit of 7 with no cycle to spare, and no stage can be added.

Issue
^^^^^

Requests are processed in the order in which they were accepted, and requests accepted in the same cycle are ordered snoop first, then ``upd0`` to ``upd3``.
The front end keeps that order by issuing in order.
In each issue cycle it looks at the heads of the five input queues in acceptance order and issues the longest prefix of them for which every one of these holds:

* the port ids rise strictly within the slot (snoop 0, ``upd0`` 1 to ``upd3`` 4), which makes the processing order within a slot the port order,
* the banks are distinct,
* the response queue has a place for each snoop and FILL of the prefix,
* no bank of the prefix is taken by its walker in this slot.

The first head that fails ends the slot, and every request behind it waits for the next issue cycle.
When the heads are misaligned (a later port's head accepted before an earlier port's), the slot ends early and a slot is lost.
We accept that cost, because issue out of acceptance order would let a snoop overtake an accepted FILL of the same line.
With the heads aligned, as in a sustained workload, five requests issue every slot.

The issue stage runs from the queue heads in the southern band to the SRAM address pins at the north, about 150 um.
We estimate it at about 0.6 ns including the SRAM's 50 ps setup, well inside the cycle.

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

Response queue
^^^^^^^^^^^^^^

A snoop makes one entry, and a FILL makes one when it takes a valid victim.
The front end reserves a place at issue for every snoop and every FILL of the slot.
The bank releases a FILL's place at compare when it takes no valid victim.

Places are counted when the front end chooses a slot.
At that point the two earlier slots can still hold their reservations, the one issued two cycles before being in compare and the one issued four cycles before being written.
That is up to ten places.
The beat at the head is counted until the cycle after it is taken, one more place when it has no recall.
Hence 11 places are needed for issue never to wait on a queue that drains every cycle, as finding R1 of the design review showed.
With recalls the head beat holds up to three places, which makes 13.
We take 16, which also gives 4-bit pointers.

A beat takes from the head of the queue up to two recalls and then at most one snoop response.
A recall behind a snoop response waits for the next beat.
At full rate each slot makes a snoop response followed by up to four recalls, and the queue holds S R R R R S R R R R and so on.
After the first beat ({S}) the beats are {R R} and {R R S} in turn.
Each slot's five entries leave in two beats, one per cycle, and four recalls a round are sustained while ``snp_rsp_ready`` stays high.

Conflict stage and timing
-------------------------

The conflict stage is one cycle by requirement, because the next slot must see the thread state that this one writes.
The state written at the end of conflict cycle ``k`` qualifies the next slot's compare in ``k+1`` and enters its conflict cycle in ``k+2``.

It starts at these registers:

* the result registers of the five requests (hit, presence, abort mask and cause, signature mask and indexes, recall), written at the end of compare,
* the snoop's signature index registers, carried from issue,
* the thread state (active, epoch, waiting begin and commit),
* the 8 x ``SIG_BITS`` signature flops.

It contains the signature read of each thread and partition, the AND of the four partitions, the merge of up to five requests in processing order (the first request to abort a thread gives the cause, and each snoop gets its own aborted mask), commit wins, and the begin and commit that take effect.
It ends at the thread's active and epoch registers, ``tx_abort``, ``tx_abort_cause`` and ``tx_committed``, the snoop's aborted mask for the queue stage, and the signature insert flops.

The signature clear at the end of a transaction is taken from the registered flip one cycle later, which keeps a fanout of 512 flops per thread out of the loop.
No begin can follow within 512 cycles, and the late clear is never seen.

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
   * - 128:1 read of each partition (``N`` = 128 at ``SIG_BITS`` = 512)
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

At ``SIG_BITS`` = 768 (``N`` = 192) the partition read gains a level, about 45 ps.
The thread state also reaches the eight banks for the next compare, but it starts at a register and arrives about 170 ps into the cycle, ahead of the SRAM data.

Both stages fit on these estimates.
The compare stage has the smaller margin and rests on the typical-only SRAM view.
The conflict stage remains the main risk, because it cannot be pipelined, its inputs come from every bank and all 4,096 signature flops, and its clock comes from the far corner.
Placed timing at SS replaces these figures.

Transactions, epochs and scrubbing
----------------------------------

Each thread has an active bit, an epoch bit, a waiting begin or commit, and a busy bit while its last scrub is unfinished.
``tx_begin[t]`` and ``tx_commit[t]`` are sampled at the end of cycle ``s`` and take effect in the first conflict cycle ``k`` after the conflict cycles of every update of the thread accepted in ``s`` or earlier.
The thread's core has ``upd<c>_ready`` low from ``s+1`` to ``k``, and no later update of that core can slip in ahead.
A commit raises ``tx_committed[t]`` in ``k+1``, and a refused begin raises ``tx_abort[t]`` with BUSY in ``k+1``.
A commit and an abort of the same thread in one conflict cycle resolve as commit wins in this base revision.
The ECO adds a commit-pending flop per thread so that the abort wins when the snoop was accepted before the commit.

A commit or an abort flips the thread's epoch, which removes its read and write set at once.
The stale bits stay in the SRAMs until a scrub pass clears them.
Each bank has its own walker, which uses the bank's idle slots.
After the bank has been taken by requests for 16 slots in a row, the walker takes the next slot, and the request for that bank (with everything behind it in order) waits.

A pass must visit 256 sets in every bank and gets at least one slot in 17.
It ends within 256 x 17 = 4,352 slots, or 8,704 cycles.
It cannot end sooner than 256 slots, or 512 cycles, which is why a begin fewer than 512 cycles after the end is always refused.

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
The cost does not show in the workload.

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
     - 1.25 ns
     - 10 ns
     - everything except the ring station
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - ring station

In shift mode ``scan_en`` is 1 and both clock ports carry the 100 MHz tester clock.
There are eight chains, each within one clock domain, and chain 7 is the ring domain.
Every clock gate is an ICG behind ``sf_clock_gate`` with its test enable on ``scan_en``.
Every register uses a synchronous reset from its domain's synchronized reset, because no ASAP7 scan flop has an asynchronous reset.

Reset lengths
^^^^^^^^^^^^^

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, and each passes a two-flop synchronizer (``sf_sync``) in its own domain.
The synchronized reset forces every output and ready of the domain low at once, and the registers apply it at the next edge.
The clock gates' enables are forced on by the reset, and the ICG latch passes that within the same cycle.

For the reset to act at all, the first synchronizer flop must sample the low cleanly on at least one edge.
An edge at either end of the pulse can be lost to metastability, so three edges must fall inside it, which needs a little over two cycles.
Nothing behind the synchronizer needs the pulse to be longer, since one edge resets every register.
The interface states 4 cycles of each clock, which covers this with a cycle to spare.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ``rst_n`` (``clk`` cycles)
     - ``ring_rst_n`` (``ring_clk`` cycles)
   * - edges inside the low (one lost at each end, one clean)
     - 3, just over 2 cycles
     - 3, just over 2 cycles
   * - from the fall to the reset taking hold (lost edge, two flops)
     - 3
     - 3
   * - applying it at the registers
     - 1
     - 1
   * - longer pulse needed by the CSR handshake
     - none
     - none
   * - minimum length stated by the interface
     - 4
     - 4

The handshakes need no more than that.

* ``rst_n`` clears the acknowledge and the ``clk`` side of the CSR handshake in one edge.
  An access open at the time gets no acknowledge during the reset or the 512-cycle walk after it (128 ``ring_clk`` cycles), so the ring station's 6-cycle window runs out and it answers with the error bit.
  An acknowledge that the station has already seen completes normally.
  The held read data is not cleared by ``rst_n``, and the data that the station takes is that of the access.
* ``ring_rst_n`` clears the station's request, its frame delay line and its frame state in one edge.
  The ``clk`` side sees the request fall within 3 ``clk`` cycles, less than one ``ring_clk`` cycle, and drops its acknowledge.
  The station's acknowledge synchronizer is not reset and shows the true level again 2 ``ring_clk`` cycles later.
  A new request needs a whole frame after the release (2 ``ring_clk`` cycles) and is raised only while the synchronized acknowledge is low.
  A stale acknowledge cannot complete it.

The synchronizer adds its latency at both ends.
With the first edge lost and two flops, the outputs are low within 3 cycles after the fall, and they stay low for up to 3 cycles after the rise, plus the walk for ``rst_n``.
At power-up both resets are asserted, and the unreset synchronizers take the other side's reset value within two edges.

Ring to CSR crossing
^^^^^^^^^^^^^^^^^^^^

The ring station reaches ``sf_csr`` over a four-phase request and acknowledge.
The request passes a two-flop synchronizer into ``clk`` and the acknowledge one into ``ring_clk``.
The station holds write, address and write data from raising the request until it sees the acknowledge, and the CSR side holds the read data from raising the acknowledge until it sees the request fall.
The held data paths are bounded by a maximum delay of 1.25 ns without a hold check, and a synchronized request acts at least one full period after its first flop captures.
The data has settled by then.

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

Floorplan
---------

The outline is a rectangle of about 1.5:1, wider than tall.
Standard cells with scan take about 6,100 um2 and the eight SRAMs 8 x 16.72 x 84 = 11,236 um2, 17,336 um2 together.
At 52% utilization the core needs about 33,340 um2, and at 1.5:1 that is about 224 um by 150 um (33,600 um2, 51.6%).
The floorplan script snaps the outline to the row grid (0.27 um rows, 0.054 um sites).

SRAM row
^^^^^^^^

The eight SRAMs stand in one row flush with the north edge, as four facing pairs.
The SRAM's pins are all on its west edge on M4, with ``clk`` at its top.
The west SRAM of each pair is mirrored (MY) and both pin edges face the pair's channel.
The pairs meet back to back, with SRAM 0 at the west edge and SRAM 7 at the east edge.
Each pair takes 2 x 16.72 um plus its channel across a quarter of 224 um, which leaves (224 - 133.76) / 4 = 22.56 um for each channel.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lower left x (um)
     - orientation
     - channel
   * - 0
     - 0.00
     - MY
     - 0 (16.72 to 39.28)
   * - 1
     - 39.28
     - R0
     - 0
   * - 2
     - 56.00
     - MY
     - 1 (72.72 to 95.28)
   * - 3
     - 95.28
     - R0
     - 1
   * - 4
     - 112.00
     - MY
     - 2 (128.72 to 151.28)
   * - 5
     - 151.28
     - R0
     - 2
   * - 6
     - 168.00
     - MY
     - 3 (184.72 to 207.28)
   * - 7
     - 207.28
     - R0
     - 3

All SRAMs have their lower edge at y = 66 um and their upper edge at the north edge.
Each SRAM brings 267 signal pins to its channel at a 0.288 um pitch.
A channel takes 534, far below its M4 and M6 tracks.

Southern band and units
^^^^^^^^^^^^^^^^^^^^^^^

Below the row is a band 150 - 84 = 66 um tall across the full width.

* Bank ``b``'s logic sits in channel ``b / 2`` and just south of its SRAM, which keeps the SRAM pins and the bypass local.
* The conflict unit sits in the middle of the band, with the eight signature arrays around it and the result registers next to it.
* The snoop queue and the response queue sit at the west of the band, next to the mesh stop pins, with the issue logic east of them.
* The update queues and the transaction input and abort registers sit along the south edge by their pins.
* The ring station and the CSRs sit just below channel 1, under the ring pins.
* The scrubber sits beside the conflict unit, which owns the busy bits.

A region of about 10 um by 10 um beside the conflict unit is kept free of placement for the ECO.
The ECO adds a commit-pending flop per thread and about 60 gates inside the loop, at most 200 instances, or roughly 25 um2.
The scan chains pass through the transaction registers there, and the new flops join existing chains and clock leaves.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 16 20

   * - edge
     - ports
     - pins
     - layers
     - place
   * - west
     - ``snp_req_*`` (53) and ``snp_rsp_*`` (117)
     - 170
     - M4, M6
     - below SRAM 0, 66 um, about 0.8 um apart on each layer
   * - south
     - ``upd0_*`` to ``upd3_*`` (4 x 47) and ``tx_*`` (56)
     - 244
     - M5, M7
     - full width, ``upd0``, ``upd1``, ``tx``, ``upd2``, ``upd3`` from west to east, about 1.8 um apart on each layer
   * - north
     - ``ring_*`` with ``ring_clk`` and ``ring_rst_n``
     - 36
     - M5, M7
     - above channel 1, about 1.25 um apart on each layer
   * - north
     - ``clk``
     - 1
     - M7
     - northeast corner
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out`` and ``rst_n``
     - 18
     - M4, M6
     - below SRAM 7

The counts come from the port widths and add to the 469 ports of the top.
The SRAMs block M1 to M4.
North pins can only sit above a channel, and ``clk`` above SRAM 7 uses M7.

Signals route on M1 to M7, and only M5 to M7 over the SRAMs.
M8 and M9 are left to the cluster's grid.

Clock and power
---------------

The clock enters at the northeast corner.
Its trunk runs west along the north edge over the SRAM row on M6, with M7 for the drops, where every SRAM clock pin sits at the top of its channel.
A spine runs down each pair channel into the band, and a balanced tree of LVT buffers below the spines drives the flops.
The SRAM clock pins hang on the register tree rather than on a separate macro tree.
An SRAM and the bank registers beside it are clocked together.
The flow estimates clock wires with the layers' own resistance rather than the platform's single clock figure, which is more than twice that of M5.

The targets are 80 ps of skew and 350 ps of insertion at SS, the figures of the cluster L2 on the same tap.
Our own script measures both over every register and SRAM clock pin after the first tree.

We do not root the tree at the centre.
Finding R7 of the design review measured the path from the pin to the register centre and back up to SRAM 0's clock pin at 440 um, against 206 um along the north edge.

The power grid has these layers:

* M1 and M2 rails along the rows,
* M5 to M7 straps, with the M5 straps over the SRAMs joining their M4 supply pins,
* the cluster's M8 and M9 straps, whose M9 feed points are the sources for static IR drop.

The static drop is held to 3% of the supply on each rail (about 19 mV at 0.63 V), with 6 mW for each SRAM (about 9.5 mA) and the cells' power from the workload run's activity.
What the cluster grid drops above the feed points is the integrator's share, since the drops of the levels add.

LVT is the base flavour, for the flops and the clock tree too.
SLVT is kept to at most 25% of cells, counted by our own script.

Verification
------------

A SystemVerilog reference model serves as the scoreboard of the self-checking top-level testbench.
It processes the accepted requests one at a time in acceptance order as the interface defines, and predicts every response, recall, abort, commit, register value and ring word.
The bench checks values and order exactly, and checks cycles where the interface fixes them (latency without contention, the conflict cycle of a begin or commit, the ring's 8-cycle delay).
The bench is written from the interface, apart from the RTL, and its list of runs is the authority.
The runs planned are these.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - covers
   * - ``+test=workload``
     - sustained rounds of one snoop and four updates to distinct banks, with transactions, printing ``FIGURE round_cycles`` (at most 2.0) and giving the activity for power
   * - ``+test=latency``
     - snoops without contention, printing ``FIGURE snoop_latency`` (at most 7)
   * - ``+test=conflicts``
     - snoops against read sets, write sets and signatures, the READ acknowledged by FILL, and a snoop, an eviction and a commit of one thread in one conflict cycle
   * - ``+test=evictions``
     - EVICT of read-set and write-set lines, stale TXRD and TXWR after an INVAL or a recall
   * - ``+test=victims``
     - FILLs into full sets, four victims every round with ``round_cycles`` still at most 2.0
   * - ``+test=race``
     - begin and commit against updates and aborts in each cycle of the window, acceptance order against busy banks
   * - ``+test=backpressure``
     - ``snp_rsp_ready`` held low, a full response queue, recalls drained while updates wait, misaligned heads
   * - ``+test=scrub``
     - a fixed bank pattern with continuous commits, the pass bound, BUSY refusals and the 17,420-cycle grant
   * - ``+test=reset``
     - each reset alone and both together, in mid-traffic, at the minimum length, from a random start state, in each cycle of a crossing, and an access in the first cycle after
   * - ``+test=ring``
     - frames and hop counts, the 8-cycle delay, CSR reads and writes, errors during reset and the walk

``make model`` runs the two Murphi models outside CI.
The message model has the L1s, the mesh stop and the slice exchanging messages through finite buffers, treats any message that a state does not expect as an error, and checks that no write-set line leaves an L1 without an abort, that data and order hold, and that nothing deadlocks.
The pipeline model runs the slice cycle by cycle with its tables and only the stalls and bypasses stated here, at two banks, two cores of two threads and three lines of which two share a set.
Each runs in under five minutes, and each counterexample becomes a bench case.

Our own scripts cover the scan shift through every chain, a short four-state simulation in which no control output is unknown after reset, the port-trace match between the freeze revision and any restructured one, clock skew and insertion, utilization, the SLVT share, and the floorplan and scan targets (pin sides, keep-outs, macro orientation, chains, routing layers).
The sign-off command covers the rest.

Model findings
--------------

The results of the message model and the pipeline model, what each leaves out and the decisions they forced, will be recorded here.

Status
------

The RTL is not frozen yet.
The top ports, the package ``sf_pkg`` and the interface are in place, and the units are being written.
``SIG_BITS`` stays 512 until the first synthesis, and the outline joins the locked limits at RTL freeze.
Every figure in this plan is an estimate until placed and routed runs replace it.

Two points of the interface need an answer before the bench checks them.

* The ring station is released up to 3 ``ring_clk`` cycles after ``ring_rst_n`` rises, and words arriving in that time are lost too, while the interface speaks only of words that arrive while ``ring_rst_n`` is low.
* A frame for this slice that arrives before the handshake of the previous one is idle again (up to 7 ``ring_clk`` cycles after its second word) cannot be served within its window and gets the error bit, although the ``clk`` domain is not in reset.
  The interface gives no minimum spacing for such frames.
