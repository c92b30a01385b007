ECO patch on the routed base
============================

The ECO revision's RTL (``eco/rtl.patch``) adds the flop ``snoop_first`` per thread and 21 gates to the conflict unit and 5 to the top, in synthesis with the units kept apart.
The flat synthesis of the patched RTL (``make eco-synth``, 45,210 cells) is proved equal to it (``make eco-equiv``, exit 0 in 18 s).
This record covers the attempt to put that change into the r03 routed database (``build/frome_sf/6_final.odb``) as a scripted stage, with the scripts ``scripts/eco_patch.py`` and ``flow/eco.tcl`` as they stand at the end of this work.
The ECO has not closed: no ECO layout has been built from a patch that is both proved and within the budget of 200 instances.

Patch derivation
----------------

Only register instance names survive synthesis and repair, so the patch is derived.
``scripts/eco_patch.py`` simulates the combinational logic of the base's final netlist and of the patched synthesized netlist from their common leaves (register and SRAM outputs, ports) with random patterns, finds the registers whose functional input differs, and copies each one's patched cone back to the first nets that match a base net or its complement.
On the base's own synthesized netlist against its final netlist it finds no change (``make eco-patch-check``).
Against the patched netlist it finds 48 changed register inputs, ``tx_abort``, ``tx_abort_cause``, ``tx_committed`` and ``queue_snoop_aborted`` of each thread, and the 8 new flops, which is exactly what the RTL changes.

.. list-table::
   :header-rows: 1

   * - trial
     - cells in the patch
     - combinational proof of the patched base against the patched netlist
   * - first matching
     - 136 (128 gates, 8 flops)
     - not run; the proof of the routed trial below against the patched RTL was undecided
   * - exact matching, two variants
     - 269 and 252 (each with 8 flops)
     - equivalent, 19,459 end points, 39.6 s and 36.6 s
   * - sharing nets across threads, several variants
     - down to 172 (164 gates, 8 flops)
     - none proved: the variants that finished were refuted at ``queue_snoop_aborted`` and ``tx_abort_cause`` inputs

The proved patch is 252 cells before any hold buffer, against the budget of 200 instances added and moved.
The cause is that the base netlist has no net that carries the snoop's abort of a thread, or the signature hit of a thread, while that thread commits: the base masks both with the commit, and synthesis merged the mask into the cones.
The ECO needs exactly those signals, so the patch rebuilds them from the bank results and the signature partitions for every thread.
Smaller patches that share nets across threads were refuted by the proof, since random patterns rarely set the rare signals (a signature hit, a committing thread) that tell such nets apart.

Routed trial
------------

The stage was run once on the 136-cell patch (before it was known to be wrong) in a work folder.
It placed the new cells in the ECO region with every base cell locked, joined the 8 new flops to their threads' clock leaves and scan chains, and routed incrementally with no router violation.

.. code-block:: text

   ECO cells: 172 added, 0 moved, 0 removed; fillers 2146 added, 0 removed; 172 against the budget of 200
   Hold buffers: 36, router violations: 0
   Slack at SS: setup WNS 45.3 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   Slack at FF: setup WNS 266.4 ps TNS 0.0 ps, hold WNS 10.9 ps TNS 0.0 ps

The conflict loop had 256.8 ps of setup at SS and 46.1 ps of hold at FF before the patch.
The proof of that trial's netlist against the patched RTL ended undecided after 1,239 s, which counts as a failure.

Not done
--------

* An ECO layout from the proved patch, its instance count (at least 252 plus hold buffers, over 200), and its timing.
* ``signoff run signoff/frome_sf_eco.toml``, the frozen check and the own checks on an ECO layout.
* The ECO's hand-off views.

Run e02 closes the ECO with another derivation, which moves the base's commit masks instead of copying cones: 80 cells, proved, and 93 cells added in the layout.
