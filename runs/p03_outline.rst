Placement at the chosen size
============================

At ``SIG_BITS`` = 320 the netlist has 45,044 cells (6,573 um2), or 7,219 um2 with its 8,860 flops as scan twins.
With the eight SRAMs (11,236 um2) the floorplan derives a core of 230.7 x 153.8 um for 52% at 1.5:1, which lands on the row and site grid as 230.688 x 153.360 um.
The pair channels come out at 24.2 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 47,898 (7,435 um2), without 4,181 taps
   * - utilization
     - 52.2% at the floorplan, 53.1% after repair
   * - WNS / TNS at SS, ideal clocks
     - +95.76 ps / 0
   * - worst ``clk`` path
     - ``snp_req_valid`` to ``u_frontend.order[7]``
   * - crossing paths (``set_max_delay`` 1,250 ps)
     - +704 ps and more, ``u_ring_station.csr_addr`` to ``u_csr.csr_rdata``
   * - equivalence of the placed netlist to the RTL
     - proved in 17 s
   * - floorplan and scan target check
     - 31 passed, 0 failed

Not measured here: hold, clock skew and insertion (no tree yet), routing, IR drop.
The equivalence job lets an open value of the reference match either value, because the reference holds one constant x in the top.
All 17,844 slew misses are on ``scan_en``, which gets its buffer tree when the chains are stitched.
