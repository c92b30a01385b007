Integration notes
=================

Frome-SF is handed to the cluster as one hard block, ``frome_sf``, routed on M1 to M7 with its supply on the cluster's M8 and M9 grid.
The ports and their behaviour are specified in the interface document, and the floorplan, pins and clocking in the plan.
These notes cover what the cluster needs besides: the views, the clock tap, the port budgets, the supply and the test modes.

Views
-----

``make views`` writes the views of the routed base revision into ``build/frome_sf/views/``, after ``make final``, and those of the ECO revision into ``build/eco/views/``, after ``make eco-final``.
Both sets have the same files, written the same way (``make views-base`` and ``make views-eco`` build one set each).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``frome_sf.lef``
     - abstract of the 235.008 um x 157.680 um block, with 473 signal pins on M4, M5 and M6, and VDD and VSS as 11 M9 straps each, 1.6 um wide. M1 to M7 are obstructed over the whole block, and the 15 M8 supply straps are obstructions too.
   * - ``frome_sf_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written with only its corner loaded, from the routed parasitics, in functional mode
   * - ``frome_sf_func.sdc``, ``frome_sf_shift.sdc``
     - the block's constraints per mode, written from the routed database with propagated clocks and with every port budget resolved to a register clock pin inside the block
   * - ``frome_sf.v``
     - the routed netlist, without taps, fillers or supply connections. Its cells are LVT but for the hold cells (HB1xp67 to HB4xp67), which are RVT, so a top that reads the netlist needs the kit's RVT buffer Liberty beside the LVT set
   * - ``frome_sf.spef``
     - the routed block's extracted wires, one RC set for every corner
   * - ``frome_sf.gds``
     - the routed layout, with the eight ``fakeram_256x128`` SRAMs as their LEF outlines (black boxes to be replaced by the memory views)

Limits of the models:

* ``scan_en`` is held at 0, so it has no arcs, and shift-mode timing at the top needs the netlist, the SPEF and ``frome_sf_shift.sdc``.
* Setup and hold arcs already include the block's 5% OCV, while clock-to-output arcs are nominal and take the top's cell derates.
* ``rst_n`` and ``ring_rst_n`` have setup arcs only, since their 1.25 ns arrival bound is an exception that the models cannot carry. The bound stands in the SDC.
* The SRAM has only a typical view, which serves every corner with a doubled derate.
* The model's area is the cell area, not the block's.

Clock
-----

``clk`` enters at the northeast corner (M5, in the die margin east of SRAM 7), and ``ring_clk`` on the north edge above channel 1.
The cluster spine taps ``clk`` beside the L2, and the two must agree in insertion delay.
The L2 reaches its sinks 350 ps after the tap at SS, so every ``clk`` sink of the block must arrive at SS between 270 and 350 ps, within the 80 ps skew target of the L2's.
The routed base of release 1.1 reaches its ``clk`` sinks at SS between 281.5 and 339.8 ps after the pin, and the ECO revision between 281.5 and 342.0 ps, and both reach their ``ring_clk`` sinks between 73.0 and 75.0 ps (runs r04 and e03, ``make clock-check``, both modes).
Two kept buffers beside the pin delay the whole tree by 52 ps to meet that window, and the cluster must not remove them.
Sign-off puts the mean ``clk`` arrival at the registers of the release 1.1 base at 306.5 ps at SS, 229.3 ps at TT and 185.5 ps at FF, and the mean ``ring_clk`` arrival at 68.6, 50.8 and 40.6 ps (run s10).

The two clocks are asynchronous.
The only crossings are the CSR request and acknowledge, each through a two-flop synchronizer, with held data behind them, and both resets through their own synchronizers.

Port budgets
------------

