First placement at full size
============================

The first synthesis of the whole RTL (``SIG_BITS`` = 512) gave 49,107 cells, 9,990 flops and 115 clock gates.
The outline was set for 52% with scan twins (235 x 156.5 um), and the flow ran through global placement, detailed placement and repair at SS with ideal clocks.
The RTL was the working copy just before the front end, conflict stage and response queue were committed, so this run cannot be repeated exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 52,604 (8,170 um2)
   * - WNS / TNS at SS
     - -26.97 ps / -1,255.9 ps (-101.95 ps after global placement alone)
   * - slew misses
     - 20,096, all on the unbuffered ``scan_en``

Every failing path started at ``snp_rsp_ready``, which arrives 680 ps into the cycle:

.. code-block:: text

   snp_rsp_ready (in)                              691.27
   ... 9 XOR/NAND levels, 2 full adders ...
   u_response.free_places[3]$_SDFF_PP0_/D         1209.88   slack -26.97
   u_response.g_entry[8].bits[7]$_DFFE_PP_/D      1207.77   slack -25.21

The response queue gated the size of the beat with ready and then fed it into the free-place sum and into the shift distance of every entry.
We changed the queue so that both next states are formed from registered state and ready only picks between them.
The ports are unchanged cycle by cycle (a side-by-side simulation over 2,000,000 cycles against the old module).
The next run (p02) has no path from ``snp_rsp_ready`` among its worst.

The cell count was 10% over the planned 48,000, which the signature size corrects in p02.
