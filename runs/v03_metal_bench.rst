Bench of the metal steppings
============================

The metal steppings add CONTROL bit 2, ``SIG_OFF``, to each revision (*Frome-SF interface*, section Signature off).
Their bench is each revision's bench with ``metal/tb.patch`` applied, which applies with ``--fuzz=0`` to ``tb/`` and to ``tb/`` after ``eco/tb.patch``.
With ``+stepping=metal`` the reference model expects ID 0x5F02 and keeps CONTROL bit 2, and while the bit is 1 a read-set line that leaves an L1 aborts its thread with CAPACITY in place of the insert.
Without it the model is the revision's, where bit 2 reads 0 and does nothing.

A CONTROL write is done in one ``clk`` cycle that the ports do not show.
The bench bounds that cycle by the arrival of the write's header at the station and the departure of its response.
A request whose conflict cycle is outside the bounds must see the old or the new value exactly.
Inside them the bench takes the value from ``tx_abort`` in the request's pulse cycle and narrows the bounds, so every later request is held to the same write cycle.

We ran every target at both grades with ``metal/rtl.patch`` and ``metal/sources.mk`` of ``d3bc563`` (the patch is the same at ``a6bba77``), first with the bench of ``160d14d`` and again with that of ``4078626``, whose patch differs only in comments.
Both gave the same results, and the figures below are from the second.

Targets
-------

The 900 MHz times include the builds that the target made, and the 800 MHz runs reused them.

.. list-table::
   :header-rows: 1

   * - target
     - what runs
     - 900 MHz (1.111 ns)
     - 800 MHz (1.25 ns)
   * - ``metal-bench``
     - ``+test=sig_off`` on the base metal stepping
     - PASS, 92 of 92 cases, 215 s (build 210 s)
     - PASS, 92 of 92 cases, 4 s
   * - ``metal-trace-compare``
     - the 11 base runs on the base RTL and the base metal stepping, ports compared
     - PASS, 273 s (revision build 207 s)
     - PASS, 58 s
   * - ``eco-metal-bench``
     - ``+test=sig_off +revision=eco`` on the ECO metal stepping
     - PASS, 92 of 92 cases, 217 s (build 212 s)
     - PASS, 92 of 92 cases, 4 s
   * - ``eco-metal-trace-compare``
     - the 12 ECO runs on the ECO RTL and the ECO metal stepping, ports compared
     - PASS, 302 s (revision build 234 s)
     - PASS, 66 s
   * - ``metal-fault``
     - the comparison on a damaged copy of the base metal stepping, which must fail
     - PASS (the comparison failed), 217 s (build 216 s)
     - PASS (the comparison failed), under 1 s
   * - ``metal-coverage``
     - coverage points on the patch's lines, both steppings
     - 7 of 7 on each, 633 s (two builds)
     - 7 of 7 on each, 160 s
   * - ``metal-mutants``
     - 23 mutants of the patch's lines, both steppings
     - 23 of 23 killed on each, 601 s (two builds)
     - 23 of 23 killed on each, 157 s

A build takes 205 to 240 s at ``THREADS=4``, one side alone or both sides at once with two threads each.
The targets of one stepping share its builds across both grades, so the grades of a stepping must not run at the same time.
A single run takes under 25 s (``+test=signature`` is the longest at 21 to 23 s), and ``+test=sig_off`` takes 4 to 5 s.

In the comparisons every port agreed at every ``clk`` and ``ring_clk`` edge of every run, except the data word of the ID reads in ``+test=reset`` (256 edges at 900 MHz, 246 at 800) and ``+test=ring`` (98 and 90).
The data word counts as an ID read only where the revision shows 0x5F01, the stepping 0x5F02, and the word before it is a read response of address 0x00 without error.

The stepping's cases
--------------------

``+test=sig_off`` runs the lost-line cases with the bit at 0 first, and then every case with the bit at 1:

* every thread's read-set EVICT and read-set victim, each victim taken by a FILL from a port that turns with the thread, with an INVAL of each lost line afterwards,
* a write-set and a read-set thread of one core in one EVICT, in both roles and with one thread doing both, and a victim read by two cores and written by a third,
* an INVAL of a lost read-set line accepted with the EVICT, one cycle later and two cycles later, with a second reader on another core,
* the meetings in one conflict cycle: a READ or INVAL that aborts the thread with its read-set EVICT in its slot and a slot later, a victim and a write-set EVICT on ports in both orders, a commit against a victim, against an EVICT sent with the other thread's number, behind the thread's own EVICT and before a late one, a begin refused or granted in the cycle of an EVICT, and an INVAL hitting the signature with the EVICT in its slot and a slot later,
* the bit written to 0 and to 1 while every thread evicts a read-set line at a step of 7 cycles across the access,
* the bit written with every bank idle for 200 cycles, or only a far bank busy, and an EVICT in the first cycle after the response,
* CONTROL read back with counting off and a counter clear, ``rst_n`` clearing the bit (a write in the walk errors and is not done), ``ring_rst_n`` alone keeping it,
* random traffic with the bit at 1 and then at 0.

