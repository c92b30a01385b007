Release 2.3 candidate: one whole sign-off run with the bench's new figures
==========================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_CHECKS=`` ran in a clean clone of ``ee5d640`` with an empty HOME and every other variable of the environment cleared but PATH and TMPDIR, beside the locked copy (15 cores, 47 GiB).
Its sources differ from those of s20 in the bench (``49fb0fd``: the round figure over the spans between the workload's events, the latency from the valid's rise, v05), the header of the trace digests and the pending list, from which the round figure's row was removed (``ee5d640``).
Its build folder was a copy of s20's.
``SIGNOFF_CHECKS=`` left the own checks out of ``make signoff``; they ran beside its first set in the same clone, as ``make -k checks-base checks-eco checks-metal checks-eco-metal THREADS=4`` with the same environment, and their steps are in the same memory table.

Layouts
-------

Make's stamps found every layout input unchanged and kept the four layouts (17, 19 and 40 seconds for the layout steps, which synthesized each revision again and compared); their DEFs are byte for byte those of s19 and s20 (sha256):

.. code-block:: text

   build/frome_sf/6_final.def    8a210c86a4fbebba...   r06, base
   build/eco/6_final.def         0e80e6326e896909...   e12, ECO
   build/metal/6_final.def       aa3883c994c5b096...   m12, base stepping
   build/eco_metal/6_final.def   6573e6b14e838994...   em12, ECO stepping

So this run did not rebuild the layouts from an empty folder; s20 did, from the same layout inputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, worst of all modes and corners
     - hold at FF
     - power, static drop
     - mutants (all, control)
     - time, peak of the run
   * - ``frome_sf_900``
     - SIGNOFF PASS
     - +49.4 ps
     - +5.4 ps
     - 81.77 mW, VDD 2.3876 %, VSS 2.2676 %
     - 30 of 30 and 18 of 20
     - 71.8 min, 14.6 GiB
   * - ``frome_sf``
     - SIGNOFF PASS
     - +188.4 ps
     - +5.4 ps
     - 72.81 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 18 of 20
     - 74.5 min, 14.1 GiB
   * - ``frome_sf_900_eco``
     - SIGNOFF PASS
     - +45.1 ps
     - +2.1 ps
     - 81.79 mW, VDD 2.3876 %, VSS 2.2676 %
     - 29 of 30 and 18 of 20
     - 66.4 min, 16.9 GiB
   * - ``frome_sf_eco``
     - SIGNOFF PASS
     - +184.1 ps
     - +2.1 ps
     - 72.83 mW, VDD 2.1237 %, VSS 2.0156 %
     - 29 of 30 and 18 of 20
     - 75.6 min, 15.2 GiB
   * - ``frome_sf_900_metal``
     - SIGNOFF PASS
     - +21.4 ps
     - +5.4 ps
     - 81.77 mW, VDD 2.3876 %, VSS 2.2676 %
     - 29 of 30 and 17 of 20
     - 85.5 min, 16.3 GiB
   * - ``frome_sf_metal``
     - SIGNOFF PASS
     - +160.4 ps
     - +5.4 ps
     - 72.81 mW, VDD 2.1237 %, VSS 2.0156 %
     - 29 of 30 and 17 of 20
     - 79.2 min, 17.5 GiB
   * - ``frome_sf_900_eco_metal``
     - SIGNOFF OPEN (slack)
     - -93.1 ps
     - +1.9 ps
     - 81.80 mW, VDD 2.3876 %, VSS 2.2676 %
     - 29 of 30 and 17 of 20
     - 78.8 min, 18.2 GiB
   * - ``frome_sf_eco_metal``
     - SIGNOFF PASS
     - +45.9 ps
     - +1.9 ps
     - 72.84 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 17 of 20
     - 89.5 min, 16.4 GiB

