Faults in the own checks
========================

Each own check of ``make checks``, ``make scan-shift`` and ``make eco-checks`` was run on one damaged input, to see that it fails and says why.
``tests/faults/damage.py`` damages one file of the built layouts, the trace reference or the ECO's patched RTL, one fault per subcommand.
It writes the damaged file beside the original and renames it over it, so that a copy sharing files with the signed-off build leaves the build alone.
The damage follows what is there rather than fixed values.
The trace fault flips the first digit of whatever digest is recorded first, and the hold and ECO budget faults read their goals from ``scripts/checks.mk`` and the flow settings and add cells to one over them.

The faults stand as ``[[fault]]`` entries of ``signoff/frome_sf.toml`` and ``signoff/frome_sf_eco.toml``, so that every whole sign-off run plants each one in a copy of the project and its build, runs the make target on a clean copy, where it must pass, and on the damaged copy, where it must fail and print the message.
All ran on the signed-off layouts r04 (:doc:`h04_rvt_hold_cells`) and e03 (:doc:`e03_eco_layout`), at ``THREADS=3``.

Runs
----

* f01a: every own check on the clean build, target by target, in the worktree at ``cdb79f1``.
  All passed, and the trace match noted that the bench sources differ from those the reference was recorded with while every digest matched.
  The trace match took 233 s, the ECO bench 320 s, the floorplan checks 28 and 23 s, and each other check 20 s or less.
  The ECO's equivalence ran with ``make equiv BUILD_DIR=build/eco`` and ``-o build/eco/synth.v``, so that the signed-off synthesis was kept.
* f01b: ``signoff run signoff/frome_sf.toml --only faults -j 3``, with the configuration of ``82b9899``.
  The faults check passed 8 of 8 in 469 s.
* f01c: the same on the ECO configuration, with both bench faults in every run.
  It passed 7 of 8 in 790 s.
  The proof fault did not fail, because make kept the proof's last result, so its command now removes that result first.
* f01d: the same with the reverted commit order at a release only, 7 of 7 in 832 s.
* f01e: the same with both bench faults at a release only, the configuration of ``f60471e``, 6 of 6 in 178 s.
* f01f: trials on damaged copies under ``build/faults``, with the targets pointed at them, for the messages below and for a register fault of the equivalence proof.
* f01g: the ECO configuration once more after the merge with the new bench, with the two bench faults taken out and the proof fault matched on our own summary line, 6 of 6 in 199 s.

