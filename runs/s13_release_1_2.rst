Release 1.2 sign-off
====================

Release 1.2 changes the bench, the own checks and their faults, and keeps the RTL, constraints, flow and ECO patch of release 1.1.
Its layouts are those of r04 (:doc:`h04_rvt_hold_cells`) and e03 (:doc:`e03_eco_layout`), rebuilt from the committed sources.

s13: make signoff in a clean clone
----------------------------------

``make signoff THREADS=8`` ran in a fresh clone of ``97d52d2`` with an empty home folder.
It rebuilt both layouts, and their final DEF and GDS are byte for byte those of s11, the clean-clone build of release 1.1 at ``3a4b26f``, as are the final netlists and the base's SPEF:

.. code-block:: text

   5db40e7ba63a3d532f0171cbdb49b3c2a0fcfb0f3bb57488c2a1248a767ca7e7  frome_sf/6_final.def
   cbc9ca8fea5f78b5d2a271f70f941d432466cbb1ed599dca8e43c2142bdec449  frome_sf/6_final.gds
   373fc52f55f4c7b4065f6b5e0249025a8e32d057e24f4b91daf3e853598adb34  eco/6_final.def
   24c444fc115e9fdb8028894477e26c32d2881b5602b6cbed10d52ba3c5eff609  eco/6_final.gds

The sign-off of each configuration and every own check on each layout passed:

.. code-block:: text

   SIGNOFF PASS frome_sf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  faults       8 of 8 items passed, 322 s
   trace-match: PASS 11 runs match tests/cases/trace_digests.txt
   hold-count: PASS 1046 of 1200
   clock-check: PASS
   scan-shift: PASS build/frome_sf/6_final.v
   SIGNOFF PASS frome_sf_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 129 s
   eco-bench: PASS 1 runs, 0 identical, 1 first differ at the pulse of a snoop meeting its thread's commit
   eco-trace-compare: PASS 11 runs, 10 identical, 1 first differ at the pulse of a snoop meeting its thread's commit
   eco-count: PASS 82 of 200
   eco-checks: PASS
   signoff: PASS, base and ECO revisions

The whole run took 66 minutes, against 90.5 for s11, with the faults in it.

The lock check is not applicable in a clone that has no locked copy beside it; it passed in s14.
The figures are those of release 1.1 (s10) but power, which reads 72.46 mW on the base and 72.48 mW on the ECO layout against 72.53 and 72.55 mW, because it comes from the workload run's activity, whose random phase now draws other stimulus (:doc:`v02_slot_rule`).
The ECO's bench figure ``bench_commit_order_cases`` is 109, recorded with ``signoff run --only bench --record`` before these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r04)
     - ECO (e03)
   * - setup slack at SS
     - +56.8 ps
     - +49.5 ps
   * - hold slack at FF
     - +8.1 ps
     - +7.5 ps
   * - cell area
     - 7,875.5 um2
     - 7,885.3 um2
   * - wire length
     - 493.7 mm
     - 495.9 mm
   * - power
     - 72.46 mW
     - 72.48 mW
   * - ECO instances
     -
     - 82

s14: the release bars
---------------------

``signoff run CONFIG --release -j 4`` ran on both configurations in the main checkout, on the sources of ``97d52d2`` and the layouts of s13's files, one after the other beside s13.
The lock check compared the locked limits, and the record check held every figure to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS frome_sf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       8 of 8 items passed, 325 s
   SIGNOFF PASS frome_sf_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 152 s
   PASS  record       19 of 19 items passed, 0 s

They took 47 and 42 minutes.
CI (``.ci/run`` in a clean clone of ``4862b54`` with an empty home folder) passed in 24.4 minutes.
