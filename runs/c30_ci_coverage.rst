Coverage in CI
==============

CI's bench step ran sign-off's lock, design, bench and mutants checks on ``frome_sf_900``, and no other step of ``make ci`` checked coverage.
Coverage had run only in ``make signoff``, outside CI, since the RTL froze at ``fd587a4``, so a change to ``rtl/``, a patch or the bench that took the lines or branches under 90% passed CI.
``make metal-coverage``, which counts the points on the metal patch's lines with our own script, runs outside CI too and stays there.

The change
----------

From ``a67225b`` on:

* ``make bench`` runs ``--only lock,design,bench,coverage,mutants``, so the base is covered at 900 MHz.
* ``make patched-coverage`` runs ``--only coverage`` on ``frome_sf_900_eco``, ``frome_sf_900_metal`` and ``frome_sf_900_eco_metal``, after ``make eco-sources metal-bench-sources`` have written the patched RTL and bench into ``build/eco``, ``build/metal`` and ``build/eco_metal``. Each runs even when one before it fails, and the step fails if any did.
* ``make ci`` runs ``make patched-coverage`` straight after ``make bench``, so a coverage miss stops CI before the layouts are built.

One grade is run for each patched configuration.
The two design files of each configuration differ only in the clock period and the SDC, with the same RTL and the same runs.
``signoff help function`` does not say that coverage ignores the period.
The bench gets the first clock's period as ``+period_ns`` while ``ring_clk`` stays at 5 ns, so the two clocks interleave differently at each grade.
We compared the base at both grades, and the counts were the same (table below).
The patched configurations were not run at 800 MHz here, where s18 gave them 100% of lines and branches.

Exit status
-----------

``signoff help`` gives SIGNOFF PARTIAL, with exit 0, when ``--only`` leaves checks out, and SIGNOFF FAIL with exit 1.
A check that fails inside ``--only`` makes the verdict SIGNOFF FAIL, and the command exits 1 (below), so both steps fail on a coverage miss without any parsing of the output.
A failure whose row is on the pending list gives SIGNOFF OPEN and exit 0, as in ``make signoff``, and no coverage row is on the list.

Runs on 4810497
---------------

All runs were in a clone of ``4810497`` beside the locked copy, at four jobs, one after the other, with other engineers' simulations on the machine part of the time.

.. code-block:: text

   signoff run signoff/NAME.toml --only coverage --out /var/cache/frome_sf/h30/cov_NAME -j 4
   signoff run signoff/frome_sf_900.toml --only lock,design,bench,mutants --out /var/cache/frome_sf/h30/bench_old -j 4
   make bench THREADS=4
   make patched-coverage THREADS=4

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
     - coverage alone (wall)
     - in ``make patched-coverage`` (check)
   * - ``frome_sf_900``
     - 721 of 721
     - 206 of 206
     - 143 s
     - in ``make bench``
   * - ``frome_sf`` (800 MHz)
     - 721 of 721
     - 206 of 206
     - 141 s
     - not run in CI
   * - ``frome_sf_900_eco``
     - 731 of 731
     - 210 of 210
     - 144 s
     - 134 s
   * - ``frome_sf_900_metal``
     - 743 of 743
     - 215 of 215
     - 263 s
     - 237 s
   * - ``frome_sf_900_eco_metal``
     - 753 of 753
     - 219 of 219
     - 297 s
     - 272 s

Every run reported ``0 places switch coverage off``.
Almost all of each run is the build of the bench with coverage: the eleven or twelve runs take about 7 s together, and the metal steppings' benches take about twice as long to compile as the base's.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``make bench``
     - 343 s (``--only lock,design,bench,mutants``)
     - 451 s, the coverage check 309 s beside bench and mutants
   * - ``make patched-coverage``
     - none
     - 647 s
   * - added to CI
     -
     - 755 s, about 12.6 minutes

