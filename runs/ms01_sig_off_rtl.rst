Signature off in the RTL
========================

The metal steppings add ``SIG_OFF``, CONTROL bit 2 (*Frome-SF interface*, section Signature off).
We keep the change as one patch, ``metal/rtl.patch``, of 94 lines in 10 hunks: 12 new lines and 2 rewritten ones, the ID value and the CONTROL read data.
It applies with fuzz 0 to ``rtl/`` and to ``rtl/`` after ``eco/rtl.patch``, because no hunk touches a line that the ECO patch rewrites, so both steppings take the same text.

Change
------

* ``sf_csr``: the ``sig_off`` flop, cleared by ``rst`` and written with bit 2 by the CONTROL write that also writes bit 0, read back in bit 2, and ID 0x5F02.
* ``frome_sf``: ``sig_off`` from the CSRs to the conflict unit.
* ``sf_conflict``: in the update-abort merge, source ``c`` aborts thread ``t`` when ``update_abort[c][t] | (sig_off & update_sig_mask[c][t])``, with the source's cause when its own abort is set and CAPACITY otherwise, and the first source in order gives the cause.

The new term sits in the merge that forms ``update_abort_any`` and ``update_cause_first``, which settles before the signature lookup.
The signature lookup's last OR (``sig_abort``, ``abort``) is unchanged.
So an update's ``SIG_OFF`` abort loses to a commit of the same conflict cycle in both revisions, through the ``~commit_now`` that every update abort already has, and a snoop of that cycle gives the cause first.

Bank results
------------

In ``sf_bank`` the insert mask is set only by a FILL miss in a full set (``victim_read``) and by an EVICT hit (``hit_read & core_threads``).
Both come from the held ways, whose read bits are masked with ``thread_active`` and with the epoch match in the compare cycle.
The thread state changes only at the end of a conflict cycle, so the compare cycle sees the threads as the conflict cycle starts, and the mask holds only read-set lines of active threads.

No insert needs suppressing.
With ``SIG_OFF`` set, every thread in the mask sets ``update_abort_any``, so in its conflict cycle it either aborts or commits, and ``thread_flip`` is set for it.
``insert_mask`` and ``thread_flip`` are registered together, and ``sf_signature`` clears its partitions when ``clear`` is set, ahead of the insert.
A thread that begins in that cycle was inactive at compare, so it is never in the mask.

Synthesis and proof
-------------------

``make synth``, ``make eco-synth``, ``make metal-synth`` and ``make metal-equiv`` at 4 threads.
The base and ECO revisions give release 2.0's counts exactly.

.. list-table::
   :header-rows: 1

   * - revision
     - cells
     - registers
     - area (um2)
     - estimate at 1.111 ns
     - proof against its RTL
   * - base
     - 46,457
     - 8,892
     - 17,691.2
     - met, +17 ps
     - not rerun
   * - base metal stepping
     - 45,873
     - 8,893
     - 17,651.2
     - met, +2 ps
     - equivalent, 15 s
   * - ECO
     - 45,781
     - 8,900
     - 17,653.5
     - met, +4 ps
     - not rerun
   * - ECO metal stepping
     - 46,453
     - 8,901
     - 17,703.4
     - met, +14 ps
     - equivalent, 15 s

The one new register is ``sig_off``.
The cell counts move by about 600 either way because a change of the text makes synthesis draw the whole netlist anew, so they do not measure the change.
The estimate's worst paths are the bank's signature index and the response queue, not the conflict loop.

As a side check, OpenSTA on the four synthesized netlists (ideal wires and clocks, the 900 MHz functional SDC) gave the worst setup slack into the thread registers as below.
These are not layout figures.

.. list-table::
   :header-rows: 1

   * - registers
     - base
     - base metal
     - ECO
     - ECO metal
   * - ``thread_epoch``
     - +323.0 ps
     - +312.1 ps
     - +304.9 ps
     - +294.5 ps
   * - ``tx_abort_cause``
     - +411.7 ps
     - +386.9 ps
     - +387.0 ps
     - +366.3 ps

Unit cases
----------

``make metal-unit`` runs ``tests/sig_off_tb.sv`` on the conflict unit and CSRs of each stepping, with bank results driven by hand.
Both steppings pass every case:

* reset value 0, ID 0x5F02, CONTROL read-back with bit 1 reading 0, and ``rst`` clearing the bit,
* with the bit at 0, the insert lands and a later INVAL aborts with INVAL_HIT_SIGNATURE,
* with the bit at 1, CAPACITY in place of the insert, and an INVAL after the thread begins again finds no signature hit,
* WRITE_SET_EVICTED kept for a line in both sets,
* the first source giving the cause, for upd0 against upd1 in both orders and for a snoop against upd2,
* a commit in the conflict cycle of the insert, which commits the thread and clears the insert.

Spare cells
-----------

``make metal-cone`` builds ``metal/sig_off_cone.sv`` from the spare types alone: the ``sig_off`` flop with its write and read-back, and the changed merge for 8 threads and 4 sources.
It also builds the base's merge the same way, for the growth.
The recipe checks that the wrapper's merge is the text of both patched copies and that ``sf_csr.sv`` is the same in both, so the count holds for both steppings.
The CONTROL address is decoded in the wrapper, although the base decodes it for bit 0 already.
The flop maps to DFFHQNx1 and is counted as SDFHx1, since the scan flop's own mux stays on the chain.

.. code-block:: text

   cell              cone  base merge
   NAND2x1             26          22
   NOR2x1              38          30
   AOI21x1             65          24
   OAI21x1             24          24
   OAI22x1              1           0
   AO22x1              32          24
   INVx1               41          12
   BUFx2                0           1
   SDFHx1               1           0
   total              228         137

The cone is 91 cells more than the base's merge built alone.
The ID's two changed bits (bits 0 and 1 at address 0x00) change terms of the read multiplexer and are not in the count.

Checks seen to fail
-------------------

* A patch whose context no longer matches stops ``metal-sources`` with "does not apply cleanly".
* A wrapper whose merge gives BUSY in place of CAPACITY stops ``metal-cone`` with "the merge ... differs".
* A list of spare types without the cone's gates makes ``scripts/spare_cells.py`` exit 1 with "not a spare type".
* A conflict unit whose merge ignores ``sig_off`` fails three of the unit cases.

Not run
-------

* The bench on the metal steppings, whose ID check still expects 0x5F01.
* A layout or an ECO of either routed database.
* The conflict loop's timing after layout.
