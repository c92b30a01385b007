Timing of the metal steppings
=============================

After the three RTL mends of ``9926252`` every layout was rebuilt with ``SPARES=1`` at four threads, and the metal stage (``flow/metal.tcl``) was run again on the new base and ECO layouts.
Its own timer then read setup misses at 900 MHz on both steppings, larger than on s09 and e11 (x03):

.. code-block:: text

   base stepping   Change routed, setup at SS: u_conflict.thread_epoch    -46.0 ps
                   Change routed, setup at SS: u_conflict.tx_abort_cause  -25.6 ps
   ECO stepping    Change routed, setup at SS: u_conflict.thread_epoch   -167.6 ps
                   Change routed, setup at SS: u_conflict.tx_abort_cause -116.2 ps
                   Change routed, setup at SS: u_conflict.tx_committed   -113.3 ps

The stage was run in our own folders on the rebuilt layouts (``make metal-layout SPARES=1 THREADS=4`` with ``METAL_DIR`` and ``METAL_BASE_DIR`` outside ``build/``), the two steppings side by side at four threads each.
It gave the figures of ``build/metal`` and ``build/eco_metal`` to the tenth of a picosecond.
Every run below changed no instance (``Base layers: 0 instances changed``), left no router violation and was proved equal to its stepping's synthesis (``Proof: 19445 end points`` on the base stepping, ``19461`` on the ECO stepping, ``Networks are equivalent``).
All figures are the stage's own, at SS with the 900 MHz functional SDC on extracted wires.

Cause
-----

On both steppings the worst path is the signature-off term of thread 0.
It leaves the kept ``update_sig_mask[0]`` net, which the base drives with an OAI21x1 at (143, 70) um, and crosses four spares to the early abort of thread 0 at (98, 54) um:

.. code-block:: text

    922.01 v _050032_/Y (OAI21x1)                 4 loads, 10.19 fF   kept net u_conflict.update_sig_mask[0]
   1007.73 ^ spare_merge_8_INVx1_2/Y (INVx1)      1 load,   9.85 fF   (137.6, 67.6) um
   1057.36 v spare_merge_6_OAI22x1_1/Y (OAI22x1)  2 loads,  3.40 fF   (105.5, 66.0) um
   1099.11 ^ spare_merge_6_NOR2x1_0/Y (NOR2x1)    2 loads,  4.25 fF   (105.8, 68.4) um
   1124.99 v spare_merge_3_OAI21x1_4/Y (OAI21x1)  1 load,   2.84 fF   (107.1, 59.0) um
   1364.58 ^ u_conflict.thread_epoch[0]/D                             slack -46.0 ps

Every ``update_sig_mask`` net is driven at x 142 to 147 um, in the northeast corner of the update merge, while the update aborts and the early aborts that the cone ends at lie at x 97 to 106 um.
Each thread's chain therefore crosses about 40 um between the group columns, and an x1 spare or x1 base driver charges that wire at about 2 ps per um at SS (the INVx1 above takes 85.7 ps for its 32 um).
Several chains also turn back between the columns at x 105 and 122 um: thread 5 runs from ``spare_merge_8`` (137 um) to ``spare_merge_3`` (105 um), back to ``spare_merge_4`` (122 um) and then to its early abort at 102 um, 67 um of wire where 35 um would do.
The ECO stepping's chains are the same, and the ECO's own commit logic behind the early aborts adds about 115 ps, so they fail by some 120 ps more.

Attempts
--------

Attempt 1, wanted places by net (not adopted).
Each new cell wanted the middle of one point for each input net, where that net is driven, and of each load of its output, so that the other loads of a base net no longer pulled it.
The chains then ran straight from east to west, but every cell came to sit half way between its neighbours and the crossing was split over several x1 cells and the x1 base drivers, whose delays add up to the same charge of the same wire.
Cells that combine a west abort with an east mask moved east as well (thread 3: ``update_abort[11]`` at x 101 um to an OAI22x1 at 139 um and back), so ``thread_epoch`` fell to -77.9 ps on the base stepping and -194.8 ps on the ECO stepping.

