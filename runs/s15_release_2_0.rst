Release 2.0 sign-off
====================

Release 2.0 adds the 900 MHz speed grade.
Its layouts are r05 and e04 (:doc:`t02_900_closure`), built to the 900 MHz SDC, and each is signed off under both grades' configurations: ``frome_sf_900`` and ``frome_sf`` read the base's final files, ``frome_sf_900_eco`` and ``frome_sf_eco`` the ECO's.

s15: whole runs with --record
-----------------------------

We ran each configuration whole with ``--record`` on r05 and e04 as built from ``1734113`` at 8 threads (final DEF sha256 ``e816078b...`` for the base, ``484aa13e...`` for the ECO), three side by side and the fourth once one had ended.
All four gave SIGNOFF PASS, and their figures are the rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS frome_sf_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frome_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  faults       10 of 10 items passed, 629 s
   SIGNOFF PASS frome_sf_900_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frome_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  faults       6 of 6 items passed, 95 s

Sign-off's figures (slack in ps, SS with maximum RC and FF with minimum RC, each mode timed alone):

.. list-table::
   :header-rows: 1

   * - figure
     - base at 900 MHz
     - base at 800 MHz
     - ECO at 900 MHz
     - ECO at 800 MHz
   * - setup slack, func at SS (ps)
     - +41.0
     - +180.0
     - +38.7
     - +177.7
   * - setup slack, func at TT (ps)
     - +150.3
     - +289.3
     - +147.9
     - +286.9
   * - setup slack, func at FF (ps)
     - +196.4
     - +335.4
     - +193.4
     - +332.4
   * - setup slack, shift at SS (ps)
     - +572.8
     - +711.8
     - +572.8
     - +711.8
   * - setup slack, shift at TT (ps)
     - +731.8
     - +870.8
     - +731.8
     - +870.8
   * - setup slack, shift at FF (ps)
     - +818.7
     - +957.7
     - +818.7
     - +957.7
   * - hold slack, func at SS (ps)
     - +24.4
     - +24.4
     - +24.2
     - +24.2
   * - hold slack, func at TT (ps)
     - +14.2
     - +14.2
     - +14.1
     - +14.1
   * - hold slack, func at FF (ps)
     - +5.8
     - +5.8
     - +5.7
     - +5.7
   * - hold slack, shift at SS (ps)
     - +24.4
     - +24.4
     - +24.2
     - +24.2
   * - hold slack, shift at TT (ps)
     - +14.2
     - +14.2
     - +14.1
     - +14.1
   * - hold slack, shift at FF (ps)
     - +5.8
     - +5.8
     - +5.7
     - +5.7
   * - period of the worst setup path at SS (ns)
     - 1.070
     - 1.070
     - 1.072
     - 1.072
   * - placed standard cells
     - 51,719
     - 51,719
     - 51,811
     - 51,811
   * - cell area (um2)
     - 7,907.5
     - 7,907.5
     - 7,918.6
     - 7,918.6
   * - utilization, routed
     - 54.45%
     - 54.45%
     - 54.49%
     - 54.49%
   * - power (mW)
     - 81.25
     - 72.53
     - 81.28
     - 72.56
   * - static IR drop
     - 2.38% (16.6 mV)
     - 2.12% (14.8 mV)
     - 2.38% (16.6 mV)
     - 2.12% (14.8 mV)
   * - mean clk arrival at SS, TT, FF (ps)
     - 307.3, 233.0, 190.7
     - 307.3, 233.0, 190.7
     - 307.5, 233.1, 190.8
     - 307.5, 233.1, 190.8
   * - clock skew, port skew (ps)
     - 24.8, 8.8
     - 24.8, 8.8
     - 24.9, 14.2
     - 24.9, 14.2
   * - clock slew at typical (ps)
     - 23.0
     - 23.0
     - 29.8
     - 29.8
   * - wire length (mm)
     - 501.7
     - 501.7
     - 505.4
     - 505.4
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 100% and 95%
     - 100% and 95%
     - 100% and 90%
     - 100% and 90%
   * - round cycles, snoop latency
     - 2.000, 7
     - 2.000, 7
     - 2.000, 7
     - 2.000, 7

The period that each layout's worst setup path allows at SS is the grade's period less its setup slack: 1.070 ns on the base and 1.072 ns on the ECO, so about 935 MHz.
Setup at 800 MHz is that at 900 MHz plus 139 ps on every path inside the clock domain, since the layouts and the port budgets in ps are the same; hold is the same at both grades.
Power rises at 900 MHz because the SRAMs are assumed at 6.75 mW each against 6 mW, and the cells switch 12.5% more often.

Own checks on r05 and e04 (``make checks-base`` and ``make checks-eco``, both grades):

