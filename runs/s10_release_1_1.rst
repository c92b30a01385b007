Release 1.1 sign-off
====================

Release 1.1 is the r04 base layout (:doc:`h04_rvt_hold_cells`) and the e03 ECO layout (:doc:`e03_eco_layout`), from the same RTL as release 1.0.

s10: whole runs that write the record
-------------------------------------

Both configurations ran in the main checkout at commit ``2bd5fef`` on the layouts of r04 and e03, side by side with ``-j 4``, each with ``--record`` so that the new figures replace release 1.0's in ``runs/signoff.csv``.
A run with ``--record`` writes the figures and does not compare them, so its record check is not applicable.

.. code-block:: text

   SIGNOFF PASS frome_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frome_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They took 43 and 42 minutes.
The worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup at SS, base
     - +56.8 ps
     - SRAM read data into a bank's ``result_sig_index``, as in release 1.0
   * - hold at FF, base
     - +8.1 ps
     - ``u_conflict.g_signature[0]...bits[29]`` to ``g_signature[4]...bits[71]``, a shift step
   * - setup at SS, ECO
     - +49.5 ps
     -
   * - hold at FF, ECO
     - +7.5 ps
     -

The flow's own timing after the hold round gave +10.1 ps at FF on both layouts; sign-off reads hold 2.0 and 2.6 ps lower, within the 10 ps margin, as it read 0.9 ps lower on r03.
The DRC deck passed with the RVT hold cells (``drc`` 3 of 3 on each layout), on the 77 windows that it draws.
The mutants that survive are those of release 1.0 (4 in the base, 3 in the ECO revision).

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 base (r03, s05)
     - release 1.1 base (r04, s10)
     - release 1.0 ECO (e02, s07)
     - release 1.1 ECO (e03, s10)
   * - hold-repair instances
     - 3,641
     - 1,046
     - 3,654
     - 1,047
   * - standard cells, routed
     - 54,022
     - 51,549
     - 54,115
     - 51,631
   * - cell area (um2)
     - 8,098.3
     - 7,875.5
     - 8,109.1
     - 7,885.3
   * - utilization, routed
     - 54.99%
     - 54.36%
     - 55.02%
     - 54.39%
   * - power (mW)
     - 72.78
     - 72.53
     - 72.80
     - 72.55
   * - wire length (mm)
     - 478.1
     - 493.7
     - 480.3
     - 495.9
   * - setup slack at SS (ps)
     - +56.9
     - +56.8
     - +51.2
     - +49.5
   * - hold slack at FF (ps)
     - +10.0
     - +8.1
     - +10.0
     - +7.5

Power is sign-off's, at its default typical corner with the workload run's activity, and rests on the SRAM's typical-only view.
The wire length grew by 15.6 mm because each scan chain now visits its clock leaves by arrival rather than by place: the half-perimeter of the nets that carry a shift step grew from 81.8 to 99.7 mm.

s11: ``make signoff`` from a clean clone
----------------------------------------

A fresh clone of commit ``3a4b26f`` under ``/var/cache``, with an empty build folder and an empty ``HOME``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=4``.
It synthesized and laid out the base again, whose final DEF, netlist and GDS came out byte for byte those of r04, synthesized the ECO RTL and ran the ECO stage, whose final DEF and GDS came out byte for byte those of e03, then ran each configuration's whole sign-off and every own check on each layout.
It took 90.5 minutes, with the release runs of s12 and a CI run beside it for most of that time.

.. code-block:: text

   SIGNOFF PASS frome_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   hold-count: PASS 1046 of 1200
   scan-shift: PASS build/frome_sf/6_final.v
   SIGNOFF PASS frome_sf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   utilization: PASS 54.39% (55820 instances, 19243.0 um2 over a core of 230.688 x 153.360 um, 35378 um2), target 52% +/- 3
   eco-count: PASS 82 of 200
   eco-checks: PASS
   signoff: PASS, base and ECO revisions

The trace match, four-state, SLVT share, utilization, clock, hold-count, floorplan and scan-shift checks passed on the base, and the ECO's own checks passed with the band of utilization no longer waived.
The record check passed in both runs against the figures that s10 wrote.
The lock check cannot run in a clone outside the project's folder, so both runs give it as not applicable; the release runs below ran it.

s12: ``signoff run --release`` on both configurations
-----------------------------------------------------

Both ran from the main checkout at commit ``3a4b26f`` on the layouts that s11 rebuilt identically, one after the other, with ``-j 4``, into ``build/signoff/release_base`` and ``build/signoff/release_eco``.

.. code-block:: text

   SIGNOFF PASS frome_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frome_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 45 and 38 minutes under the load of s11.
The lock passed, the record check passed 17 of 17 items on the base and 19 of 19 on the ECO, the ECO's frozen check 7 of 7 with its 8 excepted clock-tree changes, and its goals 7 of 7 (82 cells added, none moved).
The figures are those of s10.

A CI run (``.ci/run`` on a clean clone of ``3a4b26f`` with an empty ``HOME``) passed in 23 minutes beside them.
