Runs
====

One row per run of the flow that decided something.
Slack is setup at SS from the last stage's own report: with ideal clocks and estimated parasitics for placement runs, and with the tree and extracted parasitics for routed runs.
Hold, overflow and DRC are measured only once a run reaches the clock tree and routing.
Cells are placed standard cells without taps and end caps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - SIG_BITS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
   * - :doc:`p01_first_placement`
     - before ``6d8ed46``
     - 512
     - placement and repair
     - -27.0
     - -1,255.9
     - not run
     - not run
     - not run
     - 52,604
     - 8,170
     - 53.5%
   * - :doc:`p02_signature_size`
     - ``e1aa545``
     - 384
     - placement and repair
     - +96.8
     - 0
     - not run
     - not run
     - not run
     - 50,755
     - 7,856
     - 52.6%
   * - :doc:`p03_outline`
     - ``c8e64ab``
     - 320
     - placement and repair
     - +95.8
     - 0
     - not run
     - not run
     - not run
     - 47,898
     - 7,435
     - 52.2% at the floorplan, 53.1% placed
   * - :doc:`r01_first_route`
     - ``219f335``
     - 320
     - routed, final database and GDS
     - +49.3 at SS
     - 0
     - +27.9 at SS, +9.6 at FF
     - 0
     - 0 router violations
     - 53,788
     - 8,082
     - 54.9%
   * - :doc:`s01_signoff`
     - ``219f335`` layout
     - 320
     - whole sign-off run, SIGNOFF PASS
     - +62.2 at SS (sign-off)
     - 0
     - +9.7 at FF
     - 0
     - DRC and LVS clean
     - 53,788
     - 8,082
     - 54.9%
   * - :doc:`r02_clock_trunk`
     - ``328c306`` flow, RTL ``219f335``
     - 320
     - routed with channel spines and the trunk on M6 and M7
     - +51.9 at SS
     - 0
     - +30.6 at SS, +10.8 at FF
     - 0
     - 0 router violations
     - 53,611
     - 8,067
     - 54.9%
   * - :doc:`s02_signoff`
     - r02 layout, ``1745da5``
     - 320
     - whole sign-off run, SIGNOFF PASS
     - +63.1 at SS (sign-off)
     - 0
     - +10.3 at FF
     - 0
     - DRC and LVS clean
     - 53,611
     - 8,067
     - 54.9%
   * - :doc:`i01_supply_feed`
     - r02 layout, trial feeds before ``bbce1d7``
     - 320
     - static drop only, five feeds
     - not run
     - not run
     - not run
     - not run
     - not run
     - 53,611
     - 8,067
     - 54.9%
   * - :doc:`s03_signoff`
     - r02 layout, ``bbce1d7``
     - 320
     - whole sign-off run with the bump feed, SIGNOFF PASS
     - +63.1 at SS (sign-off)
     - 0
     - +10.3 at FF
     - 0
     - DRC and LVS clean
     - 53,611
     - 8,067
     - 54.9%
   * - :doc:`r03_root_delay`
     - ``8bd91d8`` flow, RTL ``fd587a4``
     - 320
     - routed with two root delay buffers ahead of the tree
     - +45.2 at SS
     - 0
     - +31.5 at SS, +10.9 at FF
     - 0
     - 0 router violations
     - 54,022
     - 8,098
     - 55.0%
   * - s04 (in :doc:`r03_root_delay`)
     - r03 layout, ``fbfcbf4``
     - 320
     - logic, timing, layout and decks only, all passed
     - +56.9 at SS (sign-off)
     - 0
     - +10.0 at FF
     - 0
     - DRC and LVS clean
     - 54,022
     - 8,098
     - 55.0%
   * - :doc:`s05_signoff`
     - r03 layout, ``24dcfe1``
     - 320
     - whole sign-off run, SIGNOFF PASS
     - +56.9 at SS (sign-off)
     - 0
     - +10.0 at FF
     - 0
     - DRC and LVS clean
     - 54,022
     - 8,098
     - 55.0%
   * - :doc:`e01_eco_patch`
     - r03 layout, ECO RTL of ``00098a6``
     - 320
     - ECO patch derivation and one routed trial; not closed
     - +45.3 at SS (trial, wrong patch)
     - 0
     - +10.9 at FF (trial)
     - not run
     - 0 router violations (trial)
     - 252-cell proved patch, over the budget of 200
     - not run
     - not run
   * - :doc:`e02_eco_layout`
     - r03 layout, ``f622a81``
     - 320
     - ECO stage on the routed base: patch of 80 cells moving the commit masks, 93 cells added, none moved
     - +45.2 at SS
     - 0
     - +31.5 at SS, +10.9 at FF
     - 0
     - 0 router violations
     - 54,115
     - 8,109
     - 55.02%
   * - s06 (in :doc:`e02_eco_layout`)
     - ECO layout of ``5e269c7``
     - 320
     - whole ECO sign-off run, stopped after 13 minutes with four failures (placement, bench file, frozen list, port buffers)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 54,139
     - not read
     - not read
   * - s07 (in :doc:`e02_eco_layout`)
     - e02 layout, ``f622a81``
     - 320
     - whole ECO sign-off run, 28 checks passed, record failed for want of the ECO's row
     - +51.2 at SS (sign-off)
     - 0
     - +10.0 at FF
     - 0
     - DRC and LVS clean
     - 54,115
     - 8,109
     - 55.02%
   * - :doc:`s08_release`
     - r03 and e02 rebuilt in a clean clone, ``68ccb05``
     - 320
     - ``make signoff``: both layouts rebuilt, SIGNOFF PASS on both configurations, every own check on both layouts
     - +56.9 base, +51.2 ECO at SS (sign-off)
     - 0
     - +10.0 at FF, both
     - 0
     - DRC and LVS clean
     - 54,022 and 54,115
     - 8,098 and 8,109
     - 54.99% and 55.02%
   * - s09 (in :doc:`s08_release`)
     - r03 and e02, ``68ccb05``
     - 320
     - ``signoff run --release`` on both configurations, SIGNOFF PASS
     - +56.9 base, +51.2 ECO at SS (sign-off)
     - 0
     - +10.0 at FF, both
     - 0
     - DRC and LVS clean
     - 54,022 and 54,115
     - 8,098 and 8,109
     - 54.99% and 55.02%
   * - :doc:`h01_hold_classes`
     - r03 layout rebuilt at ``68ccb05``
     - 320
     - hold cells of release 1.0 classed by path: 3,641 (ports 1,902, SRAM pins 1,174, shift 367, across gates 198)
     - +45.2 at SS
     - 0
     - +31.5 at SS, +10.9 at FF
     - 0
     - 0 router violations
     - 54,022
     - 8,098
     - 54.99%
   * - :doc:`h02_repair_order`
     - trials on ``27e59c3``
     - 320
     - hold repair first, HB cells, no padding over the margin, scan order by arrival; best routed trial t15 with 1,352 hold cells
     - +55.7 at SS (t15)
     - 0
     - +5.3 at FF (t15), under the margin
     - 0
     - 0 router violations
     - not read
     - not read
     - not read
   * - :doc:`h03_port_delay`
     - trials on ``27e59c3``, flow of ``298e8fb`` with LVT hold cells
     - 320
     - port delay ahead of the input buffers; clock offsets dropped; best flow run 1,187 hold cells
     - +45.0 at SS
     - 0
     - +10.1 at FF
     - 0
     - 0 router violations
     - not read
     - not read
     - not read
   * - :doc:`h04_rvt_hold_cells` (r04)
     - ``2bd5fef``
     - 320
     - routed with RVT hold cells, 1,046 hold cells; release 1.1 base
     - +50.4 at SS
     - 0
     - +30.0 at SS, +10.1 at FF
     - 0
     - 0 router violations
     - 51,549
     - 7,876
     - 54.36%
   * - :doc:`e03_eco_layout`
     - r04 layout, ``2bd5fef``
     - 320
     - ECO stage on r04: 82 cells added (8 flops, 73 gates, 1 hold cell), none moved
     - +42.7 at SS
     - 0
     - +30.0 at SS, +10.1 at FF
     - 0
     - 0 router violations
     - 51,631
     - 7,885
     - 54.39%
   * - :doc:`s10_release_1_1`
     - r04 and e03, ``2bd5fef``
     - 320
     - whole sign-off runs with ``--record``, SIGNOFF PASS on both
     - +56.8 base, +49.5 ECO at SS (sign-off)
     - 0
     - +8.1 base, +7.5 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,549 and 51,631
     - 7,876 and 7,885
     - 54.36% and 54.39%
   * - s11 (in :doc:`s10_release_1_1`)
     - r04 and e03 rebuilt in a clean clone, ``3a4b26f``
     - 320
     - ``make signoff``: both layouts rebuilt byte for byte, SIGNOFF PASS on both configurations, every own check on both layouts
     - +56.8 base, +49.5 ECO at SS (sign-off)
     - 0
     - +8.1 base, +7.5 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,549 and 51,631
     - 7,876 and 7,885
     - 54.36% and 54.39%
   * - s12 (in :doc:`s10_release_1_1`)
     - r04 and e03, ``3a4b26f``
     - 320
     - ``signoff run --release`` on both configurations, SIGNOFF PASS
     - +56.8 base, +49.5 ECO at SS (sign-off)
     - 0
     - +8.1 base, +7.5 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,549 and 51,631
     - 7,876 and 7,885
     - 54.36% and 54.39%
   * - :doc:`s13_release_1_2`
     - r04 and e03 rebuilt in a clean clone, ``97d52d2``
     - 320
     - ``make signoff``: both layouts rebuilt byte for byte, SIGNOFF PASS on both configurations with the faults, every own check on both layouts
     - +56.8 base, +49.5 ECO at SS (sign-off)
     - 0
     - +8.1 base, +7.5 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,549 and 51,631
     - 7,876 and 7,885
     - 54.36% and 54.39%
   * - s14 (in :doc:`s13_release_1_2`)
     - r04 and e03, ``97d52d2``
     - 320
     - ``signoff run --release`` on both configurations, SIGNOFF PASS
     - +56.8 base, +49.5 ECO at SS (sign-off)
     - 0
     - +8.1 base, +7.5 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,549 and 51,631
     - 7,876 and 7,885
     - 54.36% and 54.39%
   * - :doc:`t01_900_placement`
     - release 1.2's netlists under the 900 MHz SDC, flow of ``e39fb4c``
     - 320
     - placement and repair, base and ECO netlists
     - -52.0 base, -22.9 ECO netlist
     - -749.6 and -149.7
     - not run
     - not run
     - not run
     - 49,327 and 48,225
     - 7,577 and 7,483
     - 53.5% and 53.3%
   * - :doc:`t02_900_closure` (p01 to p09s52)
     - ``daa01e0`` to ``162be6a``
     - 320
     - routed base layouts and ECO stages at 900 MHz: SLVT, synthesis at 1.111 ns, setup margin, root delay, useful skew (dropped), the order FIFO and response queue changes, release 1.2's pins, tree skew bound
     - +4.2 (p01) to +46.9 (p09) at SS (flow)
     - 0 in the routed runs but p03c and p08
     - +9.6 to +10.2 at FF (flow)
     - 0
     - 0 router violations
     - 50,726 to 52,010
     - not compared
     - 54.48% to 54.53% (p07, p09 and their ECOs)
   * - r05 and e04 (in :doc:`t02_900_closure`)
     - ``1734113``
     - 320
     - base and ECO layouts of release 2.0, built to the 900 MHz SDC
     - +43.4 base, +32.0 ECO at SS (flow)
     - 0
     - +10.0 at FF (flow)
     - 0
     - 0 router violations
     - 51,719 and 51,811
     - 7,907 and 7,919
     - 54.45% and 54.49%
   * - :doc:`s15_release_2_0`
     - r05 and e04, ``1734113``
     - 320
     - whole sign-off runs with ``--record`` of all four configurations, SIGNOFF PASS; every own check on both layouts at both grades
     - +41.0 and +180.0 base, +38.7 and +177.7 ECO at SS, at 900 and 800 MHz (sign-off)
     - 0
     - +5.8 base, +5.7 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,719 and 51,811
     - 7,907 and 7,919
     - 54.45% and 54.49%
   * - s16 (in :doc:`s15_release_2_0`)
     - r05 and e04 rebuilt in a clean clone, ``fe169c8``
     - 320
     - ``make signoff SIGNOFF_FLAGS=--release``: both layouts byte for byte, three configurations SIGNOFF PASS and every own check; ``frome_sf_900_eco`` killed for memory, then SIGNOFF PASS at ``--release`` by hand in the same clone
     - +41.0 and +180.0 base, +38.7 and +177.7 ECO at SS (sign-off)
     - 0
     - +5.8 base, +5.7 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,719 and 51,811
     - 7,907 and 7,919
     - 54.45% and 54.49%
   * - :doc:`s17_release_2_0_order`, c23
     - r05 and e04 rebuilt in a clean clone, ``d4d3905``
     - 320
     - ``make signoff SIGNOFF_FLAGS=--release`` in the order by memory: both layouts byte for byte, four configurations SIGNOFF PASS and every own check, 79.6 minutes, machine peak 43.0 GiB
     - +41.0 and +180.0 base, +38.7 and +177.7 ECO at SS (sign-off)
     - 0
     - +5.8 base, +5.7 ECO at FF
     - 0
     - DRC and LVS clean
     - 51,719 and 51,811
     - 7,907 and 7,919
     - 54.45% and 54.49%
   * - :doc:`x01_spare_cells`
     - ``7845ce9``, release 2.0's netlist
     - 320
     - routed base with 41 spare groups; hold-count fails at 1,373
     - +16.8
     - 0
     - +10.1 at FF
     - 0
     - 0 router violations
     - 52,564
     - 8,020
     - 54.77%
   * - :doc:`x02_spare_base`, s09
     - ``ca0608d``, ``SPARES=1``
     - 320
     - routed spare base with kept nets, 46 groups of 961 spares in 103.1 um2, and its ECO (184 instances)
     - +56.2
     - 0
     - +7.2 at FF
     - 0
     - 0 router violations
     - 52,527
     - 8,022
     - 54.78%
   * - :doc:`x03_metal_stage`, m09b and em09b
     - ``ca0608d`` and the mapping passes, ``SPARES=1``
     - 320
     - metal steppings on s09 and its ECO layout: 190 spares taken, none added or moved, proved equal to the patched RTL
     - -7.0 (base), -129.9 (ECO)
     - not read
     - not read
     - 0
     - 0 router violations
     - as s09
     - as s09
     - as s09
   * - :doc:`x02_spare_base`, e11
     - ``1b079b6``
     - 320
     - ECO layout on s09 with its new flops on the leaves nearest the ECO region: 184 instances, clk window 287.6 to 343.1 ps
     - +39.2 (``thread_epoch``)
     - 0
     - +6.9 at FF
     - 0
     - 0 router violations
     - 52,711
     - 8,042
     - 54.83%
   * - :doc:`x03_metal_stage`, em11
     - ``1b079b6``
     - 320
     - ECO metal stepping on e11: the same 190 spares, none added or moved, proved equal to the patched RTL
     - -133.5
     - -1,836.7
     - +6.6 at FF
     - 0
     - 0 router violations
     - as e11
     - as e11
     - as e11
   * - :doc:`s18_release_2_1`, c28
     - s09, e11, m09b and em11 rebuilt in a clean clone, ``1b079b6``
     - 320
     - ``make signoff SIGNOFF_FLAGS=--record`` in two parts: four layouts byte for byte, SIGNOFF PASS on the four base and ECO configurations and on ``frome_sf_900_metal`` and ``frome_sf_metal``, ``frome_sf_900_eco_metal`` SIGNOFF OPEN on its pending setup, ``frome_sf_eco_metal`` FAIL on the design check's 13 bench runs alone; every own check of the four layouts passes
     - +48.5 base, +49.8 ECO, +22.4 base stepping, -102.7 ECO stepping at SS, 900 MHz (sign-off)
     - not read
     - +5.0 base, +5.0 ECO stepping at FF
     - 0
     - DRC and LVS clean
     - 52,527 and 52,711
     - 8,022 and 8,042
     - 54.78% and 54.83%
   * - :doc:`x04_metal_timing`, start
     - ``dd99330``, ``SPARES=1``
     - 320
     - both metal steppings on the layouts rebuilt after ``9926252``: 190 spares taken, none added or moved, proved equal to the patched RTL
     - -46.0 (base), -167.6 (ECO)
     - -143.6 (base), -2,514.7 (ECO)
     - +7.1 base, +4.3 ECO stepping at FF
     - 0
     - 0 router violations
     - as their bases
     - as their bases
     - as their bases
   * - :doc:`x04_metal_timing`, 3b
     - ``63113d3``, ``SPARES=1``
     - 320
     - both metal steppings with late cells moved onto their way and long new nets driven by x2 spares or spare buffers: 195 and 202 spares taken, none added or moved, proved equal to the patched RTL
     - +1.2 (base), -117.4 (ECO)
     - 0 (base), -1,865.2 (ECO)
     - +7.1 base, +4.4 ECO stepping at FF
     - 0
     - 0 router violations
     - as their bases
     - as their bases
     - as their bases
   * - :doc:`s19_release_2_2`, r06
     - ``dd99330``, ``SPARES=1 THREADS=4``
     - 320
     - base with spares on the mended RTL: 42 groups, 909 spares, 969 hold cells, clk window 279.1 to 326.1 ps
     - +46.2
     - 0
     - +7.1 at FF
     - 0
     - 0 router violations
     - 52,095
     - 7,988
     - 54.68%
   * - :doc:`s19_release_2_2`, e12
     - ``dd99330``, ``SPARES=1 THREADS=4``
     - 320
     - ECO layout on r06: 158-cell patch, 182 instances, none moved, proved equal to the patched RTL
     - +30.6 (``thread_epoch``)
     - 0
     - +4.3 at FF
     - 0
     - 0 router violations
     - 52,277
     - 8,007
     - 54.74%
   * - :doc:`s19_release_2_2`
     - r06, e12, m12 and em12 rebuilt in a clean clone, ``b6102a8``
     - 320
     - ``make signoff SIGNOFF_FLAGS=--record``, first two pairs: four layouts byte for byte, SIGNOFF OPEN on ``frome_sf_900``, ``frome_sf``, ``frome_sf_900_eco`` and ``frome_sf_eco``, each on the pending round figure alone; the metal pairs and the run's own checks not reached, every own check passing in the work tree
     - +49.4 base, +45.1 ECO at SS, 900 MHz (sign-off)
     - not read
     - +5.4 base, +2.1 ECO at FF
     - 0
     - DRC and LVS clean
     - 52,095 and 52,277
     - 7,988 and 8,007
     - 54.68% and 54.74%
   * - :doc:`s20_release_2_2_whole`
     - r06, e12, m12 and em12 rebuilt in a clean clone, ``7c3bff0``
     - 320
     - ``make signoff SIGNOFF_FLAGS=--record``, one whole run: four layouts byte for byte, SIGNOFF OPEN on all eight configurations, each on the pending list alone, and every own check of the four layouts passing
     - +49.4 base, +45.1 ECO, +21.4 base stepping, -93.1 ECO stepping at SS, 900 MHz (sign-off)
     - not read
     - +5.4 base, +2.1 ECO, +5.4 base stepping, +1.9 ECO stepping at FF
     - 0
     - DRC and LVS clean
     - 52,095 and 52,277
     - 7,988 and 8,007
     - 54.68% and 54.74%
   * - :doc:`s22_release_2_3`
     - r06, e12, m12 and em12 kept by make's stamps in a clean clone of ``ee5d640``
     - 320
     - ``make signoff SIGNOFF_FLAGS=--record`` with the bench's new figures, the own checks beside it: SIGNOFF PASS on 7 configurations, SIGNOFF OPEN on ``frome_sf_900_eco_metal`` on its pending row alone, every own check of the four layouts passing
     - +49.4 base, +45.1 ECO, +21.4 base stepping, -93.1 ECO stepping at SS, 900 MHz (sign-off)
     - not read
     - +5.4 base, +2.1 ECO, +5.4 base stepping, +1.9 ECO stepping at FF
     - 0
     - DRC and LVS clean
     - 52,095 and 52,277
     - 7,988 and 8,007
     - 54.68% and 54.74%

