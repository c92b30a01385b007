Spare base with kept nets
=========================

The first spare trial (x01) placed the groups before detailed placement, which moved cells for them, and the new placement gave a tree with 1,373 hold cells.
This record follows the base with spares (``make final SPARES=1``) through nine layouts with the 900 MHz functional SDC, s01 to s06 at 8 threads and s07 to s09 at 4 (each stage of s08 and s09 ran at 4, and synthesis gives the same netlist at any count), and the ECO revision on the ones that got that far, at the same count.
Slack is the flow's own, at SS for setup and FF for hold, after extraction; the clock window is ``make clock-check GRADE=900`` on the routed layout.

Spares in the gaps
------------------

s01 moved the spare stage behind detailed placement: the groups go into free sites near their grid points and move no cell, so everything up to ``4_place`` is release 2.0's.
The 44 spare flops still join the scan stitch and the tree, and the tree and hold repair that follow differ from release 2.0's.

Kept nets
---------

A metal change can only join logic at nets that exist in the routed netlist, and synthesis merges the update-abort merge into its readers.
Built from the whole patched netlist, the signature-off patch copied the cones of 59 register inputs, about 700 cells, and put its term behind the signature lookup.
From s02 on, ``SPARES=1`` has synthesis keep the nets of ``metal/hooks.txt`` whole (``set_dont_touch`` on the nets), the update merge's inputs and outputs and the CSR read multiplexer.
The patch derivation then replaces the kept nets whose function changed (``--hooks``): on s03 it proved a patch of 303 cells in 90 s.

Keeping the update merge's outputs left no gate that masks a thread's snoop abort alone, which the ECO's patch script moves to ``commit_first``.
On s03 the ECO failed with ``eco_rewire: thread 1: no gate masks the snoop's abort with commit_now``; the gate there was ``AOI21(~commit_now, snoop_abort | update_abort_any, update_abort_any & ~commit_now)``.
From s04 on, the snoop abort, its cause, the early abort and cause and the lookup enable are kept too, and the ECO adds the late snoop's abort, cause and lookup at those nets.
That ECO is smaller than release 2.0's on the conflict loop's critical registers, since the new term enters ahead of the lookup.

Hold
----

