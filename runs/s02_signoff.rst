Whole sign-off run on the channel-spine layout
==============================================

The run reads the layout of r02 (RTL of the freeze, flow of commit ``328c306``), with ``signoff run signoff/frome_sf.toml -j 8 --record`` from a clean work tree at commit ``1745da5``.
It gave ``SIGNOFF PASS frome_sf: 27 passed`` in 21 minutes.
The lock check had nothing to compare in that work tree, so it was run alone from the main checkout (``--only lock``), and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - s01 (builder's tree)
     - s02 (channel spines)
   * - setup slack, func
     - +62.2 ps SS, +268.8 ps FF
     - +63.1 ps SS, +203.0 ps TT, +273.8 ps FF
   * - setup slack, shift
     - +692.7 ps SS
     - +705.3 ps SS
   * - hold slack
     - +9.7 ps FF, +30.9 ps SS
     - +10.3 ps FF, +17.7 ps TT, +29.8 ps SS
   * - mean clock latency at SS, skew, port skew
     - 283.8 ps, 21.9 ps, 9.1 ps
     - 259.7 ps, 19.5 ps, 8.2 ps
   * - mean clock latency at FF
     - not recorded
     - 158.7 ps
   * - clock slew at TT
     - 24.3 ps (limit 60)
     - 24.4 ps (limit 60)
   * - placed cells, cell area, utilization
     - 53,788, 8,082 um2, 54.9%
     - 53,611, 8,067 um2, 54.9%
   * - wire
     - 475,953 um
     - 476,633 um, 61,245 um of it on M6 and 29,650 um on M7
   * - DRC, LVS, router violations
     - clean (77 of 384 windows), clean, 0
     - clean (77 of 384 windows), clean, 0
   * - power, static IR drop
     - 72.5 mW, 0.79%
     - 72.7 mW, 0.79% on VDD (at SRAM 7), 0.60% on VSS
   * - coverage, mutants
     - 100% lines, 99.5% branches, 27 of 30 and 18 of 20
     - the same

The worst setup path is still the SRAM read of bank 2 into ``result_sig_index`` (+63.1 ps at SS), and the worst hold is a scan shift between response entries at FF (+10.3 ps).

.. code-block:: text

   setup/func/SS  0.063078 ns, g_bank[2].u_bank.u_sram.u_ram/rd_out[126] to g_bank[2].u_bank.result_sig_index[5]$_SDFF_PP0_/D
   hold/func/FF   0.010326 ns, u_response.g_entry[3].bits[12]$_DFF_P_/QN to u_response.g_entry[9].bits[14]$_DFFE_PP_/SI
   port_skew/func/SS/clk  0.008164 ns (at most 0.0625), 0 of 1571 port registers over
   drop/VDD       0.78714 % (at most 3), 5.51 mV at g_bank[7].u_bank.u_sram.u_ram (224.414, 113.184)

The project's own checks on the same layout all passed: ``make clock-check`` (56.4 ps spread and 286.7 ps insertion on ``clk`` in both modes), ``make scan-shift`` (8 chains), ``make four-state`` (824 cycles), ``make slvt-share`` (0 of 53,611), ``make utilization`` (54.9%) and ``make trace-match`` (10 runs).

Left open, as in s01:

* The five mutant survivors (bank 3's walker end, bank 3's SRAM write enable stuck at 1, one signature OR input, and the reset conditions of two bank registers) have no test that catches them yet.
* The IR drop is fed at the M9 pin shapes, SRAM timing and power rest on its typical view, and DRC is sampled on 77 windows, with 50,644 markers of rules that stock blocks also break not judged.