``make bench`` took 506 s in the last CI attempt below, with more of the machine taken by others.
No whole CI run with coverage was timed. ci29 took 48.1 minutes without it.

Bad inputs
----------

First the ECO's design file in the clone was cut to one run, ``+test=latency +seed=1 +revision=eco``.
``signoff run signoff/frome_sf_900_eco.toml --only coverage`` then exited 1 after 161 s:

.. code-block:: text

   FAIL  coverage     2 of 3 items passed, 160 s
           fail branches: 89.048 % (at least 90), 187 of 210 covered; not .../build/eco/rtl/sf_bank.sv:206 (else), ... and 19 more
   SIGNOFF FAIL frome_sf_900_eco (not signed off): 0 passed; failed: coverage; not run: lock, design, bench, ...

Then the base's ``design_900.json`` was also cut, to ``+test=latency +seed=1``, and ``HOME= .ci/run`` stopped in ``make bench`` after 1,010 s:

.. code-block:: text

   PASS  bench        5 of 5 items passed, 199 s
   FAIL  coverage     2 of 3 items passed, 316 s
           fail branches: 89.32 % (at least 90), 184 of 206 covered; not rtl/sf_bank.sv:206 (else), ... and 18 more
   FAIL  mutants      0 of 2 items passed, 1008 s
           fail all: 33.333 % (at least 85), 10 of 30 caught (1 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL frome_sf_900 (not signed off): 3 passed; failed: coverage, mutants; ...
   make[1]: *** [Makefile:109: bench] Error 1
   make: *** [Makefile:241: ci] Error 2

One run also fails the mutant check, so this run does not show coverage failing ``make bench`` on its own.
With the base's design file put back and the ECO's still cut, ``HOME= .ci/run`` passed the SDC check and ``make bench`` and stopped in ``make patched-coverage`` after 1,220 s in all.
The two metal configurations still ran after the ECO's failure, and passed:

.. code-block:: text

   FAIL  coverage     2 of 3 items passed, 151 s
           fail branches: 89.048 % (at least 90), 187 of 210 covered; ...
   SIGNOFF FAIL frome_sf_900_eco (not signed off): 0 passed; failed: coverage; ...
   PASS  coverage     3 of 3 items passed, 260 s
   SIGNOFF PARTIAL frome_sf_900_metal (not signed off): 1 passed; ...
   PASS  coverage     3 of 3 items passed, 295 s
   SIGNOFF PARTIAL frome_sf_900_eco_metal (not signed off): 1 passed; ...
   patched-coverage: FAIL in frome_sf_900_eco
   make[1]: *** [Makefile:117: patched-coverage] Error 1
   make: *** [Makefile:242: ci] Error 2

Lines stayed above 90% in both cuts, and branches fell under it.

On the change's own commit
--------------------------

After the change was committed, the clone was brought to ``a67225b``, which holds the RTL mends of ``9926252``, the later bench and both rebased bench patches.
The base's coverage alone and ``make patched-coverage THREADS=4`` passed with the same counts as above:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
     - check
   * - ``frome_sf_900``
     - 721 of 721
     - 206 of 206
     - 156 s, alone
   * - ``frome_sf_900_eco``
     - 731 of 731
     - 210 of 210
     - 179 s
   * - ``frome_sf_900_metal``
     - 743 of 743
     - 215 of 215
     - 322 s
   * - ``frome_sf_900_eco_metal``
     - 753 of 753
     - 219 of 219
     - 315 s

``make patched-coverage`` took 821 s there, against 647 s on ``4810497``, with others' jobs on the machine in both.
With the 108 s that the base's check added to ``make bench`` on ``4810497``, coverage adds about 12.6 minutes to CI on ``4810497`` and about 15.5 minutes on ``a67225b``.

Not checked
-----------

* ``make bench`` with the new list on ``a67225b``, where its mutant check was not run.
* The patched configurations' coverage at 800 MHz.
* The time of a whole CI run with coverage.
