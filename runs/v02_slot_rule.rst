The issue slot rule in every bench run
======================================

Until release 1.1 the bench gave each request its conflict cycle at acceptance.
In exact-timing mode, which only the commit-order and a few directed cases used, it applied the issue slot rule of *Frome-SF interface*, section Timing of the wires.
Everywhere else it kept a lower bound per bank and per port, checked end pulses only as "from cycle X" and took a wire as inexact when an update of its thread had been accepted in the last 80 cycles (design review E1).

Now the cycle model decides every slot online, in its issue cycle, from the requests accepted before it.
A slot takes requests from the head of the acceptance order while the ports rise, the banks differ, no walker takes the bank's slot and the response queue has room.
The room follows the registered free count of *Frome-SF design plan*, section Response queue, with the beats taken from the ports, and each bank's walker visits one set in every slot that no request takes and takes the slot after 16 busy ones while its pass has sets left.
A wire's effect cycle is known once every update of its thread accepted up to its sample is issued, and ``upd<c>_ready`` must stay low until then.
Every end pulse is checked at its cycle, and every snoop response from ``i + 5`` (exactly then when the entry before it has left by ``i + 4`` and the beat of ``i + 4`` did not wait).
The per-bank bound and the 80-cycle rule are gone.

Where a pass leaves a cycle open (the first slot that a new pass's walker can take from a bank held for 16 slots, and the start of a pass that waits for the running one), the bench keeps one reading of the slot timing for each outcome, checks the ports against every reading and drops those that a port contradicts.
A request whose issue cycle still differs between the remaining readings when it is processed counts as undetermined.

Runs
----

v02a: ``make trace-record`` and ``make trace-match`` on the bench of ``c76e9af``, whose eleven runs all pass.
Each run prints a line of the cycle model's counts:

.. code-block:: text

   test=conflicts,seed=2  cycle model: 0 requests and 0 wires undetermined, at most 1 readings, 0 dropped at the ports, 2 walker slots taken from requests
   test=scrub,seed=1      cycle model: 15 requests and 0 wires undetermined, at most 3 readings, 15 dropped at the ports, 563 walker slots taken from requests
   test=signature,seed=1  cycle model: 320 requests and 0 wires undetermined, at most 2 readings, 0 dropped at the ports, 320 walker slots taken from requests

The random runs meet the forced slot too (1 and 2 slots in the two conflicts runs, 1 in victims), and settle it.
In ``+test=scrub`` each of the 15 open requests is a snoop, settled by its response.
In ``+test=signature`` each round's INVAL ends every transaction while requests hold bank 7, and the request in the open slot is an EVICT, which shows nothing at the ports, so 320 requests stay undetermined; the readings agree on every port.
The RTL takes a new pass's first walker slot only from an idle bank and takes a busy bank's slot one slot later, which lies inside the window that the documents leave open.

The model was seen to fail on purpose: with the queue's room one place too large five runs failed (``+test=victims``: ``expected tx_abort cause 5 in this cycle, none seen``), with the walker's slot after 15 busy slots the scrub, victims and first conflicts runs failed, and with every 97th request put one slot late ten of the eleven runs reported errors.

Trace digests
-------------

The random stimulus reads the model's state: the ACK and idle-ACK picks read presence and pending bits, and random updates of a core pause while a commit of its threads is owed.
The model now moves in each request's real conflict cycle, not at the old lower bound, and wires are no longer set aside near updates, so the stimulus itself differs and the old digests no longer describe these runs.
Compared port by port with the old bench on the base RTL, each of the seven runs that the cycle model alone changed first differs at an update input (cycles 992 to 9,338), never at an output.
The new directed cases change three more runs.

``make trace-record`` now reads the RTL of the freeze, ``fd587a4``, from git (``scripts/trace_match.py --rtl-revision``), never from the work tree, and the reference names that revision.
It was seen to fail with a revision that does not exist (``no revision``) and with ``fd587a4~1``, the RTL before the ACK update (7 of 11 runs differ).

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - release 1.2
     - what moved it
   * - ``test=workload,seed=1``
     - ``9f7848c35ce115e5``
     - ``961dcdff268d816a``
     - cycle model
   * - ``test=latency,seed=1``
     - ``95522627a9b85a8d``
     - unchanged
     -
   * - ``test=conflicts,seed=1``
     - ``0a3ed391f42e484b``
     - ``3bebb9bca10b0f8f``
     - cycle model
   * - ``test=conflicts,seed=2``
     - ``867e4d4249112b27``
     - ``f6da030b1073b554``
     - cycle model
   * - ``test=victims,seed=1``
     - ``ee19bb47184ac57b``
     - ``274df2ec6ac080b9``
     - cycle model
   * - ``test=race,seed=1``
     - ``cb0e37342b52f332``
     - ``87911871017bfba7``
     - EVICT against commit (E4), READs after the commit, the FILL that waits for its EVICT, meeting cases
   * - ``test=scrub,seed=1``
     - ``8600b12cef7b19d4``
     - ``72528b90ea26ceaa``
     - walker ends of every bank, walker slot after a TXWR
   * - ``test=reset,...``
     - ``04e7ef564e7f607a``
     - ``da9387f14e53761a``
     - cycle model, wires in the first reset cycles (E3), begins in the walk, ring resets in an access, offset 0 of both reset-in-access loops
   * - ``test=ring,seed=1``
     - ``81fc45ae7fba7411``
     - ``e2c2dc1555a29b31``
     - cycle model, hop-0 requests while an access is open, counter clear among aborts
   * - ``test=backpressure,seed=3``
     - ``ff51216d920bc4b5``
     - ``8f4164013e21f237``
     - cycle model
   * - ``test=signature,seed=1``
     - ``bc693dcd9cae63b7``
     - unchanged
     -

``make trace-match`` runs the bench on the work tree's RTL and compares these digests; the final netlists run the same bench runs in sign-off's gate-level simulation, which judges their pass and fail and not their digests.
The bench's test thread now compiles to one C++ file of about 17 MB, which took 23 minutes at ``-O1`` in ``make trace-match``, so the own checks build the bench at ``-O0`` (about 90 s, and 50 s for the eleven runs).

Not run: a mutant draw to see whether the slot model alone catches more (the draws of :doc:`m01_mutants` ran on the whole new bench).
