Clock root delay
================

The cluster L2 shares the ``clk`` tap and reaches its sinks 350 ps after it at SS.
The r02 tree reached the slice's sinks between 230.3 and 286.7 ps, so the slice led the L2 by 63 to 120 ps and the skew that the cluster sees was over the 80 ps target.
This run adds a delay at the root of the tree on the same placed and stitched netlist (RTL ``fd587a4``), with the flow of commit ``8bd91d8``.

Cause and fix
-------------

The spread of r02 (56.4 ps) already fits the 80 ps window, so only the start of the tree has to move.
Centring the spread in the window from 270 to 350 ps needs about 52 ps.
Two BUFx4 in series, kept, stand 3 um inside the clock pin ahead of the tree builder's root buffer.
From the sign-off's setup report at SS:

.. code-block:: text

   0.0066 ^ clk (in)
   0.0346 ^ clock_root_delay5190/Y (BUFx4_ASAP7_75t_L)
   0.0715 ^ clock_root_delay5189/Y (BUFx4_ASAP7_75t_L)
   0.1065 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   0.1453 ^ clock_spine_15186/Y (BUFx12_ASAP7_75t_L)

The delay is common to every sink, so the spread stays, and the port budgets move with the tree's mean arrival.

.. code-block:: text

   mode   clock     registers srams   pins  earliest    latest    skew insertion      target   result
   func   clk            8693     8   8701     282.3     340.3    58.0     340.3  80/270-350   PASS
   shift  clk            8693     8   8701     282.3     340.3    58.0     340.3  80/270-350   PASS

The clock check now holds the floor of 270 ps as well, and fails on the r02 layout in both modes:

.. code-block:: text

   func   clk            8693     8   8701     230.3     286.7    56.4     286.7  80/270-350   FAIL
   clock-check func: FAIL clk earliest sink 230.3 ps under 270

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - clk sinks at SS, routed (clock check)
     - 230.3 to 286.7 ps
     - 282.3 to 340.3 ps
   * - mean clk arrival at SS, TT, FF (sign-off)
     - 259.7, 195.2, 158.7 ps (s02)
     - 308.6, 230.8, 186.6 ps (s04)
   * - hold buffers at the tree stage, on global routes
     - 1,435, 796
     - 1,403, 769
   * - setup WNS at SS, hold WNS at FF (sign-off)
     - +63.1, +10.3 ps (s03)
     - +56.9, +10.0 ps (s04)
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - final cells, cell area
     - 53,611, 8,067 um2
     - 54,022, 8,098 um2

The sign-off figures come from run s04 (``--only logic,timing,layout,decks`` on this layout, commit ``fbfcbf4``), which passed all 21 checks that it ran.
The bench groups were left out there, since the bench was changing, and run in the whole runs that follow.

Worst paths at sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - path, corner
     - slack
     - what limits it
   * - SRAM 2 ``rd_out`` to ``g_bank[2].u_bank.result_sig_index[5]``, SS
     - +56.9 ps
     - the SRAM's 240 ps clock-to-output with the typical view's 10% derate, then the partition hash's XOR and adder tree
   * - SRAM 1 ``rd_out`` to ``g_bank[1].u_bank.result_sig_index[13]``, SS
     - +58.6 ps
     - the same
   * - ``snp_req_valid`` to ``u_frontend.order[7]``, SS
     - +63.3 ps
     - the 680 ps input budget of the mesh stop, then the order queue's write select
   * - ``u_response.g_entry[3].bits[12]`` QN to ``g_entry[9].bits[14]`` SI, FF hold
     - +10.0 ps
     - a shift path between two gated leaves, held to the 10 ps repair margin

Not done in this run: the bench, coverage and mutants (left to the whole run on the final tree).

Correction of the hold count
----------------------------

The hold counts above are those that the stages printed, and they miss the cells that setup repair put in when it repaired hold first.
The r03 layout holds 3,641 hold cells: 5 from setup repair at placement, 1,425 from setup repair and 1,403 from hold repair at the tree stage, 39 from setup repair and 769 from hold repair on global routes, and none on extracted wires (:doc:`h01_hold_classes`).
The r02 figures were not recounted.
