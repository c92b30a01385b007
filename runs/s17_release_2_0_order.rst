Release 2.0's make signoff by memory
=====================================

``make signoff`` of release 2.0 lost a sign-off run to the machine's memory in s16, with the own checks beside the ECO's two runs.
This record measures every step's peak memory and runs release 2.0's ``make signoff`` whole in a clean clone, with an empty home folder beside the locked copy, at 8 threads with the release bars (``SIGNOFF_FLAGS=--release``).
``scripts/peak_memory.py`` runs each step and writes the peak resident memory of its process tree and of the machine to ``build/signoff/memory.tsv``.

c21 and c22: each revision's two runs side by side
--------------------------------------------------

The order of ``8664541`` ran the base's two runs side by side, then the base's own checks, then the ECO's two runs, then the ECO's checks.
c21 (``b300fd0``) shared the machine with layout trials and lost ``frome_sf_900_eco`` to the kernel 267 s into its run; we stopped it there.
c22 (``b300fd0``, the same order) ran with only two small simulator builds beside it, and lost ``frome_sf_eco`` 246 s into the ECO pair:

.. code-block:: text

   label            seconds  tree_peak_gib  machine_peak_gib  exit
   layout-base      72       1.66           3.41              0
   layout-eco       133      1.98           3.36              0
   frome_sf_900     1535     17.59          35.09             0
   frome_sf         2048     17.43          35.11             0
   checks-base-900  461      5.61           9.09              0
   checks-base-800  5        0.82           1.77              0
   frome_sf_eco     246      23.13          47.20             -9

Both layouts were rebuilt byte for byte (``e816078b...`` and ``484aa13e...``), both base configurations gave SIGNOFF PASS under the release bars, and every base own check passed at both grades.
An ECO run had reached 22.5 and 23.1 GiB four minutes in, where each base run peaked at 17.4 to 21.2 GiB over its whole run, so the ECO's two runs side by side fill the 47 GiB machine by themselves and anything beside them ends one of them.

The order by memory
-------------------

``make signoff`` now pairs one run of each grade and of each revision: ``frome_sf_900`` with ``frome_sf_eco``, then ``frome_sf_900_eco`` with ``frome_sf``, so that a pair needs about 41 GiB, and both revisions' own checks run after the two pairs (``d4d3905``).
No two 800 MHz runs and no two ECO runs go together, and no layout or own check runs beside a sign-off run.

c23: the whole run
------------------

c23 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of ``d4d3905`` (whose default build is release 2.0's) with nothing else on the machine.
It rebuilt both layouts byte for byte those of s15 and s16, and all four configurations gave SIGNOFF PASS under the release bars, with every own check passing on both layouts at both grades:

.. code-block:: text

   e816078bad7f48ba5e33710fdb9cb25491a48d2d6b6acc76e8eb30f8639e2f35  frome_sf/6_final.def
   f5a0a9915f85d3c48652583580d7abfafa1232948bff8aaa990d35de1784518e  frome_sf/6_final.gds
   484aa13e544adc3f26af0dd6770ea79e7290085030650cadc9a0526cb2fb53f7  eco/6_final.def
   21d82351c00574ba1d17e1266e4f11f5993b6ecad185cebef11164d899a0f4d7  eco/6_final.gds

   SIGNOFF PASS frome_sf_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frome_sf_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 128 s
   SIGNOFF PASS frome_sf_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS frome_sf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       10 of 10 items passed, 489 s
   trace-match: PASS 11 runs match tests/cases/trace_digests.txt
   freeze-compare: PASS 11 runs at 1.111 ns, every port identical in every cycle on the work tree's RTL and the RTL of fd587a4
   hold-count: PASS 855 of 1200
   eco-count: PASS 92 of 200
   eco-checks: PASS, 900 MHz grade
   eco-grade-checks: PASS, 800 MHz grade
   signoff: PASS, base and ECO revisions at 900 and 800 MHz

The whole run took 79.6 minutes (86 in s16 with the killed run), and the machine peaked at 43.0 GiB, in the first pair:

.. code-block:: text

   label             seconds  tree_peak_gib  machine_peak_gib  exit
   layout-base       75       1.65           2.54              0
   layout-eco        140      1.96           2.57              0
   frome_sf_900      1484     19.33          43.00             0
   frome_sf_eco      1667     23.66          43.00             0
   signoff-pair-1    1668     43.02          43.00             0
   frome_sf_900_eco  1674     23.28          39.22             0
   frome_sf          2046     18.06          39.18             0
   signoff-pair-2    2047     39.08          39.16             0
   checks-base       389      5.63           9.34              0
   checks-eco        457      5.64           10.68             0

This closes release 2.0's open item: ``make signoff`` passes as one whole run in a clean clone.
A pair leaves about 4 GiB of the machine free, so nothing else may run beside it; a second ECO-sized configuration in one pair would not fit.

What was not checked
--------------------

The tree peaks are the sum of resident memory over each run's processes, so pages that they share count more than once.
The metal steppings' configurations are not in ``make signoff`` yet, and their own runs' memory was not measured.