The functional SDC gives each port group its external share of the period, counted from the mean clock arrival at the block's registers, so the cluster must deliver the inputs and take the outputs within it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - mesh stop (``snp_req_*``, ``snp_rsp_*``)
     - ``clk``
     - 680 ps
     - 680 ps
   * - core updates and transactions (``upd*``, ``tx_*``)
     - ``clk``
     - 500 ps
     - 560 ps
   * - register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 2,500 ps
     - 2,500 ps
   * - scan (``scan_in``, ``scan_out``)
     - their chain's clock
     - 500 ps
     - 560 ps

Minimum delays are 0.
The inputs are timed with a BUFx4 driver and the outputs with a 5 fF load.
``rst_n`` and ``ring_rst_n`` are asynchronous and must reach the block within one ``clk`` period.

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at SS.
Its M8 and M9 straps (1.6 um wide, 21.6 um pitch for each net) stand for the cluster's grid, and the block is fed from the cluster's bumps on its M9 straps.
The block meets its 3% static drop when each rail has a bump on every second M9 strap of its net and every 50 um along it, each a pad of about 16 um over the strap (2.1% on VDD in run i01).
The cluster must feed it at least that densely: fed only at the ends of its M9 straps, VDD drops 4.4%, and with point contacts in place of pads 3.9% (i01).
The SRAMs were taken at 6 mW each, and what the cluster grid drops up to the bumps adds to the block's share.

Test
----

There are eight scan chains, seven in the ``clk`` domain and chain 7 in the ``ring_clk`` domain, stitched by location and clock leaf after placement.
In shift mode ``scan_en`` is 1 and both clock ports carry the 100 MHz tester clock.
The scan flop has only an inverted output, so each flop inverts the shifted value, and a bit reaches ``scan_out`` inverted once for each flop of its chain.
``make scan-shift`` shifts a pattern through every chain of the final netlist, and the chain lengths and order are in ``build/frome_sf/5_2_scan_chains.txt``.
``scan_en`` must be 0 in functional mode.

Revisions
---------

The block comes in two revisions, and the cluster integrates one of them per stepping.
They differ only when a snoop that aborts a thread and that thread's commit meet in one conflict cycle: the base revision lets the commit win, and the ECO revision lets the snoop win when it was accepted in the commit's sampling cycle or earlier.
Every other port-level behaviour, and the ID register (0x5F01), are the same, so software cannot tell the revisions apart by the registers.

The ECO stage (``make eco-final``) patches the ECO revision into the base's routed database.
It keeps the base's ports, pins, pin order, outline, the placement of every base cell and the clock tree, which the ECO's sign-off configuration freezes, so the LEF abstract, the supply feed, the clock tap and the port budgets of the base are meant to hold for it, and only the netlist, SPEF, GDS and timing models change.
A region of about 9 um by 9 um at the middle of the southern band is kept at a fifth of its capacity for the ECO's new cells, up to 200 instances.
The cluster picks a revision by taking that revision's netlist, SPEF, GDS and Liberty models, and by the behaviour its L1s and mesh stop expect at a commit.

The ECO layout of release 1.1 (run e03) adds 82 cells in that region, the eight ``snoop_first`` flops, 73 gates and one hold cell, and moves, resizes and removes no base cell.
Each new flop hangs on the clock leaf of its thread's ``tx_abort`` register and follows it in scan chain 1, which grows from 1,242 to 1,250 flops; the other chains keep their lengths.
So the two revisions' LEF abstracts agree pin for pin, and they differ in:

* the netlist, SPEF and GDS, by the ECO's cells and the 175 nets routed again;
* the Liberty models, each written from its own layout; the arcs of the two sets were not compared, but the block's worst hold is the base's (+10.1 ps at FF in the layout's own timing), its worst setup falls from +50.4 to +42.7 ps at SS, and the latest ``clk`` sink moves from 339.8 to 342.0 ps at SS (``make clock-check``), still inside the L2's window;
* scan chain 1's length, which a tester's pattern set must follow;
* the behaviour at a commit that meets a snoop accepted first (*Frome-SF interface*, section Commit against a snoop).
