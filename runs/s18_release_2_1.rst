Release 2.1's sign-off
======================

This record signs off release 2.1's four layouts at both grades: the spare base s09 (x02), the ECO layout e11 on it (x02), the base metal stepping m09b on s09 and the ECO metal stepping em11 on e11 (x03).
They are the default build from ``3215590`` on (e11 and em11 from ``1b079b6``), at four threads.

Before the whole run
--------------------

* c24, a clean clone of ``3215590``, rebuilt s09, its ECO and both steppings in 508 s, byte for byte those built by hand.
* ``signoff run ... --only slack`` on both 900 MHz stepping configurations of m09b and em09b: the base stepping passes at +22.4 ps, the ECO stepping misses by 99.6 ps on ``thread_epoch`` (x03); the miss went onto the pending list (``52ad783``).
* c25 (``52ad783``) was stopped by hand in its first pair to try a fifth cause on the ECO stepping, which was not adopted (m10 and em10, x03).
* c26 (``01e37cf``) ran each pair at 7 jobs a run. 215 s into its first pair the kernel ended ``frome_sf_eco``, at 24.51 GiB for its own process tree and 47.20 GiB for the machine, with ``frome_sf_900`` and a small simulator build beside it. ``make signoff`` now gives each run 4 jobs (``5be4590``).
* c27 (``5be4590``) ran its first pair at a machine peak of 29.7 GiB; ``frome_sf_900`` gave SIGNOFF PASS in 2,072 s at 13.8 GiB. Meanwhile the own checks, run by hand on the same layouts, found three faults, and c27 was stopped:

  * ``make eco-clock-check`` failed on the ECO layout: three new ``snoop_first`` flops on their registers' leaf at 350.4 ps, over the window. The ECO stage now takes the leaves nearest the ECO region, and e11 keeps 287.6 to 343.1 ps (x02).
  * ``make metal-floorplan`` counted the base stepping's ECO region twice, once from its own DEF and once from the base's.
  * ``make metal-equiv-final`` gave up after 1,372 s (``INCONCLUSIVE``, no relation between the registers found), since the spare flop that holds SIG_OFF keeps its spare name; it now checks a copy of the netlist with the register's name on that flop, and proves it in 15 s.

  The three fixes are ``1b079b6``.

c28: the run in two parts
-------------------------

c28 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``1b079b6`` beside the locked copy, with an empty home folder, each run at 4 jobs.
It rebuilt all four layouts byte for byte those of main's build:

.. code-block:: text

   ff3c0c5e722e3e03...  frome_sf/6_final.def    (s09)
   49870e8ccca2ad6d...  eco/6_final.def         (e11)
   801f33d2761f94c7...  metal/6_final.def       (m09b)
   0f98a43d5f04639d...  eco_metal/6_final.def   (em11)

Its first two pairs gave SIGNOFF PASS on all four base and ECO configurations:

.. code-block:: text

   SIGNOFF PASS frome_sf_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frome_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS frome_sf_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frome_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its third pair failed on both metal configurations, each with the same error in every check that reads the stepping's bench (design, bench, coverage, mutants, gate-level simulation, power, IR drop and the bench's goals):

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco_metal/tb/sf_ref_model.sv

The steppings' bench copies come from ``metal-bench-sources``, which no step before the runs called; in the work tree they were left from earlier bench runs.
We stopped c28 in its fourth pair, made every set depend on the bench copies (``9678503``), fast-forwarded the clone to it (no layout input changed, so no layout was rebuilt) and ran by hand in the same clone the third and fourth pairs with ``--record``, and beside the third pair the own checks of all four layouts, as ``make signoff`` runs them.

