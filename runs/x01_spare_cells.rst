Spare cells in the base
=======================

We added the spares stage between global and detailed placement and laid out release 2.0's synthesized netlist with it, at 4 threads with the 900 MHz functional SDC.
The same netlist without spares, at 4 threads, gave release 2.0's layout exactly (855 hold cells, +43.4 ps), so every difference below comes from the spares.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - with spares (x01)
   * - spare groups, cells, area
     - none
     - 41, 720, 89.6 um2
   * - routed utilization (``make utilization``)
     - 54.45%
     - 54.77%
   * - hold cells (``make hold-count``, at most 1,200)
     - 855
     - 1,373, fails
   * - ``clk`` window at SS, both modes, both grades (``make clock-check``)
     - 285.2 to 344.8 ps
     - 275.9 to 340.8 ps
   * - setup at SS, 900 MHz (final stage)
     - +43.4 ps
     - +16.8 ps
   * - setup at SS, 800 MHz (final database, 800 MHz SDC)
     - +182.4 ps
     - +155.8 ps
   * - hold at FF, both grades
     - +10.0 ps
     - +10.1 ps
   * - SLVT (``make slvt-share``)
     - 3.8%
     - 0.9%
   * - outline, SRAMs and pins (``make floorplan-reference``)
     - pass
     - pass
   * - farthest point of the band from a group
     - none
     - 21.1 um

``make spare-report`` found every one of the 44 spare flops on a free-running ``clk`` leaf, 9 or 10 buffers below the port and behind no clock gate, and in chains 0 to 6.
The CSR groups' six flops sit in chain 3.

Hold cells
----------

The hold cells by class (``make hold-classes``) moved as follows.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0
     - x01
   * - SRAM pins
     - 468
     - 802
   * - ports
     - 287
     - 458
   * - scan shift
     - 47
     - 54
   * - across gates
     - 53
     - 59

The spare flops' own shift paths took about seven hold cells, well inside the area budget.
The rest came with a different tree.
Release 2.0's tree had 658 leaves, 86 of them at the 20-sink bound, and 43.1 ps of skew, and x01's had 590 leaves, 205 of them at the bound, and used the whole 52 ps.
A run with the same groups but no spare flops (x01b) gave 1,383 hold cells and 198 leaves at the bound, so the flops as sinks are not the cause, and the moved cells of detailed placement are.
Most ``wd_in`` pins sit within a few picoseconds of the hold margin, as the 45 ps skew bound showed in the 900 MHz closure, so a new placement swings the count by hundreds.

Open
----

The hold goal fails, and setup lost 27 ps at 900 MHz.
The next step is to make the SRAM pins' hold independent of the tree's luck, for example by holding each SRAM clock a fixed step ahead of its write-data registers, and to run the trial again.
Equivalence, the four-state check, the scan shift and the ECO stage on this base were not run, and neither was sign-off.
The README picture marks the spares by highlight alone, which is hard to see at 800 pixels.