Attempt 2, strong drivers on long new nets (adopted, ``47c7415``).
After connecting, the driver of each new net with a box of 15 um or more moves to a free x2 spare of its cell (INVx2, NAND2x2, NOR2x2) within 5 um, and where its cell has no x2 twin and the net spans 25 um or more, a free spare BUFx4 or BUFx2 within 5 um takes over the net's loads.
The strong spares are scarce (a group of the update merge holds 7 INVx2, one NAND2x2, NOR2x2, BUFx2 and BUFx4), so the order decides where they go:

* 2a, longest net first: the CSR nets of 60 to 90 um took the strong spares, and the thread 0 inverter found no INVx2 left in ``spare_merge_8`` (base -46.2 ps).
* 2b, slack estimated before connecting, from the base's arrival at the kept nets and required time at the rewired pins with 25 ps and 2 ps per um for each new cell: the estimate put the CSR nets at -95 ps (their slack is +280 ps) and missed the ECO stepping's thread 0 (base -30.5 ps, ECO -169.8 ps).
* 2c, the stage's own timer on placement parasitics after connecting, worst slack first, nets under 100 ps of slack only: thread 0's inverter took ``spare_merge_8_INVx2_5`` and its chain now takes 157 ps where it took 203 ps.

Attempt 3, late cells off the way (adopted, ``63113d3``).
Before the drive step, each cell with negative slack on placement parasitics moves, worst first, to the free spare of its own cell with the shortest way from its latest input's driver to its loads, where that way is at least 5 um shorter.
A first form (3a) moved each such cell to the middle of that driver and its loads, which also pulled inverters off the kept nets' drivers and made those x1 drivers charge 20 um more (``update_sig_mask[1]`` came 33 ps later).
The second form (3b) moves a cell only when it lies off the way, so six cells moved on the ECO stepping and none on the base stepping, whose placement slack is positive.

Results
-------

Setup at SS, 900 MHz, stage's timer (ps).

.. list-table::
   :header-rows: 1

   * - run
     - base: ``thread_epoch``
     - ``tx_abort_cause``
     - ``tx_abort``
     - ECO: ``thread_epoch``
     - ``tx_abort_cause``
     - ``tx_committed``
     - ``tx_abort``
   * - start (``dd99330``)
     - -46.0
     - -25.6
     - +17.2
     - -167.6
     - -116.2
     - -113.3
     - -70.0
   * - 1, wanted places by net
     - -77.9
     - -20.2
     - +50.9
     - -194.8
     - -93.1
     - -113.7
     - -55.9
   * - 2a, strong drivers, longest first
     - -46.2
     - -19.5
     - +23.4
     - -165.7
     - -116.0
     - -113.1
     - -69.8
   * - 2b, by estimated slack
     - -30.5
     - +18.0
     - +60.9
     - -169.8
     - -86.3
     - -107.3
     - -44.0
   * - 2c, by the timer (``47c7415``)
     - +1.2
     - +11.3
     - +54.2
     - -118.8
     - -88.2
     - -85.2
     - -41.9
   * - 3a, late cells to the middle
     - +1.2
     - +11.3
     - +54.2
     - -116.0
     - -67.4
     - -86.9
     - -39.4
   * - 3b, late cells onto the way (``63113d3``)
     - +1.2
     - +11.3
     - +54.2
     - -117.4
     - -81.7
     - -78.7
     - -35.4

``tx_committed`` on the base stepping stays at +492.4 ps, since the change does not reach it there.
With ``63113d3`` the base stepping meets 900 MHz by the stage's timer (+1.2 ps, TNS 0) and the ECO stepping gains 50.2 ps on ``thread_epoch`` (TNS -2,514.7 to -1,865.2 ps).
At 800 MHz every path gains 139 ps, which leaves the ECO stepping at about +21.6 ps by the stage's timer.
Hold is unchanged: the change's own paths keep at least 42.5 ps at FF on the base stepping and 10.9 ps (``snoop_first``, as at the start) on the ECO stepping, and the design's worst hold at FF is +7.1 ps and +4.4 ps (+4.3 ps at the start).

On the final runs the worst base path runs through ``spare_merge_8_INVx2_5`` (48.3 ps for 7.40 fF), ``spare_merge_6_OAI22x1_1``, ``spare_merge_6_NOR2x1_0`` and ``spare_merge_3_OAI21x1_4`` from 922.2 to 1,079.0 ps.
On the ECO stepping the same cells take 917.8 to 1,090.0 ps, and the ECO's logic behind the early abort brings ``thread_epoch[0]`` to 1,446.0 ps against 1,328.6 ps required.

