Clock trunk and channel spines
==============================

The tree of r01 was the builder's own from the northeast pin, with only the SRAM clock buffers placed by us.
This run builds the planned structure on the same placed and stitched netlist (RTL ``219f335``), with the flow of commit ``328c306``.
A spine buffer (BUFx12) stands at the top of each pair channel and takes every sink of its pair's quarter, and clock nets above the leaves are routed on M6 and M7.
The builder then runs the trunk from the pin west along the north edge to the four spines and grows a tree below each.

First try
---------

We first placed the trunk and the spines ourselves: a root buffer beside the pin, one trunk net along the north edge to the four channel tops, and a band buffer at each channel's mouth.
The builder was given only the band nets, the 123 clock gates' outputs and ``ring_clk``.

.. code-block:: text

   clock_spine_0   A 125.3 ps slew 243.5      (far end of the trunk)
   clock_spine_3   A  51.0 ps slew  28.9      (beside the root)
   Clock clk: 8701 pins, late arrival at SS 255.7 to 540.4 ps, spread 284.7 ps, insertion 540.4 ps

The 173 um trunk at minimum width on the estimate's M5 resistance cost 80 ps and a 243 ps slew at the far spine.
Worse, the builder does not balance the nets behind clock gates against the rest once nets are named, so the gated registers came 100 to 130 ps after the others.
Repair left setup at -37.7 ps and took 6,220 hold buffers, so this was dropped.

Spines kept, trunk by the builder
---------------------------------

With the four spine buffers kept and no nets named, the builder balanced everything from the pin, delaying the near quarter's spine to match the far ones.
On the default clock layers the tree stage gave a spread of 44.7 ps and an insertion of 371.7 ps.
With the clock layers set to M6 and M7 at the tree stage too, the estimate prices the trunk at M6's resistance, and insertion fell to 307.0 ps.
The routed trunk is 84 um of M6 from the pin to a root buffer at the top of channel 2, then 62 to 108 um of M6 to the spines, with M7 only in the drops.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's tree (r01)
     - spines, trunk on M6 and M7 (r02)
   * - tree stage, spread and insertion at SS (estimate)
     - 53.6 ps, 351.6 ps
     - 49.1 ps, 307.0 ps
   * - hold buffers at the tree stage
     - 1,663
     - 1,435
   * - hold buffers on global routes
     - 489
     - 796
   * - routed, extracted: clock arrival at SS
     - 259.3 to 315.4 ps
     - 230.3 to 286.7 ps
   * - routed spread and insertion at SS
     - 56.0 ps, 315.4 ps
     - 56.4 ps, 286.7 ps
   * - SRAM clock pins at SS
     - 259.3 to 265.6 ps
     - 230.3 to 244.3 ps
   * - setup WNS at SS, hold WNS at SS and FF
     - +49.3, +27.9, +9.6 ps
     - +51.9, +30.6, +10.8 ps
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - final cells
     - 53,788
     - 53,611

The figures are from the flow's own stage logs (``5_2_cts.log``, ``5_3_route.log``, ``6_final.log``), with the flow's SPEF.
In both trees the SRAM clock pins come first, 42 to 56 ps ahead of the latest registers, which the spread holds within the target.
Not done in this run: sign-off, and the measurement in shift mode, which the clock check does on the final layout.