Verification runs
-----------------

Runs of the bench and of the own checks that changed no layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - :doc:`v01_meetings`
     - bench of ``c76e9af``
     - the meeting counts of the base and ECO benches
     - 27 meetings, each reached at least ten times, 11 of them by directed cases
   * - :doc:`v02_slot_rule`
     - bench of ``c76e9af``
     - the issue slot rule in every run, and the trace digests recorded from the RTL of ``fd587a4``
     - 11 runs pass; 320 undetermined requests in ``+test=signature``, 15 settled in ``+test=scrub``, none elsewhere; 9 digests moved
   * - :doc:`m01_mutants`
     - ``26d3019``
     - coverage and mutants, default draw and seeds 2 and 3, both revisions
     - 100% of lines and branches; 30 of 30 and 18 of 20 (base), 30 of 30 and 19 of 20 (ECO) in the default draw; every survivor answered by a test or by simulation
   * - :doc:`f01_check_faults`
     - ``82b9899`` to ``d698603``
     - each own check on a damaged input, as sign-off faults
     - every check fails on its fault; 8 base entries in 469 s, 6 ECO entries in 199 s
   * - :doc:`ms01_sig_off_rtl`
     - ``d3bc563`` to ``cf5f28d``
     - the metal steppings' RTL patch on both revisions: synthesis, proof, unit cases and the spare-cell cone
     - both steppings synthesize (45,873 and 46,453 cells), prove equal to their RTL and pass the unit cases; the cone is 228 spare cells with one flop
   * - :doc:`v03_metal_bench`
     - bench of ``160d14d``, RTL of ``d3bc563``
     - the metal steppings' cases, port traces against their revisions, a fault, coverage and mutants, at both grades
     - 92 of 92 cases and every revision run the same at the ports but for the ID read, on both steppings; 7 of 7 points on the new lines; 23 of 23 mutants killed on each
   * - :doc:`v04_mends`
     - RTL ``9926252``, bench of ``22b922a``
     - the three mends' cases on the mended RTL and on RTL with each defect, the ECO and metal benches rebased, and the trace digests recorded again
     - each case fails on its defect and passes on the mended RTL; ``round_cycles`` 2.023 with six events, ``snoop_latency`` 6; 11 digests moved, all by the ready mend from cycle 528, the ring run also by the busy mend and the reset run by the shift mend
   * - :doc:`c30_ci_coverage`
     - ``4810497`` and ``a67225b``
     - sign-off's coverage of the base in ``make bench`` and of the ECO and both metal steppings at 900 MHz in ``make patched-coverage``, and CI on two cut design files
     - 100% of lines and branches on all four, on both commits; 755 s added to CI on ``4810497``, ``make patched-coverage`` 821 s on ``a67225b``; CI stopped in ``make bench`` and in ``make patched-coverage`` on 89.32% and 89.048% of branches
   * - :doc:`v05_bench_figures`
     - bench of ``49fb0fd``, RTL of ``9926252`` and of ``3df3498``
     - the round figure as the worst span between the workload's events and the latency from the valid's rise, on the frozen RTL, on the RTL before the ready mend and on a bench copy without issue-cycle valids
     - ``round_cycles`` 2.000 on the frozen RTL and on the ECO and both steppings' RTL, 3.059 before the ready mend (first ready in a conflict cycle); ``snoop_latency`` 7 (6 from acceptance); the latency run fails with every valid in a conflict cycle; the eleven digests unchanged
