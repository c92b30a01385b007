Closing the base and the ECO at 900 MHz
=======================================

Starting from :doc:`t01_900_placement`, each run put in the fixes that the last one's worst paths asked for, cheapest first.
All layouts ran at 8 threads with the 900 MHz functional SDC.
Routed slack is the flow's own at SS on extracted wires, with ``scan_en`` free, and the window is the late ``clk`` arrival at SS over every register and SRAM clock pin, which must lie in 270 to 350 ps.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - placed WNS (ps)
     - routed WNS (ps)
     - ``clk`` window (ps)
     - SLVT
     - ECO on it
   * - p00
     - release 1.2
     - none (:doc:`t01_900_placement`)
     - -52.0
     - not run
     - not run
     - 0
     - not run
   * - p01
     - release 1.2
     - SLVT swap in setup repair, LVT slew aim for the tree
     - +25.2
     - +4.2
     - 282.2 to 335.6
     - 8.0%
     - -25.7 (e01); +4.4 with far loads buffered and the patch repaired (e02)
   * - p02
     - synthesized at 1.111 ns
     - as p01
     - +25.1
     - +16.6
     - 291.9 to 347.5
     - 2.9%
     - patch not found (e03)
   * - p03
     - release 1.2
     - 25 ps setup margin in every repair
     - +23.4
     - +3.9
     - 291.8 to 348.2
     - 8.9%
     - not run
   * - p03c
     - release 1.2
     - root delay sized to the window; useful skew on the order FIFO
     - +23.4
     - -14.2 without skew, +22.1 and +12.2 with it
     - 272.7 to 365.6 and 272.7 to 350.9 with skew
     - 8.9%
     - not run
   * - p05
     - RTL change, synthesized at 1.25 ns
     - as p03c
     - +56.9
     - +2.8
     - 269.3 to 341.3
     - not counted
     - patch proof failed at 2 ends
   * - p06
     - RTL change, synthesized at 1.111 ns
     - as p03c
     - +50.4
     - +23.8
     - 264.3 to 344.2
     - not counted
     - +23.6
   * - p07
     - RTL change, synthesized at 1.111 ns
     - no useful skew, window aim 331 ps
     - +50.4
     - +20.2
     - 278.3 to 337.5
     - 8.2%
     - +20.1 (e07, 143 cells); +19.9 (e08, 107 cells)
   * - p08
     - as p07
     - every signal pin where release 1.2 has it
     - +42.0
     - -15.7
     - 272.1 to 336.4
     - not counted
     - not run
   * - p09
     - second RTL change (response queue), synthesized at 1.111 ns
     - tree skew bound 60 ps, then 45 ps
     - +83.4
     - +15.9, then +46.9
     - 281.1 to 351.5, then 291.3 to 337.2
     - 3.1%
     - +26.3 (e09), but 1,444 hold cells at 45 ps
   * - p09s52 (r05)
     - as p09
     - tree skew bound 52 ps
     - +83.4
     - +43.4
     - 285.2 to 344.8
     - 3.8%
     - +32.0 (e10 = e04, 92 cells)

SLVT
----

Setup repair now reads SLVT in every stage and may swap combinational cells to it, and flops, clock gates and latches stay LVT.
On release 1.2's netlist that alone took placement from -52.0 to +25.2 ps with 8.1% of the cells in SLVT.
With SLVT read, the tree builder filled its leaves up to 52 sinks (430 leaves in place of 560) and the insertion grew by 35 ps, out of the window, so the leaves are now held to 20 sinks each.

The base's worst routed paths stayed on the mesh stop inputs (``snp_req_valid`` into ``u_frontend.order``), at +3.9 to +4.2 ps, whatever the margin that repair aimed at (p03).
The placement-to-route loss on them was about 20 ps, inside the 10 to 39 ps that release 1.2 showed.

Synthesis at 1.111 ns
---------------------

Synthesized to the 900 MHz SDC, the netlist placed no better but routed 12 ps better (p02), with a third of the SLVT.
Its conflict logic was factored otherwise, and the ECO's patch script found no net with the snoop handshake's complement, then no gate that reads ``active & ~commit_now`` on the way to ``queue_snoop_aborted``.
The script now adds an inverter where the base holds the handshake in true polarity alone.
With the RTL change below the 1.111 ns netlist took the patch, and the 1.25 ns one did not (its proof failed at two ends of thread 5), so synthesis reads the 900 MHz SDC.

Useful skew
-----------

A delay buffer on each clock leaf of the order FIFO made it capture later than the mean arrival that the port budget counts from.
It gave the mesh stop paths 26 to 36 ps (p03c), but the FIFO sits near the mean already, so its registers became the latest sinks: the window spread to 78 and 93 ps and passed 350 ps.
We took it out again.

RTL
---

