Shared port delay and clock offsets
===================================

The second attempt starts from t15 of :doc:`h02_repair_order` and goes at the two large classes, the input ports and the SRAM pins, at their clocks and at where the delay goes.
Trials as before, judged at the tree stage; the ones that looked closed were routed.

Port delay ahead of the input buffer
------------------------------------

An address bit feeds its queue's second stage and, through one mux, its head stage, and both capture registers sit late against the port's reference.
Holding the nets behind the input buffers while the port paths are repaired puts the delay once on the port's own net, where it serves both stages (t20).
The ports then need 481 cells for 249 endpoints, against 696 for 474.

.. list-table::
   :header-rows: 1

   * - trial
     - change on t15
     - tree stage
     - ports, SRAM, shift, across gates (tree stage)
     - final
   * - t20
     - data ports' input buffers held during a first hold repair
     - 1,075, setup +37.6 ps
     - 481, 508, 33, 53
     - 1,213 with hold repair on global routes (+63) and a round on extracted wires to the margin (+75)
   * - t20L
     - t20, no hold repair on global routes, and setup repair there only where setup misses
     - 1,075
     - 481, 508, 33, 53
     - 1,179 (extracted round +104), hold +9.8 ps at FF
   * - flow of ``298e8fb`` with the LVT HB cells and without the RVT library
     - t20L, with every input held whose buffer output keeps 150 ps of setup slack (284 buffers)
     - 1,074
     - (final) 483, 595, 50, 59
     - 1,187, hold +10.1 ps at FF, setup +45.0 ps at SS

The delay on global routes was only a forecast: the extracted round found new ends under the margin either way, and padding them once there came 34 cells cheaper (t20 against t20L).

Clock offsets, dropped
----------------------

Each of these moved the clock of the registers of one class, and each moved the hold misses to the registers that those exchange data with, or moved the whole tree.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree stage
     - what happened
   * - t06, t07
     - the tree builder's ``-latency_as_skew`` with port registers 40 or 25 ps early and SRAM writers 20 ps late
     - 1,974, 1,901
     - the whole tree came 50 to 64 ps later (mean 399 and 414 ps at SS, over the 350 ps ceiling), the SRAM clocks with it, and ``update_entry`` to ``write_data`` took 363 cells
   * - t09
     - SRAM clock buffers' inputs 15 ps early
     - 5,951
     - the SRAM clock pins came about 150 ps before their write-data registers, and hold between gated registers took 5,150 cells
   * - t10
     - port registers 12 ps early alone
     - 1,325
     - ports fell to 430, but the tree came 50 ps later
   * - t12 to t14
     - SRAM writers and their direct feeders 10 to 15 ps late
     - 1,840 to 2,011
     - the SRAM pins moved with the tree (mean 392 to 407 ps at SS), and their class grew to 1,010 to 1,038
   * - t19
     - t20, and the queues' gates drive their registers directly (28 leaf buffers removed)
     - 1,053; final 1,170
     - against t20, ports 481 to 375 but across gates 53 to 144, with gates as small as ICGx5p33DC driving up to 52 registers

The clock check's window (every ``clk`` sink between 270 and 350 ps at SS, within 80 ps) leaves little room: the SRAM pins already start the window at 282 ps on the routed layout and the late registers end it at 340 ps, so the SRAMs can come 12 ps sooner at most, and the ``write_data`` registers 14 ps later.
Without its cell, a path from ``write_data`` to ``wd_in`` misses the margin at FF by about 10 ps in the median and 18 ps at the tenth percentile (t15), which that room does not cover.

What limits it
--------------

With LVT cells the best flow run keeps 1,187 hold cells, 13 under the goal.
An address bit needs about 45 ps at FF and the largest LVT hold cell gives 34, so each still takes two, and the 600 SRAM pins keep one each.
The third attempt (:doc:`h04_rvt_hold_cells`) takes a hold cell that gives more delay per area.
