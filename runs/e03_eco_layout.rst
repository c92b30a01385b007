ECO layout on the r04 base
==========================

The ECO stage of :doc:`e02_eco_layout` ran again, on the r04 base of release 1.1, with ``make eco-synth eco-final`` at commit ``2bd5fef``.
The ECO's RTL, its synthesis (45,202 cells) and the stage are e02's, except for two changes of this release.

* The r04 netlist carries the handshake of update port 1 in one polarity only, so the patch makes the other with one inverter.
  The patch script now does that for any port where it is needed, and stops only where no net carries the handshake at all.
* The hold round after the ECO's route starts when an end is under the 10 ps margin, as the base's does, and takes the same RVT hold cells.

Patch and layout
----------------

.. code-block:: text

   update port 1: handshake inverted from _012428_
   Check: the base with the patch matches the patched netlist at all 19467 end points on 36864 patterns
   Proof: 19459 end points, 10334 inputs: Networks are equivalent.  Time =    49.16 sec
   Patch: 81 cells (73 gates, of which 1 inverters, and 8 flops), 81 nets, 32 pins rewired
   Hold cells: ECO, hold repair +1, 1047 in the design
   Hold buffers: 1, router violations: 0
   ECO cells: 82 added (8 flops, 1 hold buffers, 0 outside the ECO region), 0 moved, 0 resized, 0 removed; fillers 2397 added, 0 removed; 82 against the budget of 200
   Slack at SS: setup WNS 42.7 ps TNS 0.0 ps, hold WNS 30.0 ps TNS 0.0 ps
   Slack at FF: setup WNS 257.1 ps TNS 0.0 ps, hold WNS 10.1 ps TNS 0.0 ps
   Proof: 19459 end points, 10334 inputs: Networks are equivalent.  Time =    37.85 sec    (routed netlist)

The 82 added cells are 8 flops, 73 gates and one hold cell (e02: 93, with 13 hold buffers), and no base cell moved.

Conflict loop
-------------

Worst slack into each group of the thread registers, in functional mode, from the stage's own timing on the base's extracted wires before the patch and on the ECO's after it:

.. list-table::
   :header-rows: 1

   * - registers
     - setup at SS, before
     - after
     - hold at FF, before
     - after
   * - ``thread_epoch``
     - 195.7 ps
     - 80.4 ps
     - 47.7 ps
     - 74.3 ps
   * - ``tx_committed``
     - 456.5 ps
     - 129.7 ps
     - 50.7 ps
     - 80.9 ps
   * - ``tx_abort``
     - 229.9 ps
     - 188.4 ps
     - 44.0 ps
     - 49.9 ps
   * - ``thread_active``
     - 224.3 ps
     - 217.5 ps
     - 36.2 ps
     - 35.6 ps
   * - ``thread_flip``
     - 230.4 ps
     - 222.7 ps
     - 29.5 ps
     - 35.9 ps
   * - ``tx_abort_cause``
     - 246.0 ps
     - 243.6 ps
     - 67.0 ps
     - 73.3 ps
   * - ``queue_snoop_aborted``
     - 289.8 ps
     - 266.1 ps
     - 64.3 ps
     - 60.2 ps
   * - ``snoop_first``
     - (new)
     - 246.2 ps
     - (new)
     - 16.3 ps

Every group keeps at least 80 ps of setup at SS and 16 ps of hold at FF.
``snoop_first`` had 6.7 ps of hold at FF before the round, under the margin, and the round's one hold cell took it to 16.3 ps.

Own checks
----------

``make eco-checks`` passed on this layout: the floorplan check with the base's ECO region (31 passed), the equivalence proof of the routed netlist against the patched RTL (exit 0 after 18 s), four-state, SLVT share (0 SLVT of 51,631), the clock check (every ``clk`` sink between 281.5 and 342.0 ps at SS in both modes, 60.4 ps apart), the scan shift through all eight chains, the order cases and trace comparison, and the instance count (82 of 200).
The utilization is 54.39%, inside the band of 52% +/- 3, so the band is no longer waived on the ECO layout (e02 stood at 55.02% on a base of 54.99%; r04 stands at 54.36%).
