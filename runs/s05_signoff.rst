Whole sign-off run on the root-delayed tree
===========================================

The run reads the r03 layout, with ``signoff run signoff/frome_sf.toml -j 4 --out build/signoff/s05`` from a clean work tree at commit ``24dcfe1``.
Since s03 the tree starts 52 ps later (r03), the locked limits bound the die area, the configuration's common part stands in its own file, and the bench's trace digest folds only what the interface defines.
It gave ``SIGNOFF PASS frome_sf: 28 passed`` in 35 minutes on four threads, beside other work.
The lock check, which a work tree cannot run, passed alone from the main checkout at commit ``1ffe351`` (``--only lock``).

.. list-table::
   :header-rows: 1

   * - figure
     - s03 (r02)
     - s05 (r03)
   * - setup at SS, hold at FF
     - +63.1 ps, +10.3 ps
     - +56.9 ps, +10.0 ps
   * - mean clk arrival at SS, skew
     - 259.7 ps, 19.5 ps
     - 308.6 ps, 22.1 ps
   * - power, static drop on VDD and VSS
     - 72.7 mW, 2.12%, 2.01%
     - 72.8 mW, 2.12%, 2.01%
   * - die area (goal at most 37,057 um2)
     - 37,056 um2, no goal
     - 37,056 um2, met
   * - bench runs, coverage of lines and branches
     - 11, 100%, 99.5%
     - 11, 100%, 99.5%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - final cells, cell area
     - 53,611, 8,067 um2
     - 54,022, 8,098 um2

Worst paths
-----------

The same paths as in s04 limit this layout (see the r03 record): the SRAM read into the partition hash of ``result_sig_index`` at +56.9 and +58.6 ps at SS, the mesh stop's ``snp_req_valid`` into the order queue at +63.3 ps, and a shift path between two gated leaves of the response queue at +10.0 ps hold at FF, held to the repair margin.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS frome_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The four mutants that survive are those of s03 (5, 11, 96 and 101), with the reasons given there.
A directed run for mutant 11, the bank 3 SRAM write enable stuck at 1, was looked for and not found: the stale write that it makes into a set that is read is overwritten by the set's own write-back three cycles later, and the only read in between takes the bypass, while a reset cancels the write-back only when no SRAM access can follow before the initialization walk rewrites every set.
A shadow-memory probe on a copy of the RTL over all eleven runs saw such words written and never read outside the bypass.
runs/signoff.csv now holds this run's figures.