In both write cases at 900 MHz, the mid-transaction EVICTs fell on both sides of the write cycle:

.. code-block:: text

   sig off: write of 0 in mid-transaction, 3 EVICTs aborted their thread and 5 entered a signature, 2 decided in the write's window
   sig off: write of 1 in mid-transaction, 5 EVICTs aborted their thread and 3 entered a signature, 2 decided in the write's window
   sig off: 92 of 92 cases as expected; SIG_OFF decided 52 requests at 0 and 69 at 1, 4 of them inside a write's bounds

On the base and ECO revisions' RTL without ``+stepping=metal`` the same test passes 92 of 92, with every lost line entering its signature.

Fault
-----

``tests/faults/damage.py metal-recall-address`` inverts the stepping's recall address while no recall lane is valid.
The bench does not check that payload, so the damaged stepping passes its own checks, and only the comparison sees it:

.. code-block:: text

   test=latency,seed=1   0 s  first differs at clk edge 1 (snp_rsp_recall_addr)
   metal-fault: FAIL 1 of 1 runs: test=latency,seed=1
   metal-fault: PASS, the comparison fails on the damaged stepping

Coverage
--------

Verilator line coverage of the revision's runs and ``+test=sig_off``, on the lines that differ from the revision's RTL.
The wiring in ``frome_sf.sv`` and the ID constant have no coverage points.

.. list-table::
   :header-rows: 1

   * - line
     - point
     - base stepping, 900 MHz
     - ECO stepping, 900 MHz
   * - ``end else if (sig_off & update_sig_mask[c][t])``
     - branch taken
     - 101
     - 101
   * - the same
     - branch not taken
     - 18,526,091
     - 19,384,459
   * - ``update_abort_any[t] = 1'b1``
     - branch
     - 101
     - 101
   * - ``update_cause_first[t] = CAUSE_CAPACITY``
     - branch
     - 101
     - 101
   * - ``sig_off <= 1'b0`` (reset)
     - line
     - 277
     - 285
   * - ``sig_off <= csr_wdata[2]``
     - branch
     - 48
     - 48
   * - ``ADDR_CONTROL: read_value = ...``
     - case item
     - 60,478
     - 60,478

Mutants
-------

``scripts/metal_mutants.py`` writes a copy of the stepping in which each mutated line picks its text by ``+mutant=N`` at run time, so one build serves every mutant.
Each mutant runs ``+test=sig_off``, and a survivor would then run every revision run with the comparison.
No mutant survived, so that second step ran only in a trial where the cases were cut to ``+test=latency``: mutant 14 then survived the cases and failed 8 of 11 revision runs.

