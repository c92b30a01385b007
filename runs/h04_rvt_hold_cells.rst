RVT hold cells (r04)
====================

The third attempt keeps the rules of :doc:`h03_port_delay` and takes its hold cells from the RVT buffer library, which the flow reads from the clock tree on.
HB4xp67 in RVT gives 42 ps at FF in the footprint of a BUFx4, against 34 ps in LVT, so one cell covers the 30 to 38 ps that an address bit lacks at its second stage.
Every other RVT cell stays barred, so the netlist's RVT cells are hold cells alone, and the SLVT share is unchanged at 0.

This is run r04, the base layout of release 1.1: ``make final`` at commit ``2bd5fef``, on the same synthesis (RTL ``fd587a4``) and placement as r03, whose placed DEF came out byte for byte the same.
The flow repeats the layout exactly at ``THREADS=8``.

Tree stage
----------

.. code-block:: text

   Scan order by clock leaf: leaf changes along the chains 4749 before (2376 to a later clock), 691 after (0 to a later clock); 16 buffers removed
   After the tree, before repair:
   Clock clk: 8701 pins, late arrival at SS 308.8 to 357.9 ps (mean 350.0), spread 49.1 ps (target 80), insertion 357.9 ps (target 350)
   Slack at SS: setup WNS -111.1 ps TNS -251.2 ps, hold WNS -37.0 ps TNS -6211.1 ps
   Slack at FF: setup WNS 187.2 ps TNS 0.0 ps, hold WNS -28.8 ps TNS -6453.1 ps
   Hold cells: tree stage, input ports (284 input buffers held), hold repair +927, 932 in the design
   Hold cells: tree stage, hold repair +0, 932 in the design
   Hold cells: tree stage, setup repair +2, 934 in the design
   Hold cells: tree stage, after setup repair, hold repair +0, 934 in the design
   After repair:
   Clock clk: 8701 pins, late arrival at SS 308.8 to 357.8 ps (mean 349.7), spread 49.0 ps (target 80), insertion 357.8 ps (target 350)
   Slack at SS: setup WNS 36.5 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   Slack at FF: setup WNS 248.1 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps

The estimate puts the tree about 20 ps over the 350 ps ceiling at the tree stage, and the routed tree 10 ps under it, as in r03.

Routed
------

.. code-block:: text

   Global route overflow: 0 gcell edges over the adjusted capacity
   Router violations: 0
   After detailed route, extracted:
   Slack at SS: setup WNS 50.4 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -2.9 ps
   Slack at FF: setup WNS 261.6 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
   Hold cells: extracted wires, hold repair +112, 1046 in the design
   After the hold round, extracted:
   Clock clk: 8701 pins, late arrival at SS 281.5 to 339.8 ps (mean 330.1), spread 58.3 ps (target 80), insertion 339.8 ps (target 350)
   Slack at SS: setup WNS 50.4 ps TNS 0.0 ps, hold WNS 30.0 ps TNS 0.0 ps
   Slack at FF: setup WNS 261.6 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   Router violations: 0

``make hold-count`` on this layout, and on r03 for the failing case:

.. code-block:: text

   hold-count: 1046 hold-repair instances in build/frome_sf/6_final.v (723 HB1xp67_ASAP7_75t_R, 131 HB4xp67_ASAP7_75t_R, 99 HB3xp67_ASAP7_75t_R, 86 HB2xp67_ASAP7_75t_R, 6 BUFx2_ASAP7_75t_L, 1 BUFx4_ASAP7_75t_L), 1046 inserted over the stages, goal at most 1200
   hold-count: PASS 1046 of 1200

   hold-count: 3641 hold-repair instances in .../6_final.v (2495 BUFx2_ASAP7_75t_L, 1146 BUFx4_ASAP7_75t_L), 0 inserted over the stages, goal at most 1200
   hold-count: FAIL .../4_place.log names no hold repair; .../5_2_cts.log names no hold repair; .../5_3_route.log names no hold repair; 3641 hold-repair instances, over the goal of 1200

The seven BUF cells are the five of setup repair at placement and two of setup repair at the tree stage.
Hold repair also resized 33 of the input buffers to HB cells; they are counted as the ports' input buffers, not as hold cells, as in r03, where the hold repairs resized 465 cells.

Classes
-------

.. list-table::
   :header-rows: 1

   * - class
     - r03 (final)
     - r04, tree stage
     - r04, final
     - r04 endpoints
   * - across clock gates
     - 198
     - 53
     - 54
     - 54
   * - scan shift
     - 367
     - 34
     - 52
     - 52
   * - input ports
     - 1,902
     - 339
     - 340
     - 245
   * - SRAM input pins
     - 1,174
     - 508
     - 600
     - 600
   * - all
     - 3,641
     - 934
     - 1,046
     - 951

No class on one leaf or between leaves of one gate took a cell in either layout.
The 112 cells of the extracted round went mostly to SRAM pins (92) and shift paths (18), whose ends the estimate had put over the margin.

Own checks on this layout
-------------------------

``make checks scan-shift`` passed: trace match (11 runs), four-state (no unknown control output in 824 cycles), SLVT share (0 of 51,549 standard cells; 50,477 LVT and 1,072 RVT, which are the 1,039 HB hold cells and 33 input buffers that hold repair resized to HB cells), utilization 54.36%, the clock check in both modes (every ``clk`` sink between 281.5 and 339.8 ps at SS, 58.3 ps apart), the hold count, the floorplan check (31 passed) and the scan shift through all eight chains.
The equivalence checker proved the final netlist equal to the RTL (exit 0 after 16 s).

The sign-off runs of this layout are in :doc:`s10_release_1_1`.
