Whole sign-off run with the bump feed and the signature run
===========================================================

The run reads the r02 layout again, with ``signoff run signoff/frome_sf.toml -j 8 --record`` from a clean work tree at commit ``bbce1d7``.
Two things changed since s02: the static drop is fed at the bump pads of i01 rather than over every M9 strap, and the bench has the ``+test=signature`` run.
It gave ``SIGNOFF PASS frome_sf: 27 passed`` in 23 minutes, and the lock check, run alone from the main checkout, passed.

.. list-table::
   :header-rows: 1

   * - figure
     - s02
     - s03
   * - static drop, VDD and VSS
     - 0.79%, 0.60% (every M9 strap)
     - 2.12%, 2.01% (135 and 120 bump-pad points)
   * - bench runs, items
     - 10, 14 items
     - 11, 15 items, 8.6 s of RTL simulation
   * - gate-level runs
     - 20
     - 22
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - setup, hold, latency, skew, power
     - +63.1 ps, +10.3 ps, 259.7 ps, 19.5 ps, 72.7 mW
     - the same

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1172 s
           note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 120 points of power.sources
   drop/VDD  2.117 % (at most 3), 14.8 mV at g_bank[0].u_bank.u_sram.u_ram (10.52, 113.184)
   drop/VSS  2.0109 % (at most 3), 14.1 mV at g_bank[7].u_bank.u_sram.u_ram (224.414, 113.184)

Mutant survivors
----------------

The signature run catches the mutant that stuck one signature OR input at 0: the first error is an INVAL answered with aborted ``11111011`` where ``11111111`` is due.
The four that remain were traced in the mutated netlist and found to change nothing that the interface lets the bench see.

* Bank 3's walker end with ``update_walk`` stuck at 0 ends a scrub pass one cycle early, and only when bank 3 is the last bank to finish.
  A begin may then be granted one slot earlier, but the interface fixes only the bounds of the grant (refused under 512 cycles, granted within 17,420).
  A trial with bank 3 kept busy granted a begin 8,678 cycles after the end instead of 8,686, within the bounds.
* Bank 3's SRAM write enable stuck at 1 writes the old write-back data into each set that is read, but each read is followed by its own write-back of that set three cycles later, and a read in between takes the write-back register through the bypass.
* Bank 6's ``update_valid`` and bank 4's ``busy_count`` with their reset condition stuck differ only in the first cycles of a reset, where nothing is written, and the initialization walk after every reset clears both.
  Trials with eight resets under load on those banks kept every port trace.

So these are listed as equivalent at the ports, not caught.
Not run here: the mutant draws of other seeds.
