First routed layout
===================

The flow now runs past placement: the scan chains are stitched, the clock tree is built, the design is routed and the final database, netlist, SPEF and GDS are written (``make final``, about 2 minutes on 8 threads from the synthesized netlist).
This run is on the RTL with the ACK opcode (commit ``219f335``), with 8,892 scan flops.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 48,784 cells, WNS +72.7 ps at SS with ideal clocks
   * - scan
     - chains 0 to 6 of 1,241 or 1,242 ``clk`` flops, chain 7 of 199 ``ring_clk`` flops, one chain end moved off a synchronizer's first stage, 264 buffers on ``scan_en``
   * - clock tree
     - 583 LVT tree buffers and 8 SRAM clock buffers, 1,663 hold buffers
   * - global route
     - overflow 0 after the layer adjustments were lowered (5 to 12 gcell edges before)
   * - detailed route
     - 0 router violations, 489 more hold buffers on global routes
   * - final
     - 53,788 cells (8,082 um2), 54.9% utilization with taps and fill excluded from the cells

Timing on extracted parasitics, from the final stage's own report:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - TNS
   * - SS
     - +49.3 ps
     - +27.9 ps
     - 0
   * - FF
     - +270.2 ps
     - +9.6 ps
     - 0

The ``clk`` tree reaches its sinks at SS between 259.3 and 315.4 ps, a spread of 56.0 ps against the 80 ps target and an insertion of 315.4 ps against 350 ps.

What was found on the way:

* The router flagged M4 spacing between SRAMs placed back to back 0.02 um apart, since the kit wants 0.072 um beside wide metal. The east SRAM of each pair moved one site west.
* Placement left 65 ports driving logic directly, which the electrical check fails. The scan stage now buffers every port.
* Global routing overflowed on 5 to 12 gcell edges with the first layer adjustments, and none once they were lowered.
* The chains were first stitched by location only, which crossed clock leaves 4,745 times and cost 6,345 hold buffers at the tree. Restitching each chain by clock leaf after the tree cut the crossings to 689 and the buffers to 2,872 on that netlist.

Not done in this run: the planned trunk along the north edge on M6 and M7 and the spines down the pair channels (the tree builder chose its own topology from the northeast pin), a scan shift simulation of the chains, and IR drop with the cluster grid's real feed points.
