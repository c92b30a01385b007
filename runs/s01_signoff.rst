Whole sign-off runs on the first routed layout
==============================================

Both runs read the layout of r01 (RTL of commit ``219f335``), with ``signoff run signoff/frome_sf.toml -j 8``.
The first run failed four checks, which were fixed in the bench and the configuration only, and the second (with ``--record``) gave ``SIGNOFF PASS frome_sf: 28 passed``.

First run
---------

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  gatesim      10 of 20 items passed
           fail final/test=workload,seed=1: ... ERROR 6250 cycle 1: scan_out is not 0
   ERROR power, ir    the workload test=workload,seed=1 fails on the final netlist: ... scan_out is not 0
   FAIL  mutants      fail pending/all: nothing fails under the pending row frome_sf:mutants:all: remove the row
   ERROR record       runs/signoff.csv has no row for frome_sf

* The bench held ``scan_out`` at 0, which the RTL ties low, but in the stitched netlist the chains drive it in functional mode. The check went, since sign-off compares no inserted output either.
* The configuration had a shift-mode entry for the resets, and sign-off searches no crossings in shift, so the entry matched nothing. It was removed.
* The bench's wider traffic, committed between the runs, raised the mutant draw over all modules from 18 to 27 of 30, so its pending row went.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels, faults not applicable; record written
   * - setup slack
     - +62.2 ps (func, SS), +268.8 ps (func, FF), +692.7 ps (shift, SS)
   * - hold slack
     - +9.7 ps (FF, both modes), +30.9 ps (SS)
   * - clock latency, skew, port skew
     - 283.8 ps, 21.9 ps, 9.1 ps at SS
   * - clock slew at typical
     - 24.3 ps (limit 60)
   * - cells
     - 46,171 synthesized, 53,788 placed with tree, hold and port buffers (taps and fill not counted)
   * - core, utilization
     - 230.688 x 153.360 um, 54.9% with taps and macros
   * - routing
     - 475,953 um of signal wire, 0 router violations, DRC clean (77 of 384 windows), LVS clean
   * - power, IR drop
     - 72.5 mW on the workload (66.3 mW of it the SRAMs at 6 mW each plus their Liberty), 0.79% static drop
   * - coverage
     - 100% of lines, 99.5% of branches
   * - mutants
     - 27 of 30 over all modules, 18 of 20 in control logic

Left open by these runs:

* The IR drop was fed at the 11 M9 pin shapes of each supply, which the power grid script makes on the cluster's M9 straps. The cluster's real bump positions are not known to this block, so the figure rests on that choice.
* SRAM timing and power rest on the macro's typical-only abstract view, so the slack on paths through the SRAMs and the power are estimates.
* DRC was sampled on 77 windows, and 50,322 markers of rules that stock blocks also break were not judged.
* Mutant survivors: bank 3's walker end with ``update_walk`` stuck (a pass ending one cycle early, which no port shows), bank 3's SRAM write enable stuck at 1 (each stale write is overwritten by the set's own write-back before any read), one signature OR input, and the reset conditions of two bank registers.
* The clock tree is the tree builder's own, not the planned trunk and spines, and the skew and insertion targets are checked only by the final stage's report, not by a script that fails.