The order FIFO's next state and count are now worked out for both values of the snoop handshake, which selects between them at the end (``rtl/sf_frontend.sv``).
The handshake meets one mux level in place of 13 gates.
Placed slack rose to +50.4 ps, and the mesh stop inputs' worst routed end to +17.0 ps in p07, now on other ends of the class.
The change is the same function in every cycle: the trace match on the locked digests at 1.25 ns passed on all 11 runs.

Pins and the response queue
---------------------------

The floorplan let the pin placer choose each pin's position within its edge's span, and it chose new ones for the new netlist, which the floorplan reference check failed.
With every signal pin put back where release 1.2 has it (p08), the base lost 36 ps, all of it on ``snp_rsp_ready`` into the response queue's entry clock gates and ``free_places``.
The response queue sits at x = 157 um, about 150 um from its pins on the west edge, and its entry clock gates are clocked about 100 ps ahead of the mean arrival that the port budget counts from.
Each entry's clock gate enable now takes the OR of the two next states' loads (a beat leaving or not), and ``snp_rsp_ready`` only selects the data (``rtl/sf_response.sv``).
An entry that the chosen state does not load then lies past the new count, where nothing reads it, except entries 0 and 1, which drive the recall lanes in every cycle and so keep their value.
Placed slack rose to +83.4 ps.

The tree builder then used its whole skew bound of 60 ps (70 ps routed) and the window ended at 351.5 ps.
At 45 ps the window was 291.3 to 337.2 ps, but the SRAM write-data pins took a hold cell each (943 of them, 1,444 in all, against the goal of 1,200).
At 52 ps the window is 285.2 to 344.8 ps with 855 hold cells.

Clock window
------------

The tree's insertion moved by up to 35 ps from one placement to the next.
The root delay chain beside the pin now has one or two stages, sized from BUFx2 to BUFx8, picked so that the estimated window centre lands at 331 ps.
The routed tree came out 17 to 26 ps earlier than that estimate in six layouts, so the aim of 327 ps (p07, first try) left the early end at 266.6 ps, and 331 ps put the window at 278.3 to 337.5 ps.

ECO
---

On the first 900 MHz base the patch hung eight gates on a repair inverter 71 um away (-19.5 ps on a snoop queue clock gate's enable) and left ``thread_epoch`` at -2.9 ps behind an xp5 gate.
The ECO stage now buffers a base net beside its driver when the patch loads it from more than 35 um away, and runs setup repair on the patch's own cells and nets with every base cell and net held.
At a 20 um threshold it added 143 cells (e07), and at 35 um 107 (e08), with the same slack.

.. list-table::
   :header-rows: 1

   * - conflict loop end, setup at SS
     - base r05
     - ECO placed
     - ECO repaired
     - ECO routed (e04)
   * - ``thread_epoch``
     - +175.0
     - -109.1
     - +11.4
     - +32.0
   * - ``tx_committed``
     - +437.5
     - -5.5
     - +27.6
     - +49.5
   * - ``snoop_first``
     - (new)
     - not timed
     - not timed
     - +43.8

On r05 the ECO added 92 cells (8 flops, 2 hold cells, 8 far-load buffers beside their drivers), against the budget of 200, and moved none.

Final classes
-------------

Setup at SS in functional mode by the flow's timer (``scripts/timing_classes.tcl``), on r05 placed (ideal clocks) and routed and on e04 routed, both extracted:

.. list-table::
   :header-rows: 1

   * - class
     - r05 placed
     - r05 routed
     - e04 routed
   * - SRAM read through the partition hash
     - +87.2
     - +91.3
     - +91.3
   * - other SRAM read paths
     - +171.5
     - +221.6
     - +221.6
   * - mesh stop inputs
     - +83.3
     - +61.2
     - +61.2
   * - core inputs
     - +204.1
     - +81.3
     - +65.7
   * - abort and commit outputs
     - +362.9
     - +257.2
     - +228.9
   * - mesh stop and update-ready outputs
     - +202.8
     - +140.3
     - +140.3
   * - conflict stage
     - +209.6
     - +165.2
     - +92.9
   * - conflict loop
     - +178.7
     - +175.0
     - +32.0
   * - ring crossings
     - +568.2
     - +555.1
     - +555.1
   * - tag banks
     - +186.1
     - +69.1
     - +69.1
   * - other
     - +109.5
     - +80.7
     - +76.6

Placement
---------

We placed no region or fence.
A density map of r05 by 25 um tile (``scripts/density_map.py``) shows the logic band at 39 to 64% from x = 25 to 200 um and the southeast below SRAM 7 (x over 200 um, y under 50 um) at 0 to 5%.
Each bank's logic sits in its SRAM's channel (bank centres at x = 33.9, 47.4, 84.9, 96.5, 138.2, 149.3, 186.0 and 198.3 um), the response queue at (50.6, 35.9) um beside its pins on the west edge, and the order FIFO at (103.1, 39.8) um beside the frontend's other logic.
The southeast corner holds no pins and is the farthest point from the conflict and signature logic, which the placer packs around the middle.
Once the two RTL changes took the mesh stop paths off the limit, no class was bound by wire, so we left that corner empty rather than pull logic there.