The four sets ran one after the other at four jobs each, ``frome_sf_900`` with ``frome_sf_eco`` (75.7 minutes, with the own checks beside it), ``frome_sf_900_eco`` with ``frome_sf`` (74.5), ``frome_sf_900_metal`` with ``frome_sf_eco_metal`` (89.5) and ``frome_sf_900_eco_metal`` with ``frome_sf_metal`` (79.2), at a machine peak of 30.1 GiB.
The first three sets took longer than the same sets in s20 (56.5, 69.0 and 72.3 minutes), the first with the own checks beside it and the others alone, and the fourth as long (79.3); the runs were not profiled to tell why.
The whole run took about 324 minutes, from 04:08 to 09:32 UTC on 27 December 2026.

Every configuration passed every check but those on its pending rows: lock, design, bench, coverage, mutants, gate-level simulation from every start, size, equivalence, RTL, structure, crossings, placement, macros, grid, routing, power, static drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions and goals; the frozen check on the ECO and metal configurations (no change to base layers, pins, outline or clock tree, six items each); and the faults of the 800 MHz configurations, 10 of 10 on the base, 6 of 6 on the ECO revision and 2 of 2 on each stepping.
Sign-off gave N/A, with its reason, for antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no macro is a hardened block) and record (the figures were written to ``runs/signoff.csv``, not compared) on every configuration, for frozen on the base configurations (they freeze nothing) and for faults on the 900 MHz configurations (none listed).
``runs/signoff.csv`` holds the figures that the run wrote.

The goals on every configuration read ``bench_round_cycles`` 2 (at most 2) and ``bench_snoop_latency`` 7 (at most 7) from the bench runs at the configuration's clk period.
The only failure of the run:

.. code-block:: text

   frome_sf_900_eco_metal: slack: setup/func/SS: -0.093149 ns (at least 0), g_bank[1].u_bank.result_valid$_SDFF_PP0_/QN to u_conflict.thread_epoch[0]$_SDFF_PP0_/D; 23 of 19065 endpoints miss, by 0.8388 ns in all [pending]

Coverage is 100% of lines and branches on each configuration (frome_sf_900 721 of 721 and 206 of 206; frome_sf 721 of 721 and 206 of 206; frome_sf_900_eco 731 of 731 and 210 of 210; frome_sf_eco 731 of 731 and 210 of 210; frome_sf_900_metal 743 of 743 and 215 of 215; frome_sf_metal 743 of 743 and 215 of 215; frome_sf_900_eco_metal 753 of 753 and 219 of 219; frome_sf_eco_metal 753 of 753 and 219 of 219).
The control draws leave the two survivors of the earlier runs on every configuration, lost resets of a bank's ``update_valid`` and ``busy_count`` that change no port (m01), and on both metal steppings a third, a lost reset of the CSRs' ``count_enable`` (17 of 20).
Sign-off sets one more aside on every configuration, the response queue's entry 1 loaded in every cycle (``option_load[1]`` held at 1), which the bench does not catch; no test answers these yet, and they are listed in the README's open items.
Sign-off counts the default draw's mutant 13 (``order[24]`` stuck at 1 in the order FIFO's read, ``rtl/sf_frontend.sv`` line 224) as surviving on ``frome_sf_900_eco``, ``frome_sf_eco``, ``frome_sf_900_metal``, ``frome_sf_metal``, ``frome_sf_900_eco_metal``: both of its proofs there stopped at their CPU limits of 20 and 29 seconds with empty logs, where the same check proved it equivalent on ``frome_sf_900``, ``frome_sf``, ``frome_sf_eco_metal`` in this run; on the same RTL s20 proved it equivalent on six configurations (24 seconds on ``frome_sf_900_eco``) and set it aside on ``frome_sf`` and ``frome_sf_900_metal``. No test can catch an equivalent mutant, and none was added.

Own checks
----------

Every own check of the four layouts, at 900 MHz and then with the 800 MHz grade's files, passed:

