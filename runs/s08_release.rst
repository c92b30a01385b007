Release 1.0 sign-off
====================

Two kinds of run close release 1.0 on the r03 base layout and the e02 ECO layout.

s08: ``make signoff`` from a clean clone
----------------------------------------

A fresh clone of commit ``68ccb05`` under ``/var/cache``, with an empty build folder and an empty ``HOME``, ran ``make signoff THREADS=8 SIGNOFF_JOBS=4``.
It synthesized and laid out the base again (the final DEF and netlist came out byte for byte those of r03), synthesized the ECO RTL, ran the ECO stage, then each configuration's whole sign-off run and every own check on each layout.

It took 99 minutes, with the release runs of s09 beside it for most of that time.

.. code-block:: text

   layout: final done in 5 s
   eco: layout done in 17 s
   ECO cells: 93 added (8 flops, 13 hold buffers, 0 outside the ECO region), 0 moved, 0 resized, 0 removed; ...
   signoff: signoff-base
   SIGNOFF PASS frome_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: checks-base
   trace-match: PASS 11 runs match tests/cases/trace_digests.txt
   utilization: PASS 54.99% (58211 instances, 19456.1 um2 over a core of 230.688 x 153.360 um, 35378 um2), target 52% +/- 3
   clock-check: PASS
   floorplan: 31 passed, 0 failed
   scan-shift: PASS build/frome_sf/6_final.v
   signoff: signoff-eco
   SIGNOFF PASS frome_sf_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: checks-eco
   utilization: WAIVED 55.02% (58304 instances, 19466.8 um2 over a core of 230.688 x 153.360 um, 35378 um2), target 52% +/- 3, outside the band: ...
   floorplan: 31 passed, 0 failed
   equivalence of build/eco/6_final.v: exit 0 after 17 s
   eco-bench: PASS 1 runs, 0 identical, 1 first differ at the pulse of a snoop meeting its thread's commit
   eco-trace-compare: PASS 11 runs, 10 identical, 1 first differ at the pulse of a snoop meeting its thread's commit
   eco-count: PASS 93 of 200
   eco-checks: PASS
   signoff: PASS, base and ECO revisions

The four-state, SLVT share, clock and scan-shift checks passed on both layouts as well, and every figure equals that of the runs in the main checkout (s05, s07).
On the ECO layout the utilization band is waived with its reason, as the plan's table of own checks says; every other own check passes as it is.
The build's final DEF, netlist and GDS of both revisions, and the ECO patch, are byte for byte those of the main checkout's build that s09 read.

The lock check cannot run in a clone outside the project's folder, so both runs give it as not applicable; the release runs below ran it.

s09: ``signoff run --release`` on both configurations
------------------------------------------------------

Both ran from the main checkout at commit ``68ccb05`` on the layouts that s08 rebuilt identically, one after the other, with ``-j 4``: ``signoff run signoff/frome_sf.toml --release -j 4 --out build/signoff/release_base`` and the same for ``signoff/frome_sf_eco.toml`` with ``--out build/signoff/release_eco``.

.. code-block:: text

   SIGNOFF PASS frome_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frome_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's release run took 41 minutes and the ECO's 43.
Each gave the figures of its earlier whole run (s05 and s07), and the record check passed, 17 of 17 items for the base and 19 of 19 for the ECO.
The ECO's frozen check passed 7 of 7 with its 8 excepted clock-tree changes, its goals 7 of 7 (93 cells added, 0 moved), and its mutants 28 of 30 and 19 of 20.
Its figures equal those of s05: setup +56.9 ps at SS, hold +10.0 ps at FF, 72.8 mW, and the record check passed 17 of 17.
As in every run, the DRC deck ran on 77 of the die's 384 windows, which sign-off draws, and 50,608 markers in 13 rules that stock blocks also break were not judged.
