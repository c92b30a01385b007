Release 2.2 candidate: one whole sign-off run
=============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran in a clean clone of ``7c3bff0`` with an empty HOME and every other variable of the environment cleared but PATH and TMPDIR, beside the locked copy, with nothing else running on the machine (15 cores, 47 GiB).
Its sources are those of ``b6102a8``, on which s19 ran; the commits after it change the README, the design review, the tools notes and the records alone.
A first attempt on the same commit ran its first two sets, with the verdicts and figures below, before the machine was stopped under it; its reports went with the machine, and it is not counted here.

Layouts
-------

The run rebuilt the four layouts byte for byte those of s19 (DEF sha256):

.. code-block:: text

   build/frome_sf/6_final.def    8a210c86a4fbebba...   r06, base            141 s
   build/eco/6_final.def         0e80e6326e896909...   e12, ECO             243 s
   build/metal/6_final.def       aa3883c994c5b096...   m12, base stepping   307 s for both steppings
   build/eco_metal/6_final.def   6573e6b14e838994...   em12, ECO stepping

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
     - SIGNOFF OPEN (goals)
     - +49.4 ps
     - +5.4 ps
     - 81.77 mW, VDD 2.3876 %, VSS 2.2676 %
     - 30 of 30 and 18 of 20
     - 52.5 min, 16.0 GiB
   * - ``frome_sf``
     - SIGNOFF OPEN (goals)
     - +188.4 ps
     - +5.4 ps
     - 72.81 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 18 of 20
     - 69.0 min, 14.0 GiB
   * - ``frome_sf_900_eco``
     - SIGNOFF OPEN (goals)
     - +45.1 ps
     - +2.1 ps
     - 81.79 mW, VDD 2.3876 %, VSS 2.2676 %
     - 30 of 30 and 18 of 20
     - 58.4 min, 16.5 GiB
   * - ``frome_sf_eco``
     - SIGNOFF OPEN (goals)
     - +184.1 ps
     - +2.1 ps
     - 72.83 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 18 of 20
     - 56.5 min, 17.6 GiB
   * - ``frome_sf_900_metal``
     - SIGNOFF OPEN (goals)
     - +21.4 ps
     - +5.4 ps
     - 81.77 mW, VDD 2.3876 %, VSS 2.2676 %
     - 30 of 30 and 17 of 20
     - 67.8 min, 15.5 GiB
   * - ``frome_sf_metal``
     - SIGNOFF OPEN (goals)
     - +160.4 ps
     - +5.4 ps
     - 72.81 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 17 of 20
     - 79.2 min, 17.6 GiB
   * - ``frome_sf_900_eco_metal``
     - SIGNOFF OPEN (slack, goals)
     - -93.1 ps
     - +1.9 ps
     - 81.80 mW, VDD 2.3876 %, VSS 2.2676 %
     - 30 of 30 and 17 of 20
     - 77.9 min, 19.1 GiB
   * - ``frome_sf_eco_metal``
     - SIGNOFF OPEN (goals)
     - +45.9 ps
     - +1.9 ps
     - 72.84 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 17 of 20
     - 72.3 min, 17.2 GiB

The four sets ran one after the other at four jobs each, ``frome_sf_900`` with ``frome_sf_eco`` (56.5 minutes), ``frome_sf_900_eco`` with ``frome_sf`` (69.0), ``frome_sf_900_metal`` with ``frome_sf_eco_metal`` (72.3) and ``frome_sf_900_eco_metal`` with ``frome_sf_metal`` (79.3), at a machine peak of 32.1 GiB, after 11.5 minutes of layouts.
Every configuration passed every check but those on its pending rows: lock, design, bench, coverage, mutants, gate-level simulation from every start, size, equivalence, RTL, structure, crossings, placement, macros, grid, routing, power, static drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints and exceptions; the frozen check on the ECO and metal configurations (no change to base layers, pins, outline or clock tree, six items each); and the faults of the 800 MHz configurations, 10 of 10 on the base, 6 of 6 on the ECO revision and 2 of 2 on each stepping.
Sign-off gave N/A, with its reason, for antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no macro is a hardened block) and record (the figures were written to ``runs/signoff.csv``, not compared) on every configuration, for frozen on the base configurations (they freeze nothing) and for faults on the 900 MHz configurations (none listed).
``runs/signoff.csv`` holds the figures that the run wrote.

Every configuration that failed a check failed it on the pending list alone:

.. code-block:: text

   frome_sf_900: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf_900_eco: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf_eco: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf_900_metal: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf_metal: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf_900_eco_metal: slack: setup/func/SS: -0.093149 ns (at least 0), g_bank[1].u_bank.result_valid$_SDFF_PP0_/QN to u_conflict.thread_epoch[0]$_SDFF_PP0_/D; 23 of 19065 endpoints miss, by 0.8388 ns in all [pending]
   frome_sf_900_eco_metal: goals: bench_round_cycles: 2.023 (at most 2) [pending]
   frome_sf_eco_metal: goals: bench_round_cycles: 2.023 (at most 2) [pending]