* base r06: trace match against the recorded digests and freeze comparison against the RTL of ``9926252`` (11 of 11 runs each), four-state, SLVT share (730 of 52,095 cells, 1.4%), utilization (54.68%), clock check in both modes at both grades (every ``clk`` sink between 279.1 and 326.1 ps), hold count (969 of 1,200), floorplan (31 of 31) and floorplan reference, scan shift (8 chains), spare report (42 groups, 909 cells, 96.8 um2, 45 spare flops on free-running ``clk`` leaves, all in chains);
* ECO e12: four-state, SLVT share (791 of 52,277, 1.5%), scan shift, utilization (54.74%), clock check in both modes at both grades (279.1 to 326.1 ps), floorplan reference, the commit-order cases (109 of 109 on each revision) and trace comparison against the base revision (11 runs, 10 identical, 1 first differing at the pulse of a snoop meeting its thread's commit) at both grades, ECO count (182 of 200);
* base stepping m12 at 900 MHz: four-state, SLVT share (1.4%), scan shift, utilization (54.68%), hold count (969 of 1,200), clock check in both modes, floorplan and floorplan reference, metal count (0 instances changed), the proof of the routed netlist against the stepping's synthesis, the 92 SIG_OFF cases of each stepping, and the trace comparison against the revisions (base stepping 11 runs, ECO stepping 12 runs, each with the same port traces apart from the ID read);
* the comparison's fault at 900 MHz: the comparison fails on the damaged stepping (``metal-fault``, on ``test=latency``);
* both steppings at 800 MHz: the base stepping's layout checks, both steppings' SIG_OFF cases and trace comparisons, as at 900 MHz;
* ECO stepping em12 at both grades: four-state, SLVT share (1.5%), scan shift, utilization (54.74%), hold count (970 of 1,200), clock check in both modes (279.1 to 326.9 ps), floorplan and floorplan reference, metal count (0 instances changed) and the proof of its routed netlist.

The own checks took 77.0 minutes beside the first set, which took 75.7 minutes against 56.5 in s20.

Peak memory
-----------

``build/signoff/memory.tsv`` of the run and of the own checks beside it (seconds, peak of the step's process tree and of the machine, in GiB, and exit status):

.. code-block:: text

   label                   seconds  tree_peak_gib  machine_peak_gib  exit
   layout-base             17       0.39           1.05              0
   layout-eco              19       0.39           1.04              0
   layout-metal            40       0.40           1.06              0
   checks-base-900         731      5.82           28.61             0
   checks-base-800         10       0.81           20.06             0
   checks-eco-900          547      5.83           24.32             0
   checks-eco-800          405      5.84           30.13             0
   checks-metal-900        2505     4.57           27.99             0
   frome_sf_900            4311     14.61          30.14             0
   frome_sf_eco            4538     15.18          30.13             0
   signoff-set-1           4539     24.78          30.13             0
   checks-metal-800        323      0.83           16.39             0
   checks-eco-metal-900    90       1.57           16.67             0
   checks-eco-metal-800    8        0.82           16.94             0
   frome_sf_900_eco        3984     16.92          29.06             0
   frome_sf                4471     14.14          29.06             0
   signoff-set-2           4472     28.50          29.06             0
   frome_sf_900_metal      5133     16.34          29.70             0
   frome_sf_eco_metal      5370     16.36          29.70             0
   signoff-set-3           5371     29.41          29.70             0
   frome_sf_900_eco_metal  4730     18.23          29.86             0
   frome_sf_metal          4753     17.52          29.86             0
   signoff-set-4           4754     29.44          29.86             0

Not run
-------

* No run under the release bars; ``frome_sf_900_eco_metal`` cannot pass them while its pending row stands, and the seven others were not run under them.
* The layouts were not rebuilt from an empty build folder in this run (s20 did so from the same layout inputs).
* CI (``.ci/run``) was not run by hand on this commit.
