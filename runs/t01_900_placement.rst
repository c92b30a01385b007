Release 1.2 placed at 900 MHz
==============================

We placed release 1.2's synthesized netlists (base and ECO) with release 1.2's floorplan and flow (``e39fb4c``, 8 threads) under the 900 MHz functional SDC (``constraints/func_900.sdc``: ``clk`` at 1,111 ps, the port budgets of the 800 MHz part in ps, every ``set_max_delay`` at 1,111 ps).
Scan flops, clock gates, the 5% OCV (10% on the SRAM), 40 ps of setup uncertainty and ideal clocks are in, as at 800 MHz.
Figures are setup at SS after placement and setup repair, each endpoint counted once by its worst path (``scripts/timing_classes.tcl``).

.. list-table::
   :header-rows: 1

   * - class
     - base WNS (ps)
     - base TNS (ps)
     - base failing ends
     - ECO netlist WNS (ps)
     - ECO netlist failing ends
   * - SRAM ``rd_out`` through the partition hash into ``result_sig_index``
     - +5.1
     - 0
     - 0
     - +20.6
     - 0
   * - other SRAM read paths
     - +115.7
     - 0
     - 0
     - +128.8
     - 0
   * - mesh stop inputs (``snp_*``)
     - -52.0
     - -749.6
     - 44
     - -22.9
     - 11
   * - core update, begin and commit inputs
     - +283.7
     - 0
     - 0
     - +199.4
     - 0
   * - abort and commit outputs
     - +350.4
     - 0
     - 0
     - +311.5
     - 0
   * - mesh stop and update-ready outputs
     - +86.5
     - 0
     - 0
     - +231.4
     - 0
   * - conflict stage (``u_conflict``)
     - +151.9
     - 0
     - 0
     - +158.1
     - 0
   * - conflict loop (``thread_epoch``, ``tx_committed``)
     - +121.5
     - 0
     - 0
     - +133.2
     - 0
   * - ring crossings (``set_max_delay``)
     - +537.2
     - 0
     - 0
     - +533.7
     - 0
   * - tag banks, other
     - +107.9
     - 0
     - 0
     - +122.1
     - 0

The base had 49,327 placed cells (7,576.6 um2) at 53.5% utilization, and the ECO netlist 48,225.
Every failing end starts at a mesh stop input.
Of the base's 44, 27 run from ``snp_req_valid`` into the order FIFO (``u_frontend.order``, ``order_count``) and 17 from ``snp_rsp_ready`` into the response queue.
The worst one (``snp_req_valid`` to ``u_frontend.order[11]``) arrives 680 ps into the cycle and then passes 13 gates (414 ps), through the slot prefix sum of the later ports and the slot compare of every FIFO entry.
At placement the base would run at 1,163 ps.

The conflict loop passes here because the ECO netlist was placed on its own, with repair free to rebuild it.
On a routed 900 MHz base the ECO stage took ``thread_epoch`` to -2.9 ps (see :doc:`t02_900_closure`), close to the -59 ps that release 1.2's 800 MHz figures foretold.

Not measured here: hold, the clock tree, routing, the shift mode.