Coverage is 100% of lines and branches on each configuration (frome_sf_900 721 of 721 and 206 of 206; frome_sf 721 of 721 and 206 of 206; frome_sf_900_eco 731 of 731 and 210 of 210; frome_sf_eco 731 of 731 and 210 of 210; frome_sf_900_metal 743 of 743 and 215 of 215; frome_sf_metal 743 of 743 and 215 of 215; frome_sf_900_eco_metal 753 of 753 and 219 of 219; frome_sf_eco_metal 753 of 753 and 219 of 219).
The control draws leave the two survivors of the earlier runs on every configuration, lost resets of a bank's ``update_valid`` and ``busy_count`` that change no port (m01), and on both metal steppings a third, a lost reset of the CSRs' ``count_enable`` (17 of 20).
Sign-off sets one more aside on every configuration, the response queue's entry 1 loaded in every cycle (``option_load[1]`` held at 1), which the bench does not catch; no test answers these yet, and they are listed in the README's open items.

Own checks
----------

After the four sets the run made every own check of the four layouts, at 900 MHz and then with the 800 MHz grade's files (``make checks-base checks-eco checks-metal checks-eco-metal``, four threads), and each passed:

* base r06: trace match and freeze comparison against the RTL of ``9926252`` (11 of 11 runs each), four-state, SLVT share (730 of 52,095 cells, 1.4%), utilization (54.68%), clock check in both modes at both grades (every ``clk`` sink between 279.1 and 326.1 ps), hold count (969 of 1,200), floorplan reference, scan shift, spare report (42 groups, 909 cells, 96.8 um2, 45 spare flops on free-running ``clk`` leaves, all in chains);
* ECO e12: four-state, SLVT share (791 of 52,277, 1.5%), scan shift, utilization (54.74%), clock check in both modes at both grades (279.1 to 326.1 ps), floorplan reference, the commit-order cases (109 of 109 on each revision) and trace comparison against the base revision (11 runs, 10 identical, 1 first differing at the pulse of a snoop meeting its thread's commit) at both grades, ECO count (182 of 200, none moved);
* base stepping m12 at 900 MHz: four-state, SLVT share (1.4%), scan shift, utilization (54.68%), hold count (969 of 1,200), clock check in both modes, floorplan and floorplan reference, metal count (0 instances changed), the proof of the routed netlist against the stepping's synthesis, the 92 SIG_OFF cases of each stepping, and the trace comparison against the revisions (base stepping 11 runs, ECO stepping 12 runs, each with the same port traces apart from the ID read);
* the comparison's fault at 900 MHz: the comparison fails on the damaged stepping (``metal-fault``, on ``test=latency``);
* both steppings at 800 MHz: the base stepping's layout checks, both steppings' SIG_OFF cases and trace comparisons, as at 900 MHz;
* ECO stepping em12 at both grades: four-state, SLVT share (1.5%), scan shift, utilization (54.74%), hold count (970 of 1,200), clock check in both modes (279.1 to 326.9 ps), floorplan and floorplan reference, metal count (0 instances changed) and the proof of its routed netlist.

The own checks took 73.6 minutes, 45.5 of them in the base stepping's at 900 MHz, and the whole run 365 minutes, from 19:34 to 01:39 UTC on 26 and 27 December 2026.

Peak memory
-----------

``build/signoff/memory.tsv`` of the run (seconds, peak of the step's process tree and of the machine, in GiB, and exit status):

.. code-block:: text

   label                   seconds  tree_peak_gib  machine_peak_gib  exit
   layout-base             141      1.57           1.85              0
   layout-eco              243      1.97           2.25              0
   layout-metal            307      1.50           1.78              0
   frome_sf_900            3151     15.97          29.50             0
   frome_sf_eco            3388     17.63          29.49             0
   signoff-set-1           3389     29.17          29.54             0
   frome_sf_900_eco        3501     16.53          30.34             0
   frome_sf                4138     13.99          30.34             0
   signoff-set-2           4139     29.81          30.30             0
   frome_sf_900_metal      4065     15.53          30.09             0
   frome_sf_eco_metal      4336     17.20          30.02             0
   signoff-set-3           4336     29.39          29.99             0
   frome_sf_900_eco_metal  4674     19.06          32.13             0
   frome_sf_metal          4755     17.56          32.13             0
   signoff-set-4           4755     31.63          32.07             0
   checks-base-900         706      5.82           6.52              0
   checks-base-800         7        0.77           1.54              0
   checks-base             714      5.85           6.52              0
   checks-eco-900          477      5.84           6.50              0
   checks-eco-800          393      5.84           6.50              0
   checks-eco              870      5.84           6.50              0
   checks-metal-900        2401     4.56           5.29              0
   checks-metal-800        329      0.83           1.50              0
   checks-metal            2731     4.58           5.29              0
   checks-eco-metal-900    93       1.47           2.34              0
   checks-eco-metal-800    8        0.81           1.59              0
   checks-eco-metal        102      1.49           2.34              0

Not run
-------

* No run under the release bars, which no configuration can pass while its pending rows stand.
