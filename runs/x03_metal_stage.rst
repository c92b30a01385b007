Metal-only steppings
====================

The metal stage (``flow/metal.tcl``, ``make metal-final`` and ``make eco-metal-final`` with ``SPARES=1``) was run on the s06, s08 and s09 bases and their ECO layouts (x02), at the thread count of each base (8 on s06, 4 on s08 and s09).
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
   * - m08
     - base, s08
     - 157 cells, signal order, nine dense groups at the kept nets' cells
     - 8.6 to 15.6 um
     - -198.7 ps (``thread_epoch``)
     - +235.8 ps
   * - em08
     - ECO, s08
     - as m08
     - 8.6 to 15.6 um
     - -363.9 ps (``thread_epoch``), -361.5 ps (``tx_committed``)
     - +155.2 ps
   * - m09
     - base, s09
     - 190 cells built to 200 ps, groups sized to them
     - 1.7 to 27.8 um
     - -17.4 ps (``thread_epoch``)
     - +307.2 ps
   * - em09
     - ECO, s09
     - as m09
     - 1.7 to 27.8 um
     - -138.1 ps (``thread_epoch``), -99.6 ps (``tx_committed``)
     - +286.6 ps
   * - m09b
     - base, s09
     - as m09, then four passes that move each cell to a free spare nearer all the pins that it meets
     - 1.5 to 25.4 um
     - -7.0 ps (``thread_epoch``)
     - +274.0 ps
   * - em09b
     - ECO, s09
     - as m09b
     - 1.5 to 25.4 um
     - -129.9 ps (``thread_epoch``), -85.5 ps (``tx_committed``)
     - +261.6 ps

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

Attempts
--------

Each run fixed one cause that the one before showed in its worst path:

* m06 to m06b, the patch's size and the mapping: the cone alone in place of the cones copied from the whole patched netlist, mapped in signal order, 381.5 to 234.1 ps short.
* m06b to m08, the distance to the spares: nine groups over the cells of the update merge's kept nets, which hold the cone's cells twice over, 234.1 to 198.7 ps short.
* m08 to m09, the cone's depth: built to a period of 200 ps it is four to five cells deep on the worst path where it was eight to nine, with the groups sized to its cells, 198.7 to 17.4 ps short.
* m09 to m09b, chains split over groups: passes that move each mapped cell to a free spare nearer all its pins, 17.4 to 7.0 ps short.

On m09b the worst path still crosses four groups (``spare_merge_5`` to ``_6``, ``_4`` and ``_3``) after the kept ``update_abort`` net, which settles at 898 ps, and an OAI22x1 that drives three loads takes 90 ps.
The ECO metal stepping misses by more, because the ECO's own patch leaves ``thread_epoch`` at +27.0 ps before the change (s09) where the base revision leaves it near +170 ps, and the new term reaches it through the abort.
At 800 MHz every path gains 139 ps: by the stage's timer the base stepping then keeps +132 ps and the ECO stepping +9 ps.

Next
----

* Map the cells of the worst chain first, into one group, and give a cell that drives several loads the nearest spare.
* Route the new nets on M5 and above, and try spare buffers on the longest new nets.
* The ECO revision's own patch on s09 takes 184 instances and leaves ``thread_epoch`` at +27.0 ps; the 111-cell patch of s06 left +55.1 ps, which would give the ECO stepping 28 ps more.

Sign-off of the base metal stepping at 800 MHz
-----------------------------------------------

