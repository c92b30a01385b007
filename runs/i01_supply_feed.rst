Supply feed for the static drop
===============================

Sign-off's static drop in s01 and s02 fed each supply over its whole M9 pins, so every M9 strap was an ideal source along its full length.
That shows only the drop below M9 (0.79% on VDD), and judges no real feed.
These runs fed the same r02 layout at discrete points instead, with ``signoff run ... --only ir`` and the configuration's ``[power] sources`` changed, at TT with the workload's activity and 6 mW for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - feed
     - VDD
     - VSS
     - worst place
   * - every M9 strap along its length (s02)
     - 0.79%
     - 0.60%
     - SRAM 7 (VDD)
   * - both ends of each M9 strap, at the die's north and south edges (22 points a net)
     - 4.43%
     - 2.32%
     - SRAM 0 (VDD)
   * - one point a bump, bumps on every second strap of a net and every 50 um along it, VDD and VSS rows 25 um apart (15 points a net)
     - 3.90%
     - 3.77%
     - SRAM 0 (VDD), SRAM 7 (VSS)
   * - as above, every fourth strap and every 100 um (6 and 8 points)
     - 12.99%
     - 5.58%
     - SRAM 2 (VDD), SRAM 7 (VSS)
   * - as the 50 um array, each bump a 16 um pad fed at 9 points 2 um apart along its strap (135 points a net)
     - 2.12%
     - 2.01%
     - SRAM 0 (VDD), SRAM 7 (VSS)

.. code-block:: text

   strap ends   fail drop/VDD: 4.4291 % (at most 3), 31 mV at g_bank[0].u_bank.u_sram.u_ram (10.52, 113.184)
   50 um, pads  drop/VDD: 2.117 % (at most 3), 14.8 mV at g_bank[0].u_bank.u_sram.u_ram (10.52, 113.184)
                drop/VSS: 2.0067 % (at most 3), 14 mV at g_bank[7].u_bank.u_sram.u_ram (224.414, 113.184)

The drop gathers along the M9 straps, whose 1.6 um width gives about 0.25 ohm per um at sign-off's sheet resistance, and the SRAMs draw most of the current (66.3 of the 72.7 mW).
With the strap ends as the only feed, the drop rises from about 9 mV at the south edge to 31 mV in the middle of the SRAM row.
A single point per bump adds the spreading resistance of the thin strap around it, which the pad's length takes away.

We take the 50 um array of 16 um pads as the feed, because the cluster's bumps stand over the block and a pad joins its strap along its whole width.
The cluster's bump map is not known to the block, so the integration notes state this feed as what the block needs.
The configuration's ``[power]`` block is written by ``make feed-points`` from the final DEF, which keeps every point at least 0.5 um inside its strap, so the top VSS row has 6 points a pad (120 points for VSS), and run s03 judges it.
Not tried: a denser or wider M8 and M9 grid, which stands for the cluster's and is not the block's to choose.