Spares used
-----------

The steppings no longer take the same spares: the base stepping takes 195 (the cone's 190 and 5 buffers), the ECO stepping 202 (190 and 12 buffers).
Distances are from each spare to the middle of the pins it meets.

.. list-table::
   :header-rows: 1

   * - cell
     - start, both
     - base stepping, 3b
     - ECO stepping, 3b
   * - INVx1
     - 65, farthest 81.9 um, mean 8.5 um
     - 61, 81.9 um, 8.8 um
     - 55, 81.9 um, 9.0 um
   * - INVx2
     - 28, 31.4 um, 6.8 um
     - 32, 31.4 um, 7.1 um
     - 38, 31.4 um, 7.8 um
   * - NAND2x1
     - 10, 76.1 um, 24.2 um
     - 8, 76.1 um, 28.6 um
     - 8, 76.1 um, 29.1 um
   * - NAND2x2
     - 2, 8.1 um, 7.4 um
     - 4, 10.0 um, 7.1 um
     - 4, 9.8 um, 7.0 um
   * - NOR2x1
     - 11, 20.2 um, 8.9 um
     - 11, 20.2 um, 8.9 um
     - 11, 23.4 um, 10.6 um
   * - NOR2x2
     - 1, 3.9 um
     - 1, 3.9 um
     - 1, 3.9 um
   * - OAI21x1
     - 39, 14.8 um, 5.3 um
     - 39, 11.6 um, 5.2 um
     - 39, 16.4 um, 5.3 um
   * - OAI22x1
     - 9, 20.0 um, 11.9 um
     - 9, 20.0 um, 11.9 um
     - 9, 22.4 um, 11.5 um
   * - AOI21x1
     - 16, 26.8 um, 8.1 um
     - 16, 26.8 um, 8.1 um
     - 16, 26.8 um, 8.1 um
   * - AOI22x1
     - 6, 12.6 um, 7.7 um
     - 6, 12.6 um, 7.7 um
     - 6, 12.6 um, 7.7 um
   * - AO22x1
     - 2, 25.7 um, 15.0 um
     - 2, 25.7 um, 15.0 um
     - 2, 25.7 um, 15.6 um
   * - BUFx4
     - none
     - 4, 19.2 um, 18.4 um
     - 6, 18.1 um, 14.3 um
   * - BUFx2
     - none
     - 1, 17.8 um
     - 6, 20.9 um, 17.1 um
   * - SDFHx1
     - 1, 4.0 um
     - 1, 4.0 um
     - 1, 4.0 um

The farthest INVx1 and NAND2x1 (81.9 and 76.1 um) are the CSR read data's cells in ``spare_banks_2``, whose path keeps +289 ps and was left alone.

What was not run
----------------

* Sign-off's timer was not run on these layouts, so the 30 ps by which it read better than the stage's timer on s09's steppings is assumed, not measured; the 800 MHz figure is the 139 ps gain of x03, not a run.
* The default folders were not rebuilt: ``make metal-final`` and ``make eco-metal-final`` will rebuild ``build/metal`` and ``build/eco_metal`` with these changes, because their stamps hash ``flow/metal.tcl`` and ``flow/settings.tcl``.
* ``make metal-checks``, ``make spare-report`` and the frozen and equivalence checks of sign-off were not run; the stage's own instance check and proof passed on every run.
* The README's and the plan's figures for the spares taken (190, the same cells on both steppings) no longer hold and are not updated here.
* New nets were not routed on upper layers. A 35 um new net on M2 and M3 has about 1.4 kOhm and 7.5 fF, some 5 ps of wire delay, against about 70 ps that an x1 driver takes to charge it, so M5 and above would gain 2 to 3 ps on each crossing.
* Mapping the worst chain first into one group was not tried; the ECO stepping's thread 0 chain now lies on its way, and what remains of its miss is the ECO's commit logic and the x1 base driver of ``update_sig_mask[0]``, which also reaches an OAI21x1 20 um away (36.7 ps for 10.25 fF).