``signoff run signoff/frome_sf_metal.toml`` on m09b (at ``1375ed4``'s layouts, with the bench of ``metal/tb.patch`` as it then stood) passed every check but one:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 122 s
           fail bench/writes: 1 places where the bench writes a file: .../metal/tb/frome_sf_tb_metal.svh:12 $fopen
   PASS  frozen       6 of 6 items passed, 167 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 595 s
   PASS  equiv        6 of 6 items passed, 648 s
   PASS  crossings    7 of 7 items passed, 679 s
   PASS  bench        16 of 16 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 1638 s

So at 800 MHz sign-off's timer meets setup and hold on the stepping, its frozen check finds every base layer, pin, the outline and the clock tree of s09 unchanged, and its equivalence check proves the routed netlist against the patched synthesis, with the unused spares needing no entry.
The bench wrote its port traces to a file; they now come on standard output (``3408d09``), on which ``make metal-trace-compare`` passes its 11 runs at 900 MHz and ``make metal-fault`` still fails the damaged stepping.
Its faults check had not ended after 18 minutes: the equivalence fault's command (``make metal-equiv-final``) had no ``SPARES=1``, so the copy synthesized the stepping again without the kept nets.
The metal targets now build and prove the steppings with the kept nets whatever the command line says (``a513480``).

A second run, with the bench's traces on standard output and that fix, passed all 30 checks that judge the design, faults included, and failed only the record, since ``runs/signoff.csv`` holds no row for the configuration yet (no run was made with ``--record``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 148 s
   PASS  frozen       6 of 6 items passed, 201 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  crossings    7 of 7 items passed, 669 s
   PASS  equiv        6 of 6 items passed, 1044 s
   PASS  bench        16 of 16 items passed, 1207 s
   PASS  faults       2 of 2 items passed, 41 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for frome_sf_metal: run once with --record, and commit it
   figures: ... bench_sig_off_cases=92 synth_cells=46329 ... cell_area_um2=8022 ... power_mw=72.727 period_ns=1.25 setup_slack_ns=0.16138 hold_slack_ns=0.005035 ...
   SIGNOFF FAIL frome_sf_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

At 800 MHz sign-off reads +161.4 ps of setup and +5.0 ps of hold on the base metal stepping.

Sign-off's timer at 900 MHz
---------------------------

``signoff run ... --only slack`` on the same layouts (m09b and em09b, at ``3215590``), each beside the other at four jobs, peaking at 10.9 GiB each:

.. code-block:: text

   frome_sf_900_metal      PASS  slack  36 of 36 items passed, 328 s
                           figures: period_ns=1.111 setup_slack_ns=0.022376 hold_slack_ns=0.005035
   frome_sf_900_eco_metal  FAIL  slack  35 of 36 items passed, 330 s
                           fail setup/func/SS: -0.099609 ns (at least 0), g_bank[1].u_bank.result_src[2]$_SDFF_PP0_/QN
                           to u_conflict.thread_epoch[1]$_SDFF_PP0_/D; 23 of 19069 endpoints miss, by 0.855 ns in all

Sign-off's timer reads 29.4 ps more on the base stepping than the stage's (+22.4 ps against -7.0 ps), so the base stepping meets 900 MHz.
On the ECO stepping it reads -99.6 ps, and ``--only corners,electrical,clocks`` passes every other item of those checks.
On that path the kept ``update_abort`` net settles at 896 ps, four spare cells (``spare_merge_5`` to ``_6``, ``_4`` and ``_3``) take 272 ps, and the ECO's own commit logic then needs 307 ps to ``thread_epoch``.
The miss stands on the pending list as ``frome_sf_900_eco_metal:slack:setup/func/SS``.

A fifth attempt: the abort without the update aborts
----------------------------------------------------

m10 and em10 (not adopted) tried the one cause left on the ECO stepping's path that the cone's text decides: the abort term waited for the per-port update aborts, although the base merge aborts the thread anyway wherever one of them is set.
With the abort taken from ``sig_off`` and the insert masks alone, and only the cause looking at the update aborts, both steppings' synthesis proved equal to their RTL (``make metal-equiv``), their unit cases passed (``make metal-unit``), the cone built to 202 cells at 200 ps, and the routed steppings were proved equal to their synthesis with no instance changed and no router violation:

.. list-table::
   :header-rows: 1

   * - run
     - stage's timer, 900 MHz
     - sign-off's timer, ``--only slack``
   * - m10
     - +21.4 ps (``thread_epoch``)
     - not run
   * - em10
     - -103.8 ps (``thread_epoch``), -57.1 ps (``tx_committed``)
     - -83.2 ps at 900 MHz, +55.8 ps at 800 MHz

Its worst path still crosses four spare cells after the late insert mask of one port (923 ps), since the cone is built without its inputs' arrival times.
The cone needs 26 NAND2x1 and 28 NOR2x1 against 42 of each within reach of the hook nets, more than half, so ``make spare-report`` fails on it, and built to 250, 300 and 400 ps it needs 34, 55 and 56 NOR2x1.
The committed form (m09b, em09b) was kept: the base stepping meets 900 MHz without it and the ECO stepping misses by 83 ps with it.

The ECO stepping on e11 (em11)
------------------------------

The ECO layout was rebuilt with its new flops on the leaves nearest the ECO region (e11, x02), which gains 12 ps on ``thread_epoch`` before the change.
The metal stage on e11, unchanged, took the same 190 spares and changed no instance (em11), but by the stage's timer the new paths came out worse than on em09b:

.. code-block:: text

   Change routed, setup at SS: u_conflict.thread_epoch (all paths)           -133.5 ps
   Change routed, setup at SS: u_conflict.tx_committed (all paths)            -85.2 ps
   Change routed, setup at SS: u_conflict.snoop_first (all paths)              89.2 ps
   Change routed, setup at SS: u_conflict.tx_abort_cause (all paths)          -66.8 ps

The worst path is the one of em09b, through the same four spare cells (``spare_merge_5`` to ``_6``, ``_4`` and ``_3``, from 899 to 1,152 ps); the ECO's own gain did not reach it, and why the path after those cells came out later on e11 was not traced further.
em11 is release 2.1's ECO metal stepping; its sign-off is in s18.

What was not run
----------------

The stage's own proof of each routed stepping against its synthesized patched netlist passed on every run from m06b on (m06 stopped before it, for want of the synthesized netlist), for example on m06b and em06 (``Proof: 19445 end points ... equivalent`` and ``19461 end points ... equivalent``), with the 768 unused spares left out and the taken flop named ``u_csr.sig_off``.
Apart from the sign-off runs above, the sign-off of these layouts and their own checks are those of release 2.1's whole run (s18).
