Frome-SF interface
==================

Frome-SF is the snoop filter slice of one core cluster of four cores with two threads each.
It records which L1 data caches hold each line, and which lines are in the read and write sets of each thread's hardware transaction.
It answers the mesh stop's snoops with the cores that hold the line and the transactions that the snoop aborts, and it tells each core when its transactions end.
This note defines what is seen at the ports and in the software-visible registers, closely enough to verify the slice from it.

Threads are numbered 0 to 7.
Thread ``t`` is thread ``t % 2`` of core ``t / 2``.

Ports
-----

All ports are sampled and driven on the rising edge of their clock.
The ``clk`` domain holds everything except the ring ports.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     -
     - register ring clock, 5.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - reset of the ring domain, active low
   * - ``snp_req_valid``
     - in
     - clk
     - snoop request offered
   * - ``snp_req_ready``
     - out
     - clk
     - snoop request taken when both are high
   * - ``snp_req_id[7:0]``
     - in
     - clk
     - snoop identifier, returned in the response
   * - ``snp_req_op``
     - in
     - clk
     - 0 READ, 1 INVAL
   * - ``snp_req_addr[41:0]``
     - in
     - clk
     - line address (physical address bits 47:6)
   * - ``snp_rsp_valid``
     - out
     - clk
     - the beat carries a snoop response
   * - ``snp_rsp_id[7:0]``
     - out
     - clk
     - identifier of the answered snoop
   * - ``snp_rsp_hit``
     - out
     - clk
     - the line was found in the tag banks
   * - ``snp_rsp_presence[3:0]``
     - out
     - clk
     - cores whose L1 holds the line (before the snoop's own update)
   * - ``snp_rsp_aborted[7:0]``
     - out
     - clk
     - threads whose transaction this snoop aborted
   * - ``snp_rsp_recall_valid[1:0]``
     - out
     - clk
     - recall lanes 1 and 0 of the beat are used
   * - ``snp_rsp_recall_addr[83:0]``
     - out
     - clk
     - line address of lane 0 in bits 41:0, lane 1 in bits 83:42
   * - ``snp_rsp_recall_presence[7:0]``
     - out
     - clk
     - cores to invalidate, lane 0 in bits 3:0, lane 1 in bits 7:4
   * - ``snp_rsp_ready``
     - in
     - clk
     - beat taken when it is high and the beat is offered
   * - ``upd<c>_valid``
     - in
     - clk
     - core ``c`` (0 to 3) offers an update
   * - ``upd<c>_ready``
     - out
     - clk
     - update taken when both are high
   * - ``upd<c>_op[2:0]``
     - in
     - clk
     - 0 FILL, 1 TXRD, 2 TXWR, 3 EVICT, 4 ACK; 5 to 7 have no effect
   * - ``upd<c>_thread``
     - in
     - clk
     - thread within the core, so the update belongs to thread ``2c + upd<c>_thread``
   * - ``upd<c>_addr[41:0]``
     - in
     - clk
     - line address
   * - ``tx_begin[7:0]``
     - in
     - clk
     - one-cycle pulse: the thread starts a transaction
   * - ``tx_commit[7:0]``
     - in
     - clk
     - one-cycle pulse: the thread ends its transaction
   * - ``tx_abort[7:0]``
     - out
     - clk
     - one-cycle pulse: the thread's transaction is aborted, or its begin is refused
   * - ``tx_abort_cause[23:0]``
     - out
     - clk
     - cause of thread ``t`` in bits ``3t+2:3t`` while ``tx_abort[t]`` is high, else 0
   * - ``tx_committed[7:0]``
     - out
     - clk
     - one-cycle pulse: the thread's commit has taken effect
   * - ``ring_in_valid``
     - in
     - ring_clk
     - a ring word arrives
   * - ``ring_in_data[15:0]``
     - in
     - ring_clk
     - ring word
   * - ``ring_out_valid``
     - out
     - ring_clk
     - a ring word leaves
   * - ``ring_out_data[15:0]``
     - out
     - ring_clk
     - ring word
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs; chain 7 is in the ring domain
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs, 0 in the RTL, connected when the chains are stitched

Abort causes:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - raised by
   * - 1
     - READ_HIT_WRITE_SET
     - a READ that hits a line in the thread's write set, or a TXWR of a line that a READ has taken a copy of
   * - 2
     - INVAL_HIT_SET
     - an INVAL that hits a line in the thread's read or write set, or a TXRD or TXWR of a line that an INVAL is taking from the core
   * - 3
     - INVAL_HIT_SIGNATURE
     - an INVAL whose line hits the thread's read signature
   * - 4
     - WRITE_SET_EVICTED
     - an EVICT of a line in the thread's write set
   * - 5
     - CAPACITY
     - a victim way in the thread's write set, or a TXRD or TXWR of a line that the core does not hold
   * - 6
     - BUSY
     - a begin refused because the thread's last scrub is not finished

Codes 0 and 7 are never driven with ``tx_abort[t]`` high.

Channels
--------

Every valid/ready channel follows the same rules.
A transfer happens at a rising edge where valid and ready are both high.
Once valid is high it stays high, with the same payload, until the transfer.
Ready may depend on nothing that the other side drives in the same cycle.
The slice holds every ready low while its own domain is in reset and during the initialization walk that follows ``rst_n``.

The response channel carries beats.
A beat is offered while ``snp_rsp_valid`` or ``snp_rsp_recall_valid[0]`` is high.
Lane 1 is used only with lane 0.
A beat that waits for ``snp_rsp_ready`` keeps every used lane and its payload, and an unused lane may become used while it waits.
The mesh stop acts on lane 0, then lane 1, then the snoop response.
``snp_rsp_ready`` must not wait for any ``upd<c>_ready`` or for the slice to take an update.
The mesh stop and the L1s take recalls and invalidations without waiting for their own updates to be accepted, and an L1 keeps each EVICT that it has not yet sent as a mark in its line's tag.

Order of processing
-------------------

Requests are processed one at a time in the order in which they were accepted.
Requests accepted in the same cycle are ordered snoop first, then ``upd0`` to ``upd3``.
Every result at the ports is the one that this sequential order gives, except where the timing of ``tx_begin`` and ``tx_commit`` below says otherwise.

Snoop responses and recalls leave in the order of the requests that made them.
A request makes at most one entry: a snoop makes its response, and a FILL that takes a valid victim makes its recall.
A beat holds as many entries from the head of that order as fit: up to two recalls and then one snoop response.
A recall that follows a snoop response in that order never travels in the response's beat.

Entries and their state
-----------------------

Line address ``addr[41:0]`` selects bank ``addr[2:0]`` and set ``addr[10:3]``, and ``addr[41:11]`` is the tag.
Each set has two ways.
A way holds its tag and, for each core ``c``, a presence bit ``P[c]`` and a pending bit ``Q[c]``.
For each thread ``t`` it holds a read bit ``R[t]`` and a write bit ``W[t]``.
A way is valid while any ``P`` or ``Q`` bit is set.
Each set has a replacement bit that names the way to take next.

The meaning of the core bits:

.. list-table::
   :header-rows: 1

   * - ``P[c]``
     - ``Q[c]``
     - state of core ``c``'s copy
   * - 0
     - 0
     - no copy
   * - 1
     - 0
     - the L1 holds the line
   * - 1
     - 1
     - the L1 holds the line, and a READ has been answered with this core in its presence; the L1 has not yet acknowledged it with ACK
   * - 0
     - 1
     - an INVAL has been answered with this core in its presence; the L1 has not yet acknowledged it with EVICT

Each thread has an active bit (in a transaction or not) and a read signature.
``R[t]`` and ``W[t]`` count only while thread ``t`` is active, and every one of them is cleared when the transaction ends.
So a line is in the read set of ``t`` when ``t`` is active and ``R[t]`` is set, and likewise for the write set.

A line's presence is ``P`` of the way that holds it, or 0 when no way holds it.

Read signatures
^^^^^^^^^^^^^^^

Each thread's signature has ``SIG_BITS`` bits in four partitions of ``N = SIG_BITS / 4`` bits.
``SIG_BITS`` is a parameter of the top (256 to 768 in steps of 64), and its value is given in the plan.
Partition ``p`` (0 to 3) indexes with

.. code-block:: text

   r      = 11 * p + 5
   z      = a ^ rotate_left_42(a, r)
   h      = z[11:0] ^ z[23:12] ^ z[35:24] ^ {6'b0, z[41:36]}
   index  = h % N

where ``a`` is the 42-bit line address.
A line is inserted by setting its index bit in each of the four partitions.
A line hits the signature when all four of its index bits are set.
The signature is cleared when the thread's transaction ends.
Other lines can hit, since the partitions are hashed.

Snoops
^^^^^^

A snoop hits when a valid way of its set has its tag.
Its response gives the snoop's id, the hit, the presence before the snoop, and the threads that it aborted.

READ:

* every active thread with ``W[t]`` set in the hitting way is aborted with READ_HIT_WRITE_SET,
* then ``Q[c]`` is set for every core with ``P[c]`` set.

INVAL:

* every active thread with ``R[t]`` or ``W[t]`` set in the hitting way is aborted with INVAL_HIT_SET,
* every other active thread whose signature the line hits is aborted with INVAL_HIT_SIGNATURE, on a hit or a miss,
* then the way's ``Q`` becomes ``Q | P``, ``P`` becomes 0, and every ``R`` and ``W`` bit of the way is cleared.

Updates
^^^^^^^

An update of core ``c`` belongs to thread ``t = 2c + upd<c>_thread``.
"Hit" below means a valid way with the update's tag.

FILL (the L1 has received the line):

* on a hit with ``P[c] = 1``: ``Q[c]`` is cleared,
* on a hit with ``P[c] = 0`` and ``Q[c] = 0``: ``P[c]`` is set,
* on a hit with ``P[c] = 0`` and ``Q[c] = 1``: nothing changes, since the L1 is about to send EVICT,
* on a miss: a way is allocated with only ``P[c]`` set.
  An invalid way is taken first (way 0 before way 1), and in a full set the way that the replacement bit names is the victim.
  The victim's read-set lines go into the signatures of their threads, and each thread with the victim in its write set is aborted with CAPACITY.
  A victim with any ``P`` bit set makes a recall with its line address and ``P``.
* Except on a hit with ``P[c] = 0`` and ``Q[c] = 1``, the replacement bit then names the other way than the one hit or allocated, also on a hit where no core bit changes.

TXRD and TXWR (the thread read or wrote the line inside its transaction):

* they set no bit and abort nothing while the thread is not active,
* TXRD on a hit with ``P[c] = 1`` sets ``R[t]``,
* TXWR on a hit with ``P[c] = 1`` and ``Q[c] = 0`` sets ``W[t]``,
* TXWR on a hit with ``P[c] = 1`` and ``Q[c] = 1`` aborts the thread with READ_HIT_WRITE_SET and sets nothing,
* either on a hit with ``P[c] = 0`` and ``Q[c] = 1`` aborts the thread with INVAL_HIT_SET and sets nothing,
* either on a miss, or on a hit with ``P[c] = 0`` and ``Q[c] = 0``, aborts the thread with CAPACITY and sets nothing,
* a TXRD or TXWR that hits a way with ``P[c] = 1`` sets the replacement bit to the other way, whether or not the thread is active and whether or not it sets its bit.

ACK (the L1 has taken a READ that was delivered to it):

* on a hit with ``P[c] = 1``: ``Q[c]`` is cleared,
* otherwise nothing changes.
  An ACK never allocates and never moves the replacement bit, because the way it acknowledges may already have been taken as a victim or invalidated while the ACK was on its way.

EVICT (the L1 has lost the line, for any reason):

* on a hit: ``P[c]`` and ``Q[c]`` are cleared.
  For each thread ``t`` of core ``c``, a line in the read set goes into ``t``'s signature, a line in the write set aborts ``t`` with WRITE_SET_EVICTED, and ``R[t]`` and ``W[t]`` are cleared,
* on a miss: nothing.

The L1 must send FILL for every line that it receives before any TXRD or TXWR of that line, and EVICT for every line that it loses, including lines taken by an INVAL or a recall.
A TXRD or TXWR sent between losing a line and sending its EVICT is stale, and the rules above abort its thread.
After a READ has been delivered to it, the L1 sends ACK for that line.
A commit waits only for the updates sent with its own thread's number, so the L1 sends an EVICT of a line in the read or write set of thread ``t`` as an update of ``t`` while ``t`` is in a transaction.
The L1 raises ``tx_commit[t]`` only after every update of thread ``t`` that it owes has been accepted, and it sends no EVICT of a line in the thread's write set between ``tx_commit[t]`` and the thread's end pulse.
The mesh stop sends no snoop of a line that it has granted to a core before that core's FILL or EVICT of the line has been accepted.

Aborts
^^^^^^

An abort ends the thread's transaction, and later requests see the thread inactive.
When several requests would abort the same thread, the first in the processing order gives the cause, and the later ones find the thread inactive.
A snoop's ``snp_rsp_aborted[t]`` is set only when that snoop gave thread ``t``'s abort.

Transactions
------------

``tx_begin[t]`` makes thread ``t`` active if it is not.
``tx_commit[t]`` ends the transaction of an active thread.
A begin of an active thread and a commit of an inactive one have no effect and raise nothing.
Every transaction ends with exactly one pulse, ``tx_committed[t]`` or ``tx_abort[t]``.
With ``tx_begin[t]`` and ``tx_commit[t]`` high in one cycle, the commit is taken and the begin is ignored.

A begin is refused with ``tx_abort[t]`` and cause BUSY while the scrub of the thread's last transaction is not finished, and during the initialization walk.
The epoch, scrub and signature state do not change for a refused begin.

Timing of the wires
^^^^^^^^^^^^^^^^^^^

The slice issues requests in every other cycle, the issue cycles.
The cycle after each issue cycle is a conflict cycle, in which the state of the threads changes.
``snp_req_ready`` and every ``upd<c>_ready`` are low in every issue cycle, so requests are accepted in conflict cycles alone.
The first cycle in which ``snp_req_ready`` is high after a reset is a conflict cycle, and no ``upd<c>_ready`` is high before it.

A request accepted in cycle ``a`` with nothing ahead of it is issued in cycle ``a + 1``.
Requests are issued in acceptance order, and the requests issued in one issue cycle share its conflict cycle.
An issue cycle takes requests from the head of the acceptance order while each one comes from a later port than the one before it, in the order snoop, ``upd0`` to ``upd3``, goes to a bank that no earlier request of the slot takes and whose walker does not take the slot, and finds room in the response queue.
The first request that fails ends the slot.
So a request is issued no earlier than the issue cycle after that of every request accepted before it from the same or a later port, and a snoop is never issued in the same cycle as a request accepted before it.
A request issued in cycle ``i`` has its conflict cycle in ``i + 3``.
A snoop issued in cycle ``i`` is answered with ``snp_rsp_valid`` high from cycle ``i + 5``, so a snoop with no contention is answered 6 cycles after the cycle in which it was accepted, and 6 or 7 cycles after its valid rose.
An abort in conflict cycle ``k`` raises ``tx_abort[t]`` in cycle ``k + 1``, which is before the snoop that caused it can be answered.

``tx_begin[t]`` and ``tx_commit[t]`` are sampled at the end of their cycle ``s``.
They take effect in conflict cycle ``k``, the first conflict cycle after ``s`` that also comes after the conflict cycle of every update of thread ``t`` accepted in cycle ``s`` or earlier.
So an update of the thread accepted in the same cycle as the wire is processed before it.
From cycle ``s + 1`` until cycle ``k``, ``upd<c>_ready`` of the thread's core is low.
A pulse of ``tx_begin[t]`` or ``tx_commit[t]`` sampled in cycles ``s + 1`` to ``k`` is ignored.
A begin that takes effect raises nothing, so the L1 raises neither wire of thread ``t`` again until it has seen its core's ``upd<c>_ready`` high in a cycle after ``s``.
A begin or commit that takes effect in cycle ``k`` raises ``tx_committed[t]`` (a commit) or ``tx_abort[t]`` with BUSY (a refused begin) in cycle ``k + 1``.

The requests of conflict cycle ``k`` see the threads as they were before the wires of cycle ``k``.
An update that aborts thread ``t`` in the conflict cycle in which ``t``'s commit takes effect has no effect on ``t``, which commits unless a snoop of that cycle wins as the next section gives.
A snoop that aborts ``t`` in that conflict cycle is resolved by the revision, as the next section gives.
An abort in conflict cycle ``k - 2`` or earlier ends the transaction first, and the commit then has no effect.
A request whose conflict cycle comes after ``k`` finds ``t`` inactive and does not abort it.
A begin that takes effect in the conflict cycle in which a request aborts its thread finds the thread active and has no effect.
Only the abort is raised.
A core that sees neither ``tx_abort[t]`` nor ``tx_committed[t]`` must take its transaction as still open.

Commit against a snoop
^^^^^^^^^^^^^^^^^^^^^^

The slice ships in two revisions with the same ports and timing.
They differ only when a snoop that aborts thread ``t`` (with READ_HIT_WRITE_SET, INVAL_HIT_SET or INVAL_HIT_SIGNATURE) has its conflict cycle ``j`` equal to the conflict cycle ``k`` in which ``t``'s commit, sampled in cycle ``s``, takes effect.
The snoop was accepted in cycle ``a``.

* Base revision: the commit wins.
  ``t`` commits, ``tx_committed[t]`` is raised in cycle ``k + 1``, and the snoop's ``snp_rsp_aborted[t]`` is 0.
* ECO revision: the snoop wins when it was accepted first, that is in cycle ``a <= s``.
  A snoop accepted in the commit's own cycle counts as first, in the same way as the requests of that cycle are processed before the wire.
  ``t`` is then aborted with the snoop's cause, ``tx_abort[t]`` is raised in cycle ``k + 1``, ``snp_rsp_aborted[t]`` is 1, and the commit has no effect.
  A snoop accepted in cycle ``a > s`` that meets the commit loses to it, as in the base revision.

Only ``j = k`` is decided by the revision.
The ECO revision does not hold a commit back for a snoop that was accepted first but is still queued, so with ``j > k`` the snoop finds ``t`` committed in both revisions, and with ``j < k`` it aborts ``t`` in both.

Without contention and with no update of the thread still to be processed, a request is issued 1 cycle after it is accepted, and a commit sampled in an issue cycle takes effect 1 cycle later and one sampled in a conflict cycle 2 cycles later.
The outcome for each order of a snoop that aborts ``t`` and ``t``'s commit is then:

.. list-table::
   :header-rows: 1

   * - order
     - conflict cycles
     - base revision
     - ECO revision
   * - snoop accepted in cycle ``s - 5`` or earlier when ``s`` is an issue cycle, ``s - 4`` or earlier when it is a conflict cycle
     - ``j < k``
     - abort
     - abort
   * - snoop accepted in cycle ``s - 3`` when ``s`` is an issue cycle, ``s - 2`` when it is a conflict cycle
     - ``j = k``
     - commit
     - abort
   * - snoop accepted in cycle ``s - 1`` when ``s`` is an issue cycle, ``s`` when it is a conflict cycle
     - ``j > k``
     - commit
     - commit
   * - snoop accepted after ``s``
     - ``j > k``
     - commit
     - commit

A commit that waits for its thread's updates takes effect in the first conflict cycle after that of the thread's last update accepted in cycle ``s`` or earlier.
Since requests are issued in acceptance order, the snoop that can meet it is the first one accepted after that update:

* a snoop accepted before that update, or in the same cycle, has ``j < k`` and aborts ``t`` in both revisions,
* a snoop accepted after that update and in cycle ``s`` or earlier that meets the commit aborts ``t`` in the ECO revision and loses to the commit in the base revision,
* a snoop accepted after ``s`` that meets the commit loses to it in both revisions.

A snoop that is held back, by its bank's walker taking the slot or by a full response queue, moves its own conflict cycle and those of every request behind it.
The outcome follows ``j`` and ``k`` as above.
So a snoop accepted first that is held past ``k`` finds ``t`` committed in both revisions, and one that holds back a later update of ``t`` also holds back the commit, which then comes after it.

In either revision an abort is recorded in its conflict cycle and raised in the cycle after, before the snoop that caused it can be answered.

Scrubbing and busy threads
^^^^^^^^^^^^^^^^^^^^^^^^^^

When a transaction ends, the thread's read and write bits stay in the SRAMs with the old epoch, where they no longer count.
A scrub pass reads and writes back every set of every bank and clears them.
A begin is refused until a pass that started after the thread's last transaction ended has finished.

Each bank has its own walker, which uses the bank's idle slots.
When requests have taken a bank for 16 slots in a row, its walker takes the next slot, and the request for that bank waits.
A pass started by an end in conflict cycle ``k`` takes its first walker slot in cycle ``k + 3``, and takes a slot from a bank that requests have held for 16 slots only from its second slot on.
A pass that waits for the running one takes its first walker slot 8 cycles after that pass's last walker slot, and can take that slot from such a bank.
A pass that has started therefore ends within 256 x 17 slots, 8,704 cycles, and at least 512 cycles after it started.
A thread whose transaction ends while a pass is running waits for the next pass, so a begin is granted at the latest 17,420 cycles after the transaction ended.
A begin that takes effect fewer than 512 cycles after the thread's transaction ended is always refused.

Reset
-----

``rst_n`` resets the ``clk`` domain, and ``ring_rst_n`` the ring domain.
Both are asynchronous at the pins and are synchronized inside.
``rst_n`` must stay low for at least 4 cycles of ``clk``, and ``ring_rst_n`` for at least 4 cycles of ``ring_clk``.
Both clocks run from power-up on.
Shift mode keeps no state, and after it both resets are applied, as at power-up.

Within 4 cycles after ``rst_n`` falls, every valid, ready, ``tx_abort``, ``tx_abort_cause`` and ``tx_committed`` output is 0.
The payload outputs of the response channel (``snp_rsp_id``, ``_hit``, ``_presence``, ``_aborted``, ``_recall_addr`` and ``_recall_presence``) are not reset and have no meaning while their valid is low.
They stay so while ``rst_n`` is low and for up to 4 cycles after it rises.
The slice then writes zeros into every set of every bank, which takes 512 cycles, and every ready stays low.
Every ready is high again at most 530 cycles after ``rst_n`` rises.
Then every thread is inactive, every signature is empty and every way is invalid.
A request can be accepted in the first cycle in which its ready is high.
``tx_begin`` and ``tx_commit`` are ignored from the third cycle in which ``rst_n`` is low until the walk, and a begin during the walk is refused with BUSY.
A wire sampled in the first two cycles of ``rst_n`` low can still take effect, and its pulse can come before the outputs are cleared.

A reset of one domain alone does not disturb the other.
A ring access to the CSRs while the ``clk`` domain is in reset or in its walk gets an error response.

Register ring
-------------

The ring carries frames of two words in consecutive ``ring_clk`` cycles, with ``ring_in_valid`` high for both.
Every frame leaves ``ring_out`` exactly 8 ``ring_clk`` cycles after it arrived, so the ring's timing does not depend on the slices.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15
     - response (0 request, 1 response)
   * - 0
     - 14
     - write (1) or read (0)
   * - 0
     - 13:9
     - hop count
   * - 0
     - 8
     - error, in a response
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - write data, or read data in a response

A request with a hop count above 0 passes with its hop count less one.
A request with hop count 0 is for this slice.
It leaves as a response with the same write bit, hop count and address, with the read data (or the written data) in word 1 and the error bit clear.
The error bit is set, and word 1 is 0, when the ``clk`` domain did not complete the access within 6 ``ring_clk`` cycles, which happens while it is in reset.
An errored write may or may not have been done.
Requests with hop count 0 must arrive at least 10 ``ring_clk`` cycles apart, and one that comes while the previous access is still open gets an error response and is not done.
Responses and all other words pass unchanged.
A run of valid words is split into two-word frames from its first word, and an odd last word is a one-word frame.
A word with ``ring_in_valid`` high that is not part of a two-word frame is passed on unchanged as a one-word frame.
Within 4 ``ring_clk`` cycles after ``ring_rst_n`` falls, ``ring_out_valid`` is 0 and the words in the station are lost.
A request whose words arrive in those 4 cycles may or may not be done.
Words that arrive while ``ring_rst_n`` is low, and in the 3 cycles after it rises, are lost.
No frame may start while ``ring_rst_n`` is low or in the cycles after it rises in which words are lost.

Registers
^^^^^^^^^

All registers are 16 bits in the ``clk`` domain and reset with ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - read
     - 0x5F01 in the base and ECO revisions, 0x5F02 in the metal steppings
   * - 0x01
     - CONTROL
     - read, write
     - bit 0 count enable (reset 1); bit 1 clear counters, reads 0; bit 2 ``SIG_OFF`` in the metal steppings (reset 0), else reads 0; bits 15:3 read 0
   * - 0x02
     - STATUS
     - read
     - bits 7:0 active threads; bits 15:8 threads whose begin would be refused as BUSY
   * - 0x03
     - CONFIG
     - read
     - ``SIG_BITS / 64``
   * - 0x10 to 0x17
     - ABORTS0 to ABORTS7
     - read
     - aborts of thread 0 to 7 since the last clear, BUSY refusals included, saturating at 0xFFFF

Writes to read-only or unused addresses are ignored, and reads of unused addresses give 0.
A write of CONTROL bit 1 clears every counter in the cycle of the write, and an abort in that cycle is not counted.

Signature off
-------------

The slice ships in two metal steppings beside its two revisions.
The base metal stepping is the base revision with ``SIG_OFF``, and the ECO metal stepping is the ECO revision with it.
With ``SIG_OFF`` at 0 a stepping behaves as its revision in every cycle, and only ID reads differently.

While ``SIG_OFF`` is 1, a line of thread ``t``'s read set that leaves its core's L1 aborts ``t`` with CAPACITY in place of entering ``t``'s signature:

* an EVICT that hits a way with ``R[t]`` set, for a thread ``t`` of the EVICT's core,
* a FILL whose victim way has ``R[t]`` set, for any thread ``t``.

A thread whose write set holds the line keeps its cause, WRITE_SET_EVICTED for an EVICT and CAPACITY for a victim.
Every other effect of the request is unchanged, and the line enters no signature.
Lines already in a signature still abort a thread on an INVAL that hits it, with INVAL_HIT_SIGNATURE.

The abort takes the place of the insert in the order of processing, so the rules of Aborts and of Timing of the wires apply to it as to any abort that an update raises:

* it is recorded in the request's conflict cycle and raised on ``tx_abort[t]`` in the cycle after, before any later snoop is answered,
* a snoop or an earlier update of the same conflict cycle that aborts ``t`` gives the cause, and so does an INVAL of that cycle whose line hits ``t``'s signature,
* in the conflict cycle in which ``t``'s commit takes effect, the commit wins and ``t`` commits, in both revisions, because the ECO revision's rule concerns snoops alone,
* a request whose conflict cycle comes after that of ``t``'s commit finds ``t`` inactive and aborts nothing,
* a begin takes effect on an inactive thread, which has no read set, so it meets no such abort.

A write of CONTROL is done in one ``clk`` cycle ``w`` of its ring access, as for the clear of bit 1.
A request whose conflict cycle is ``w`` or earlier sees the old value of ``SIG_OFF``, and one whose conflict cycle comes after ``w`` sees the new value.
The ring response does not tell ``w``, so a request whose conflict cycle falls within the access can see either value.

``rst_n`` clears ``SIG_OFF`` to 0, and a write during the reset or the initialization walk gets an error response, as every access then does.
``ring_rst_n`` alone leaves it unchanged.