.. code-block:: text

   SIGNOFF PASS frome_sf_900_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL frome_sf_eco_metal (not signed off): 29 passed; failed: design; not applicable: antenna, rebuilt, levels, record
   FAIL  design       13 of 14 items passed, 131 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL frome_sf_metal (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

``frome_sf_eco_metal`` failed the design check alone: sign-off allows at most 12 bench runs, and the ECO stepping's design files listed the ECO revision's 12 and the stepping's own.
Every other check passed, among them frozen, equivalence, slack (+36.3 ps setup, +5.0 ps hold at 800 MHz), the bench, gate-level simulation, mutants and both faults.
The second conflicts seed left both design files (``8d2358a``); ``make metal-bench-all`` still runs all 12 ECO runs against the ECO stepping with the port traces compared.
``signoff run ... --only design`` then passed on both ECO stepping configurations in the work tree; ``frome_sf_eco_metal`` was not run whole again.
``frome_sf_900_eco_metal``, which had started in the fourth pair with 13 runs, was stopped and started again in the same clone on ``8d2358a``, beside ``frome_sf_metal``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.10269 ns (at least 0), g_bank[1].u_bank.result_src[2]$_SDFF_PP0_/QN to u_conflict.thread_epoch[1]$_SDFF_PP0_/D; 24 of 19069 endpoints miss,
   SIGNOFF OPEN frome_sf_900_eco_metal (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

It fails only the pending setup item, ``setup/func/SS`` at -102.7 ps on ``thread_epoch``.

``frome_sf_metal`` passed 29 checks and failed its faults check, since the disk had filled with the copies of runs stopped earlier (their folders under ``/var/tmp``) and neither fault's copy could be made:

.. code-block:: text

   ERROR faults       0 of 2 items passed, 1 s
           error metal_inverted_output: the project could not be copied: [Errno 28] No space left on device
   SIGNOFF FAIL frome_sf_metal (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

With those folders removed, ``signoff run signoff/frome_sf_metal.toml --only faults`` in the same clone passed both faults (``PASS faults 2 of 2 items passed, 45 s``); the whole run was not repeated.

The own checks of all four layouts passed at both grades (c28, beside the third pair, 2,466 s): trace match and freeze comparison (11 of 11 runs each), four-state, SLVT share (8.9% and 9.0%), utilization (54.78% and 54.83%), clock window at both grades (287.6 to 340.9, 343.1, 341.2 and 343.2 ps), hold count (616 on the base and the base stepping, 617 on the ECO stepping, of 1,200; the ECO layout's own checks hold no count, and its flow reports 617), floorplan and floorplan reference, scan shift, spare report, ECO count (184 of 200), metal count (0 and 0), the proofs of the routed steppings (made with their layouts, up to date), the equivalence of the ECO's and both steppings' routed netlists, the ECO's commit-order cases and trace comparison, and both steppings' cases and trace comparisons at both grades with the comparison's fault (``metal-fault``).


Memory and time
---------------

``build/signoff/memory.tsv`` of c28, both parts in order: the first ``frome_sf_900_metal`` and ``frome_sf_eco_metal`` rows (exit 1) are the third pair that lacked the benches, the later rows the pairs run by hand, with the own checks beside the third.
The machine never went over the peak below, against 47 GiB.

.. code-block:: text

   label                      seconds  tree_peak_gib  machine_peak_gib        exit
   layout-base                    109        1.65        2.39           0
   layout-eco                     227        1.96        3.72           0
   layout-metal                   189        1.45        5.68           0
   frome_sf_900                  2303       15.88       35.66           0
   frome_sf_eco                  2448       18.25       35.67           0
   signoff-set-1                 2449       31.21       35.70           0
   frome_sf_900_eco              2220       18.04       31.68           0
   frome_sf                      2617       15.80       31.74           0
   signoff-set-2                 2617       30.55       31.69           0
   frome_sf_900_metal            1136       17.00       34.73           1
   frome_sf_eco_metal            1190       18.83       34.62           1
   signoff-set-3                 1190       34.40       34.62           2
   checks-base-900                361        5.61       35.19           0
   checks-base-800                  5        0.79       24.77           0
   checks-base                    367        5.63       35.13           0
   checks-eco-900                 258        5.62       28.04           0
   checks-eco-800                 213        5.62       25.36           0
   checks-eco                     472        5.64       28.06           0
   checks-metal-900              1305        4.47       27.62           0
   checks-metal-800               253        0.81       22.06           0
   checks-metal                  1559        4.49       27.62           0
   checks-eco-metal-900            61        1.55       19.10           0
   checks-eco-metal-800             5        0.84       18.13           0
   checks-eco-metal                68        1.57       19.10           0
   frome_sf_900_metal            2786       17.14       35.21           0
   frome_sf_eco_metal            3098       16.81       35.26           1
   frome_sf_metal                2756       17.04       33.46           1
   frome_sf_900_eco_metal        2910       16.22       27.73           0

Figures
-------

Sign-off's figures of each configuration, from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``frome_sf_900``
     - ``frome_sf``
     - ``frome_sf_900_eco``
     - ``frome_sf_eco``
     - ``frome_sf_900_metal``
     - ``frome_sf_metal``
     - ``frome_sf_900_eco_metal``
     - ``frome_sf_eco_metal``
   * - setup at SS, ps
     - +48.5
     - +187.5
     - +49.8
     - +188.8
     - +22.4
     - +161.4
     - -102.7
     - +36.3
   * - hold, ps
     - +5.0
     - +5.0
     - +5.0
     - +5.0
     - +5.0
     - +5.0
     - +5.0
     - +5.0
   * - clk skew, ps
     - 24.4
     - 24.4
     - 26.7
     - 26.7
     - 24.5
     - 24.5
     - 26.7
     - 26.7
   * - clk mean arrival at SS, ps
     - 307.3
     - 307.3
     - 307.5
     - 307.5
     - 307.4
     - 307.4
     - 307.6
     - 307.6
   * - utilization, %
     - 54.78
     - 54.78
     - 54.83
     - 54.83
     - 54.78
     - 54.78
     - 54.83
     - 54.83
   * - placed cells
     - 52,527
     - 52,527
     - 52,711
     - 52,711
     - 52,527
     - 52,527
     - 52,711
     - 52,711
   * - power, mW
     - 81.46
     - 72.72
     - 81.49
     - 72.75
     - 81.47
     - 72.73
     - 81.50
     - 72.76
   * - IR drop, %
     - 2.37
     - 2.11
     - 2.37
     - 2.11
     - 2.37
     - 2.11
     - 2.37
     - 2.11
   * - lines, %
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
   * - branches, %
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
   * - mutants, %
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
     - 100
   * - round, cycles
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - snoop latency, cycles
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL
     - SIGNOFF OPEN
     - SIGNOFF FAIL

Not run
-------

* ``make signoff`` as one whole run of all eight configurations: c28 ran in two parts, as above, and ``frome_sf_eco_metal`` and ``frome_sf_metal`` were completed by ``--only`` runs of the checks that failed (design, faults), not by whole runs.
* ``signoff run --release`` on any of the eight; ``frome_sf_900_eco_metal`` cannot pass it while its pending row stands.