The faults
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message seen
     - sign-off fault
   * - ``trace-match``
     - the first recorded digest with its first digit moved on by one
     - ``trace-match: FAIL 1 of 11 runs differ: test=workload,seed=1``
     - ``trace_digest``, 235 s
   * - ``four-state``
     - the ``u_conflict.tx_committed[0]`` register loads its own output in place of its next state, so it never leaves its unknown start
     - ``FOUR-STATE FAIL: 821 unknown samples, readys high at cycle 525``
     - ``register_without_reset``, 2 s
   * - ``slvt-share``
     - every third LVT cell of the final netlist swapped for its SLVT twin
     - ``slvt-share: FAIL 16825 SLVT of 51549 standard cells, 32.6%, limit 25%``
     - ``slvt_cells``, 1 s
   * - ``utilization``
     - every fourth standard cell of the final DEF placed twice
     - ``utilization: FAIL 59.94% ..., target 52% +/- 3``
     - ``cells_placed_twice``, 6 s
   * - ``clock-check``
     - twenty times the wire resistance on the clock leaf net of ``g_bank[0].u_bank.slot_tag[20]``, one of the latest sinks, in the SPEF
     - ``clock-check func: FAIL clk skew 97.3 ps over 80; clk insertion 378.8 ps over 350``, the same in mode shift
     - ``skewed_clock_leaf``, 7 s
   * - ``hold-count``
     - 155 more hold cells in the final netlist and a repair step of +155 in the route log, 1,201 in all
     - ``hold-count: FAIL 1201 hold-repair instances, over the goal of 1200``
     - ``hold_cells_over_goal``, 1 s
   * - ``check-floorplan`` (routed base)
     - pin ``snp_req_valid`` moved from the west edge to the east edge of the final DEF
     - ``FAIL pin_sides: ... wrong: snp_req_valid (east 234.97 51.28 M4)``
     - ``moved_pin``, 25 s
   * - ``scan-shift``
     - the scan input of the middle flop of chain 0 (position 621 of 1,242) tied low
     - ``chain 0: 1242 flops, 1258 bits compared, 943 wrong`` and ``SCAN-SHIFT FAIL 1 of 8 chains``
     - ``cut_scan_chain``, 2 s
   * - ``eco-layout-checks``
     - every third LVT cell of the ECO's final netlist swapped for SLVT
     - ``slvt-share: FAIL 16852 SLVT of 51631 standard cells, 32.6%``
     - ``eco_slvt_cells``, 10 s
   * - ``eco-layout-checks``
     - every fourth standard cell of the ECO's final DEF placed twice
     - ``utilization: FAIL 59.96% ..., target 52% +/- 3``
     - ``eco_cells_placed_twice``, 15 s
   * - ``eco-floorplan``
     - the SRAM of bank 2 moved 2.16 um east in the ECO's final DEF
     - ``FAIL sram_pairs: pairs back to back, gaps 2.234 0.074 0.074 um``, with ``halo_cells`` and ``halo_rows``
     - ``moved_sram``, 26 s
   * - ``eco-count``
     - 119 cells added to the ECO's final DEF, so that 201 cells are added against the budget of 200
     - ``eco-count: FAIL 201 cells added; 201 cells added, moved, resized and removed, over the budget of 200``
     - ``cells_over_budget``, 20 s
   * - ``eco-equiv-final``
     - the output buffer of ``tx_committed[0]`` in the ECO's routed netlist swapped for an inverter
     - ``equivalence of build/eco/6_final.v: exit 1``, the proof's verdict a difference
     - ``inverted_output``, 113 s with the synthesis that the copy repeats
   * - ``eco-prove`` (the routed-netlist proof of ``eco-final``)
     - an inverter added before the D input of ``u_conflict.snoop_first[0]``, one of the ECO's new flops
     - ``eco_patch: the netlists differ: 1 changed register inputs``
     - ``inverted_register_input``, 19 s
   * - ``eco-trace-compare``
     - the ECO's recall address inverted while no response is valid, in the patched RTL
     - ``first differs in cycle 1 (snp_rsp_recall_addr), which is not the pulse of a snoop meeting its thread's commit``
     - no, 365 s by hand
   * - ``eco-bench``
     - the ECO's ``commit_first`` reverted to ``commit_now``, so that the commit wins again
     - ``the eco run failed its own checks`` and ``eco-bench: FAIL 1 of 1 runs: test=commit_order,seed=1``
     - no, 370 s by hand

The times are those of the damaged copy's build and command, copying apart, from f01b and f01e, and from f01c and f01d for the two bench faults.
Each command runs once more on a clean copy before its fault, so the faults add 469 s to a whole run of the base configuration and 199 s to one of the ECO configuration (f01b, f01g).
The trace match fault takes 466 s of the base's share, since the bench is built in both copies.

What is not an entry
--------------------

* The two ECO bench faults (``python3 tests/faults/damage.py eco-commit-order`` and ``eco-recall-address``) are run by hand and are no entries.
  Each builds the bench on both revisions in the clean copy and then in the damaged one, so each adds about thirteen minutes to the ECO's run (790 s with both in f01c, 832 s with one in f01d).
  Both fail ``eco-bench`` and ``eco-trace-compare`` alike, since the two targets run the same comparison on different runs.
  The reverted commit order makes the race run fail its own checks in the trace comparison, and the changed recall address differs from cycle 1 of every run, the commit-order run among them.
  We found no fault in the patched RTL that only one of the two targets catches.
  The ECO bench itself runs in every whole run as signoff's ``bench`` check, and the three ECO mutants that survived earlier draws are now caught there (:doc:`m01_mutants`).
* The equivalence of the ECO's routed netlist is not tested with the register fault of ``eco-prove``.
  With an inverter before ``u_conflict.snoop_first[0]``, the proof ended INCONCLUSIVE after 1,237 s, its search for a relation between the registers out of budget (f01f).
  That fails ``eco-equiv-final``, as a proof without a verdict should, but it costs twenty minutes, so the entry inverts an output instead, which the proof rejects in 84 s.
* ``make checks`` and ``make eco-checks`` are not entries as a whole, but each of their steps is.
  The copy holds the final layouts without the synthesized netlist and the flow's stamps, so make would rebuild the base layout from synthesis before a floorplan check or the routed-netlist proof.
  The entries therefore take the final files as they stand with ``make -o``.
  Since a sub-make does not inherit ``-o``, the ECO's floorplan entry runs ``check-floorplan`` with the settings of ``eco-floorplan``.
* The four-state, clock and scan steps of ``eco-layout-checks`` run the base's scripts on the ECO's files.
  The two ECO layout entries fail that target through its SLVT and utilization steps, and the base's entries cover the other scripts.

Every check failed on its bad input and passed on the clean copy, and no check script had to be changed.
