Hold repair order, hold cells and margin
========================================

The first attempt changes only how the repairs run, on r03's placed and stitched netlist and tree.
The trials ran copies of the tree-stage and route scripts of ``27e59c3`` with the changes below, in build folders of their own, and were judged at the tree stage (estimated wires) with the classes of ``make hold-classes``. The copies were not kept.
Every trial starts from the same tree, so the figures before repair are r03's:

.. code-block:: text

   Clock clk: 8701 pins, late arrival at SS 308.8 to 357.9 ps (mean 350.0), spread 49.1 ps (target 80), insertion 357.9 ps (target 350)
   Slack at SS: setup WNS -111.1 ps TNS -227.6 ps, hold WNS -37.0 ps TNS -6211.0 ps
   Slack at FF: setup WNS 187.2 ps TNS 0.0 ps, hold WNS -28.8 ps TNS -6496.7 ps

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold cells at the tree stage
     - ports, SRAM, shift, across gates
     - setup WNS at SS after repair
   * - t00
     - none (r03)
     - 2,833 (setup repair 1,425, hold repair 1,403, placement 5)
     - 1,437, 1,108, 204, 84
     - +33.6 ps
   * - t01
     - ``-hold_missed_only``
     - 2,383 (hold repair 953)
     - 1,419, 713, 185, 66
     - +33.5 ps
   * - t02
     - setup repair ``-few_cells``
     - 2,834
     - 1,441, 1,110, 199, 84
     - -97.7 ps
   * - t04
     - t01 and t02, HB cells (LVT) freed for hold repair
     - 2,165 (hold repair 734)
     - 1,371, 545, 183, 66
     - -97.7 ps
   * - t05
     - t01, HB cells (LVT), hold repair before setup repair
     - 1,436 (hold repair 1,430, setup repair 1)
     - 696, 520, 170, 50
     - +40.0 ps
   * - t15
     - t05, scan chains by falling leaf arrival
     - 1,286
     - 696, 508, 33, 49
     - +29.6 ps

``-few_cells`` only kept setup repair from closing the clock gates' enables, and setup repair still repaired the standing hold misses first (t02).
That repair is what put in r03's 1,425: once hold repair runs first, setup repair adds one cell (t05).
Hold repair took the HB cells wherever they were free: t05's hold cells are 1,428 HB cells and 8 BUFx2, where t00's were 2,148 BUFx2 and 685 BUFx4.
Reordering the chains left their 691 leaf changes but turned all of them towards an earlier clock (2,376 had gone to a later one), and shift took 33 cells instead of 170.

Routed
------

t15 was routed with the same hold settings on global routes and a round on extracted wires only where hold missed outright (r03's rule).

.. code-block:: text

   Slack at FF: setup WNS 249.0 ps TNS 0.0 ps, hold WNS 4.2 ps TNS 0.0 ps      (global routes, before repair)
   XCOUNT gr first_hold 66 setup 0 hold 0 total 1352
   Slack at FF: setup WNS 267.7 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps      (extracted)

It ended with 1,352 hold cells (ports 702, SRAM 541, shift 49, across gates 60), no overflow and no router violation, but with 5.3 ps of hold at FF, under the 10 ps margin.

What limits it
--------------

The input ports keep about three cells for each address bit, because each queue register gets its delay behind the input buffer, and the largest LVT hold cell gives 34 ps at FF against the 45 ps that a second stage needs.
The SRAM pins keep one cell each.
Both are taken up in the next attempt (:doc:`h03_port_delay`).