The hold-cell count moves by hundreds with every new tree.
On s02, with the same spares as s01 and the kept nets added, it was 1,310 against the goal of 1,200.
``make hold-classes`` put the growth on the SRAM write pins (468 in release 2.0, 664) and the input ports (287, 471), whose natural margin sits within a few ps of the repair's.
The SRAM clocks already arrive first (275 to 297 ps at SS against the registers' 330 to 343), at the window's floor of 270 ps, so they cannot be moved earlier.
Sign-off read 4.2 ps less hold than the flow's last stage on release 2.0 (+5.8 ps against +10.0 ps), so the spare base repairs to 7 ps over the SDC's uncertainty in place of 10; release 2.0's layouts keep 10.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup, 900 MHz
     - hold
     - hold cells
     - clk window
     - utilization
     - ECO
   * - s01
     - spares in the gaps, 720 cells, 89.6 um2
     - +10.4
     - +10.1
     - 1,141
     - 277.6 to 327.9
     - 54.74%
     - 94 cells; ``thread_epoch`` +24.6, ``tx_committed`` +35.1
   * - s02
     - kept merge nets
     - +17.6
     - +10.2
     - 1,310, fails
     - 280.5 to 342.5
     - 54.63%
     - not run
   * - s03
     - hold repair to 7 ps
     - +40.0
     - +7.1
     - 1,083
     - 280.6 to 343.7
     - 54.60%
     - fails: no gate masks the snoop's abort
   * - s04
     - ECO's nets kept too
     - +56.6
     - +7.2
     - 864
     - 279.7 to 339.5
     - 54.78%
     - 129 instances; ``thread_epoch`` +72.6, ``tx_committed`` +113.3, proved
   * - s05
     - spares sized to the change, 1,173 cells, 126.2 um2
     - +43.0
     - +7.1
     - 1,098
     - not run
     - 55.02%, fails
     - not run
   * - s06
     - spares trimmed, 967 cells, 102.1 um2
     - +44.5
     - +7.2
     - 782
     - 275.1 to 332.7
     - 54.79%
     - 133 instances; ``thread_epoch`` +55.1, ``snoop_first`` +68.8, ``tx_committed`` +73.6, proved

   * - s07
     - nine dense groups over the cells of the update merge's kept nets, 916 cells, 99.4 um2
     - +53.2
     - +7.2
     - 739
     - 283.3 to 338.6
     - 54.81%
     - fails: placement repair renamed the kept ``lookup_enable[6]``
   * - s08
     - kept nets held dont_touch through every stage
     - +58.0
     - +7.2
     - 563
     - 281.3 to 333.9
     - 54.81%
     - 184 instances after one proof round; ``thread_epoch`` +26.6, ``tx_committed`` +47.0, proved
   * - s09
     - dense groups sized to the cone built to a period, 961 cells, 103.1 um2
     - +56.2
     - +7.2
     - 616
     - 287.6 to 340.9
     - 54.78%
     - 184 instances after one proof round; ``thread_epoch`` +27.0, ``tx_committed`` +46.9, ``snoop_first`` +94.8, proved

On s06 the ECO adds 111 patch cells (8 flops), 21 far-load buffers and one hold buffer.
From s08 on its patch script's first derivation failed the proof at ``snoop_first``'s input (a net matched on the random patterns that differs on a rare one), and the script now derives again with the proof's counterexamples: 159 and 160 cells, which with the far-load buffers take 184 of the 200 instances.
``make spare-report`` on s06 passes: 42 groups, 45 spare flops on free-running ``clk`` leaves, all in chains, the farthest band point 21.0 um from a group, and 6 flops within 20 um of the CSRs.

The ECO's clock leaves (e11)
----------------------------

``make eco-clock-check`` on the ECO layout of s09, run for release 2.1's sign-off, failed the clock window in both modes: three of the eight ``snoop_first`` flops hung on the leaf of their ``tx_abort`` registers, whose wire then reached into the ECO region, and they came out at 350.4 ps at SS against the window's 350 ps (``drain[0]`` on the same leaf at 347.7 ps).
The ECO stage now hangs each new flop on the free-running ``clk`` leaf whose driver lies nearest the ECO region, two flops at most on a leaf (``1b079b6``); the scan stitch still follows the register named with the flop.
e11, the ECO rebuilt so on s09 at 4 threads, uses four leaves whose drivers lie 7.4 to 12.9 um from the region's middle:

.. list-table::
   :header-rows: 1

   * - ECO layout
     - clk window at SS
     - ``thread_epoch``
     - ``tx_committed``
     - ``snoop_first``
     - hold at FF
     - hold cells
     - instances
   * - on s09, flops on their registers' leaves
     - 287.6 to 350.4 ps, fails
     - +27.0 ps
     - +46.9 ps
     - +94.8 ps
     - +4.6 ps
     - 617
     - 184 of 200
   * - e11
     - 287.6 to 343.1 ps
     - +39.2 ps
     - +60.8 ps
     - +96.7 ps
     - +6.9 ps
     - 617
     - 184 of 200

The new leaves are nearer the region and its loads, so the conflict loop gains 12 to 14 ps as well; e11 is release 2.1's ECO layout.

What was not run
----------------

``make spare-report`` on s09 passes, with the cone built to a period against the spares within 20 um of the 344 cells on its kept nets and of the CSRs (65 INVx1 against 150 in reach, 28 INVx2 against 78, 39 OAI21x1 against 96, and every other cell at most half).

No sign-off run was made on these layouts here; s09 and e11 are release 2.1's base and ECO layouts, signed off in s18.
The 800 MHz grade was not timed on the others, and the utilization of the ECO layouts was measured on s06 and e11 alone (54.83% on e11).
s09 was frozen only after the ECO and both metal steppings had been built and timed on it (x03).
