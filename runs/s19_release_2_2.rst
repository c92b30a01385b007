Release 2.2 candidate: the layouts on the mended RTL, and their sign-off
======================================================================

After the three mends of ``9926252`` (v04) every layout was built again with ``SPARES=1`` at four threads: the base r06 with its spare groups (``make final``), the ECO revision on it, e12 (``make eco-final``), and the metal steppings m12 on r06 and em12 on e12 (``make metal-final``, ``make eco-metal-final``, with the metal stage of ``63113d3``, x04).
RTL, constraints and flow of the base and ECO layouts are those of release 2.1 but for the RTL.

Layouts
-------

Figures of the flow's own timer at SS, 900 MHz functional SDC, extracted wires, and of the own checks.

.. list-table::
   :header-rows: 1

   * - layout
     - setup
     - hold at FF
     - cells, hold cells
     - utilization, SLVT
     - clk window
     - other
   * - r06 (base)
     - +46.2 ps
     - +7.1 ps
     - 45,879 synthesized, 52,095 routed with 909 spares in 42 groups; 969 hold cells
     - 54.68%, 1.4%
     - 279.1 to 326.1 ps in both modes
     - 0 router violations, global route overflow 0
   * - e12 (ECO)
     - +30.6 ps (``thread_epoch``), ``tx_committed`` +60.7 ps, ``snoop_first`` +63.5 ps
     - +4.3 ps
     - patch of 158 cells (150 gates, 8 flops), 182 of 200 instances, none moved; 970 hold cells
     - 54.74%, 1.5%
     - 279.1 to 326.1 ps
     - proved equal to the patched RTL
   * - m12 (base stepping)
     - ``thread_epoch`` +1.2 ps, ``tx_abort_cause`` +11.3 ps
     - +7.1 ps
     - 195 spares taken, 0 instances changed
     - as r06
     - 279.1 to 326.9 ps
     - proved equal to the patched synthesis
   * - em12 (ECO stepping)
     - ``thread_epoch`` -117.4 ps, ``tx_abort_cause`` -81.7 ps, ``tx_committed`` -78.7 ps
     - +4.4 ps
     - 202 spares taken, 0 instances changed
     - as e12
     - 279.1 to 326.9 ps
     - proved equal to the patched synthesis

The spare stage found room for 42 groups where s09 took 46, since the placement moved: 909 spares in 96.8 um2 with 45 flops, every point of the logic band within 22.9 um of a group, and the change's cone needs at most half of each type within reach (``make spare-report``).
The hold-cell count rose from 616 on s09 to 969, inside the goal of 1,200, and the window moved down to 279.1 to 326.1 ps.

Sign-off
--------

The first ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``3633387`` (empty HOME, beside the locked copy).
Its first pair ran whole, and both runs failed one check, the gate-level runs of ``+test=reset`` on the final netlists, from every start:

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 2336 s
           fail final/test=reset,seed=1,...: fails from seed1, seed2, seed3, ones: %Error: fakeram_256x128.v:54:
           ... u_g_bank[1].u_bank.u_sram.u_ram: write of word 1 without a read of it three cycles earlier

The write came at the first ``clk`` edge after the shift.
In the RTL the flops keep their function in shift mode, but on a netlist they shift, and the reset synchronizers are plain two-flop chains, so the shifted state runs until ``rst_n`` has passed them, and a bank whose shifted ``write_valid`` is 1 writes.
Every other check passed (setup +49.4 ps at 900 MHz and +184.1 ps on the ECO at 800 MHz, the ECO's faults 6 of 6), and ``goals`` stood open on the round figure alone.
The run was stopped, and the SRAM model now knows a shift by its tester clock: it fails on a write inside a shift, which the mended bank never makes and the bank before its mend does (``write of word 98 in a scan shift``, v04), and stops its write-back check from the shift until the next walk (``b6102a8``).
``signoff run --only gatesim`` of ``frome_sf_900`` then passed 22 of 22 on the same layout.

The same commit also gives the first walker slot of each scrub pass, as the RTL keeps it, and restarts the ring clock off the ``clk`` edges after the shift (v04), and records the reset run's digest again.

The second ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``b6102a8`` (empty HOME, beside the locked copy).
It rebuilt the four layouts byte for byte those of the work tree (DEF sha256 ``8a210c86a4fbebba``, ``0e80e6326e896909``, ``aa3883c994c5b096`` and ``6573e6b14e838994``).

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
     - 40.9 min, 15.8 GiB
   * - ``frome_sf``
     - SIGNOFF OPEN (goals)
     - +188.4 ps
     - +5.4 ps
     - 72.81 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 18 of 20
     - 56.2 min, 16.0 GiB
   * - ``frome_sf_900_eco``
     - SIGNOFF OPEN (goals)
     - +45.1 ps
     - +2.1 ps
     - 81.79 mW, VDD 2.3876 %, VSS 2.2676 %
     - 30 of 30 and 19 of 20
     - 47.3 min, 16.3 GiB
   * - ``frome_sf_eco``
     - SIGNOFF OPEN (goals)
     - +184.1 ps
     - +2.1 ps
     - 72.83 mW, VDD 2.1237 %, VSS 2.0156 %
     - 30 of 30 and 19 of 20
     - 45.8 min, 17.2 GiB

The two pairs took 45.8 and 56.3 minutes at four jobs each, with a machine peak of 33.0 GiB, after 8.5 minutes of layouts.
Coverage is 100% of lines and branches on each (721 of 721 and 206 of 206 on the base, 731 and 210 on the ECO revision), gatesim passes every run on both netlists from every start, and the 800 MHz configurations pass their faults, 10 of 10 on the base and 6 of 6 on the ECO revision.


Every configuration that ran is SIGNOFF OPEN on ``goals`` alone, whose only failing item is the round figure:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail bench_round_cycles: 2.023 (at most 2) [open: the specification's limit of 2.0 cannot hold ...]

Mutants leave the same two survivors as release 2.0's RTL, lost resets of a bank's ``update_valid`` and ``busy_count`` that change no port (m01).

Own checks
----------

The run's own checks come after its four pairs and were not reached.
On the same layouts, byte for byte, every own check passed in the work tree at ``b6102a8``'s sources (``make checks-base checks-eco checks-metal checks-eco-metal``, 4 threads): trace match and freeze comparison (11 of 11 runs), four-state, SLVT share, utilization, clock check in both modes at both grades, hold count, floorplan reference, scan shift, spare report, the ECO's instance count, floorplan, proof of the routed netlist and commit-order cases, and each stepping's checks with its proof and benches at both grades, with the comparison's fault.


Not run
-------

* The two metal pairs (``frome_sf_900_metal`` with ``frome_sf_eco_metal``, and ``frome_sf_900_eco_metal`` with ``frome_sf_metal``) and the run's own checks. The third pair was stopped after 42 minutes, when it had passed every check that it had reached (frozen, equivalence, crossings, slack, LVS, coverage and bench among them) and before its gate-level, mutant and fault checks ended, and the last pair and the own checks were not reached; on these layouts ``signoff run --only slack`` gives +21.4 ps (``frome_sf_900_metal``), +45.9 ps (``frome_sf_eco_metal``) and -93.1 ps (``frome_sf_900_eco_metal``, on the pending list), and ``frome_sf_metal`` was not run.
* No run under the release bars, which no configuration can pass while its pending rows stand.