.. code-block:: text

   trace-match: PASS 11 runs match tests/cases/trace_digests.txt
   freeze-compare: PASS 11 runs at 1.111 ns, every port identical in every cycle on the work tree's RTL and the RTL of fd587a4
   slvt-share: PASS 1986 SLVT of 51719 standard cells, 3.8%, limit 25% (L 48860, R 873, SL 1986)
   utilization: PASS 54.45% (55908 instances, 19265.2 um2 over a core of 230.688 x 153.360 um, 35378 um2), target 52% +/- 3
   func_900  clk            8693     8   8701     285.2     344.8    59.6     344.8  80/270-350   PASS
   clock-check: PASS, 900 MHz grade
   clock-check: PASS, 800 MHz grade
   hold-count: PASS 855 of 1200
   floorplan-reference: PASS build/frome_sf/6_final.def (sha256 e816078bad7f48ba) has the outline, 8 block macros and 475 pins of tests/floorplan/release_1_2.txt
   scan-shift: PASS build/frome_sf/6_final.v
   slvt-share: PASS 2038 SLVT of 51811 standard cells, 3.9%, limit 25% (L 48898, R 875, SL 2038)
   utilization: PASS 54.49% (56000 instances, 19276.4 um2 over a core of 230.688 x 153.360 um, 35378 um2), target 52% +/- 3
   func_900  clk            8701     8   8709     285.2     344.9    59.7     344.9  80/270-350   PASS
   floorplan-reference: PASS build/eco/6_final.def (sha256 484aa13e544adc3f) has the outline, 8 block macros and 475 pins of tests/floorplan/release_1_2.txt
   eco-bench: PASS 1 runs, 0 identical, 1 first differ at the pulse of a snoop meeting its thread's commit
   eco-trace-compare: PASS 11 runs, 10 identical, 1 first differ at the pulse of a snoop meeting its thread's commit
   eco-count: PASS 92 of 200
   eco-checks: PASS, 900 MHz grade
   eco-grade-checks: PASS, 800 MHz grade

The mutant draws on release 2.0's RTL caught 30 of 30 and 19 of 20 control mutants on the base at both grades, and 30 of 30 and 18 of 20 on the ECO at both grades; the survivors are a bank's ``update_valid`` and ``busy_count`` losing their reset, which :doc:`m01_mutants` showed by simulation to change no port.
The RTL changes of release 2.0 were not drawn in a run of their own beyond these defaults.

s16: make signoff with the release bars in a clean clone
--------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of ``fe169c8`` with an empty home folder, beside the locked copy, so the lock check ran.
It rebuilt both layouts byte for byte those of s15:

.. code-block:: text

   e816078bad7f48ba5e33710fdb9cb25491a48d2d6b6acc76e8eb30f8639e2f35  frome_sf/6_final.def
   f5a0a9915f85d3c48652583580d7abfafa1232948bff8aaa990d35de1784518e  frome_sf/6_final.gds
   484aa13e544adc3f26af0dd6770ea79e7290085030650cadc9a0526cb2fb53f7  eco/6_final.def
   21d82351c00574ba1d17e1266e4f11f5993b6ecad185cebef11164d899a0f4d7  eco/6_final.gds

Three of the four runs passed under the release bars in that run, and every own check passed on both layouts at both grades:

.. code-block:: text

   SIGNOFF PASS frome_sf_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS frome_sf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       10 of 10 items passed, 597 s
   SIGNOFF PASS frome_sf_eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 138 s
   trace-match: PASS 11 runs match tests/cases/trace_digests.txt
   freeze-compare: PASS 11 runs at 1.111 ns, every port identical in every cycle on the work tree's RTL and the RTL of fd587a4
   hold-count: PASS 855 of 1200
   clock-check: PASS, 900 MHz grade
   clock-check: PASS, 800 MHz grade
   floorplan: 31 passed, 0 failed
   eco-count: PASS 92 of 200
   eco-checks: PASS, 900 MHz grade
   eco-grade-checks: PASS, 800 MHz grade
   signoff: FAIL in eco-runs-and-base-checks

``frome_sf_900_eco`` did not finish in that run.
``make signoff`` of ``fe169c8`` ran the base's own checks beside the ECO's two sign-off runs, their simulator builds ran the machine out of memory, and the kernel killed that run's main process after its ``equiv`` check (``Out of memory: Killed process ... anon-rss:7241908kB``).
We ran it again by hand in the same clone with the same command, alone beside the end of ``frome_sf_eco`` and the ECO's own checks:

.. code-block:: text

   SIGNOFF PASS frome_sf_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 27.5 minutes, and its figures lie within the record of s15.

``make signoff`` now runs the own checks between the pairs of runs again (``8664541``), as release 1.2 did; that order was not run again as a whole.
The whole ``make signoff`` took 86 minutes with the killed run.
CI (``.ci/run`` in another fresh clone, under ``nice`` beside the first pair of runs) passed in 40.2 minutes.