.. list-table::
   :header-rows: 1

   * - N
     - file
     - change
     - first failing line (base stepping, 900 MHz)
   * - 1
     - ``sf_conflict.sv``
     - SIG_OFF ignored, the abort always on
     - ``thread 0: unexpected tx_abort cause 5``
   * - 2
     - ``sf_conflict.sv``
     - the insert mask dropped from the term
     - ``thread 0: unexpected tx_abort cause 5``
   * - 3
     - ``sf_conflict.sv``
     - AND made OR
     - ``thread 0: unexpected tx_abort cause 5``
   * - 4
     - ``sf_conflict.sv``
     - SIG_OFF inverted
     - ``thread 0: unexpected tx_abort cause 5``
   * - 5
     - ``sf_conflict.sv``
     - the other thread of the core
     - ``thread 0: expected tx_abort cause 5 in this cycle, none seen``
   * - 6
     - ``sf_conflict.sv``
     - port 0's insert mask
     - ``thread 2: expected tx_abort cause 5 in this cycle, none seen``
   * - 7
     - ``sf_conflict.sv``
     - the term tied to 0
     - ``thread 0: expected tx_abort cause 5 in this cycle, none seen``
   * - 8
     - ``sf_conflict.sv``
     - a later port's abort keeps its cause
     - ``thread 2: expected tx_abort cause 5, seen tx_abort cause 4``
   * - 9
     - ``sf_conflict.sv``
     - else dropped, so SIG_OFF overrides the same port's cause
     - ``thread 0: expected tx_abort cause 4, seen tx_abort cause 5``
   * - 10
     - ``sf_conflict.sv``
     - abort flag not set
     - ``thread 0: expected tx_abort cause 5 in this cycle, none seen``
   * - 11
     - ``sf_conflict.sv``
     - cause WRITE_SET_EVICTED
     - ``thread 0: expected tx_abort cause 5, seen tx_abort cause 4``
   * - 12
     - ``sf_conflict.sv``
     - the port's own cause
     - ``thread 0: expected tx_abort cause 5, seen tx_abort cause 4``
   * - 13
     - ``sf_csr.sv``
     - ID 0x5F01
     - ``CSR 00 read 5f01, expected 5f02``
   * - 14
     - ``sf_csr.sv``
     - reset value 1
     - ``CSR 01 read 0005, expected 0001``
   * - 15
     - ``sf_csr.sv``
     - written from bit 1
     - ``CSR 01 read 0001, expected 0005``
   * - 16
     - ``sf_csr.sv``
     - written from bit 0
     - ``CSR 01 read 0000, expected 0004``
   * - 17
     - ``sf_csr.sv``
     - never written
     - ``CSR 01 read 0000, expected 0004``
   * - 18
     - ``sf_csr.sv``
     - cannot be cleared
     - ``CSR 01 read 0005, expected 0001``
   * - 19
     - ``sf_csr.sv``
     - dropped by a counter clear
     - ``CSR 01 read 0000, expected 0004``
   * - 20
     - ``sf_csr.sv``
     - set only with counting on
     - ``CSR 01 read 0000, expected 0004``
   * - 21
     - ``sf_csr.sv``
     - bit 2 reads 0
     - ``CSR 01 read 0000, expected 0004``
   * - 22
     - ``sf_csr.sv``
     - read back in bit 1
     - ``CSR 01 read 0002, expected 0004``
   * - 23
     - ``frome_sf.sv``
     - the conflict unit's input tied to 0
     - ``thread 0: expected tx_abort cause 5 in this cycle, none seen``

The ECO stepping failed each mutant on the same line, and the 800 MHz runs gave the same verdicts.

On the committed patch
----------------------

The patch as committed keeps the revision's update merge and read multiplexer and lays the new term and the stepping's ID and bit 2 over them (``*_base`` nets), so the lines above moved and ``scripts/metal_mutants.py`` failed before it drew a mutant (``no line 'update_abort_any[t] = 1'b1;'``).
Its list now mutates the committed lines: the signature-off merge, its join onto the base merge and cause, the ID and bit 2 overrides of the read value, the register's write and reset, and the conflict unit's port, 28 mutants (``01e37cf``).
We ran coverage and mutants on both steppings at both grades with the patch of ``d9f0036`` (unchanged since), at two threads:

.. list-table::
   :header-rows: 1

   * - target
     - 900 MHz (1.111 ns)
     - 800 MHz (1.25 ns)
   * - ``metal-coverage``
     - 41 of 41 points on the new lines hit on each stepping, over 12 base and 13 ECO runs
     - the same
   * - ``metal-mutants``
     - 28 of 28 killed on each stepping, every one by the stepping's own cases (unmutated stepping: 201 s base, 259 s ECO, with the builds)
     - 28 of 28 killed on each stepping, every one by the stepping's own cases

The port-trace comparisons, the stepping's cases and the comparison's fault at both grades are own checks of release 2.1's whole run (``make metal-bench-all`` and ``make metal-fault`` in ``make signoff``, s18).

Findings and limits
-------------------

* The RTL of ``d3bc563`` agreed with the specification in every case and every run above. It still writes the insert of a line that SIG_OFF turns into an abort, and relies on the thread's clear in the same cycle, which no port shows.
* The mutants are hand-written on the patch's lines. A change elsewhere that only SIG_OFF exercises, such as the insert mask of the signature, is not mutated.
* An errored CONTROL write is taken as not done. Outside the ``clk`` reset and walk no write errors, but a write whose response errors at the end of the walk could still have been done, which the bench would report as a mismatch.
* A write that ``ring_rst_n`` cuts may or may not be done. The bench leaves its bounds open and decides later requests from ``tx_abort``, but it reports an error if a further CONTROL write arrives while the value is open, and no case cuts such a write.
* ``+test=sig_off`` runs one seed, and toggles the bit under random traffic only at quiet points.
* The comparison holds the response payloads to the revision's values also while their valid is low, which is stricter than the interface asks.
* No ``[[fault]]`` entry names ``metal-fault``; ``make signoff`` runs it at 900 MHz among the base stepping's own checks.
