Metal-only steppings on s06
===========================

The metal stage (``flow/metal.tcl``, ``make metal-final`` and ``make eco-metal-final`` with ``SPARES=1``) was run on the s06 base and its ECO layout (x02).
It maps each cell of the patch to a free spare of the same cell and the flop to a spare flop on a free-running ``clk`` leaf, rewires, destroys the wires of the touched nets and routes them again.
Every run changed no instance (``Base layers: 0 instances changed``) and left no router violation.

Patches
-------

The first patch was derived from the whole patched netlist, synthesized from the spare cells alone and for area, at the kept nets: 308 cells, 115 of them INVx1.
The second is the change's cone alone (``make metal-cone``, ``metal/sig_off_cone.sv``), wired onto the kept nets and registers that ``metal/cone_ports.txt`` names (``scripts/metal_cone.py``): 157 cells (51 INVx1, 54 NOR2x1, 18 NAND2x1, 15 OAI21x1, 11 AOI21x1, 7 AO22x1 and the flop).
The first mapping paired cells and spares nearest first by each cell's wanted place, which scattered chains over several groups; the second maps in signal order, each cell next to the pins and mapped cells that it meets.

Results
-------

Setup at SS on the extracted layout, 900 MHz functional SDC, from the stage's own timer.

.. list-table::
   :header-rows: 1

   * - run
     - revision
     - patch, mapping
     - mean spare distance
     - worst setup
     - CSR read data
   * - m06
     - base
     - 308 cells, nearest first
     - 16.6 to 29.3 um
     - -381.5 ps (``thread_epoch``)
     - -306.3 ps
   * - m06b
     - base
     - 157 cells, signal order
     - 10.7 to 22.9 um
     - -234.1 ps (``tx_abort_cause``)
     - +204.6 ps
   * - em06
     - ECO
     - 157 cells, signal order
     - 10.7 to 22.9 um
     - -340.7 ps (``thread_epoch``), -316.9 ps (``tx_committed``)
     - +196.0 ps

Cause
-----

On m06b the worst path runs from a bank's ``result_src`` through the result selection, which reaches the kept ``update_abort`` net of a thread at 844 ps, then through eight spare cells to the kept ``update_cause_first`` net, and on to ``tx_abort_cause``:

.. code-block:: text

   844.29 ^ _057423_/Y (NAND2x1)                       kept net u_conflict.update_abort
   897.01 v spare_conflict_12_INVx1_5/Y
   997.05 v spare_banks_5_AO22x1/Y
  1077.50 ^ spare_banks_5_AOI21x1/Y
  1170.64 v spare_conflict_12_NOR2x1_2/Y
  1241.26 ^ spare_conflict_8_OAI21x1_1/Y
  1335.34 v spare_conflict_12_NOR2x1_3/Y
  1369.51 ^ spare_threads_2_NOR2x1_1/Y
  1390.15 v spare_threads_2_NAND2x1_1/Y
  1567.99 ^ u_conflict.tx_abort_cause[17]/D        required 1333.89, slack -234.1

The cone built for area is eight cells deep on this path, each x1 spare drives a wire of 10 to 20 um with slews of 120 to 145 ps, and two of them came from bank groups.
In the ECO revision the same term also reaches ``thread_epoch`` and ``tx_committed`` through the commit's ``~abort``, as the design review foresaw.
At 800 MHz these paths gain 139 ps, which still leaves m06b at about -95 ps.

Next
----

* Build the cone to a period (``SPARE_PERIOD``): at 200 ps it is 190 cells, with 28 INVx2 and 39 OAI21x1, which the groups over the conflict stage do not yet hold twice over.
* Give each thread's cone the spares of one group near its kept nets, with x2 cells on its long nets, and route the new nets on M5 and above.
* Then time the base and ECO at both grades before the base is frozen.

What was not run
----------------

The stage's own proof of each routed stepping against its synthesized patched netlist passed on m06b and em06 (``Proof: 19445 end points ... equivalent`` and ``19461 end points ... equivalent``), with the 768 unused spares left out and the taken flop named ``u_csr.sig_off``.
No sign-off run, no ``make metal-equiv-final`` and no other own check were run on these layouts.
