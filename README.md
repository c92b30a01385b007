# Frome-SF

Frome-SF is the snoop filter slice of one server core cluster of four cores with two threads each.
It records which L1 data caches hold each line and which lines are in each thread's transactional read and write sets, answers the mesh stop's snoops with the holders and the transactions that the snoop aborts, and recalls lines when a fill takes a valid victim.
It is built flat in ASAP7 with eight `fakeram_256x128` tag SRAMs and about 48,000 standard cells, in two speed grades, 900 MHz and 800 MHz (SS, 0.63 V, 100 C), which share one layout of each revision.

![Routed base layout of run r06, clock wires only, with a yellow box around each spare group](doc/img/frome_sf_routed.png)

The picture is the routed base layout of run r06, the base of releases 2.2 and 2.3, with only its clock wires drawn and a yellow box around each of its 42 spare groups (`make readme-picture`): the eight SRAMs in four facing pairs along the north edge, the trunk from the northeast pin along the north edge, a spine down each pair channel and the leaf trees over the logic in the southern band; the spare groups over that band, denser over the conflict stage in its middle, and three for the CSRs in the channel between the second and third SRAM pair.
Release 2.0's picture, of run r05 without spares, and release 2.1's, of run s09, are in their commits.

## Status

Frome-SF has two revisions with the same ports, pins and outline, which differ only in how a commit meets a snoop that aborts its thread in the same conflict cycle (*Frome-SF interface*, section Commit against a snoop).
In the base revision the commit wins; in the ECO revision the snoop wins when it was accepted in the commit's sampling cycle or earlier.

**Release 2.0 (`fe169c8`) is the current release, the last with SIGNOFF PASS on every configuration; it has the three defects that release 2.2 mends.** Release 2.3, on main, is release 2.2's RTL and layouts, with the bench's throughput and latency figures measured as the requirements state them. One whole `make signoff` run (s22) gives SIGNOFF PASS on seven of the eight configurations and SIGNOFF OPEN on `frome_sf_900_eco_metal`, on its pending setup row alone, with every own check passing. That configuration cannot pass the release bars while the row stands, and no configuration was run under them, so release 2.3 is not signed off (see Open items).

### Release 2.3, candidate

Release 2.3 changes the bench's two figures and nothing else; RTL, constraints, flow, layouts and limits are release 2.2's (v05).

* `round_cycles` is the rate of the worst span of rounds between the throughput run's six events (two begins, two commits, and pauses of two and three cycles), each span starting with the first round after the event's slot. A rate lost after an event shows in it, while the slot that a wire or a pause takes by the interface does not. The run still fails if its 256 measured rounds take more than two cycles a round and one slot for each event (they take 518 cycles, against 524). The figure reads 2.000 on every configuration, and 3.059 on the RTL before the ready mend.
* `snoop_latency` counts from the cycle in which `snp_req_valid` rose with nothing ahead of the snoop, over valids that rise in issue cycles and in conflict cycles, and reads 7 (6 from acceptance).

The port traces did not move, and the eleven recorded digests stand.
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of `ee5d640`, whose build folder was a copy of s20's, kept the four layouts of release 2.2 by make's stamps (their DEFs byte for byte those of s20), ran the eight configurations on them, and every own check of the four layouts ran beside it in the same clone (s22): `frome_sf_900`, `frome_sf`, `frome_sf_900_eco`, `frome_sf_eco`, `frome_sf_900_metal`, `frome_sf_metal` and `frome_sf_eco_metal` are SIGNOFF PASS, and `frome_sf_900_eco_metal` is SIGNOFF OPEN on its pending setup row alone, with every other check passing; every own check passed at both grades.
The ECO metal stepping misses setup at 900 MHz by 93.1 ps on `thread_epoch` after eight stage attempts, each on a different cause (x03, x04), and passes at 800 MHz.

Release 2.3 carries release 2.2's mends. Simulation showed three defects in the RTL of every revision and stepping, which the RTL of `9926252`, the new RTL freeze, mends (v04):

* Every request ready is now low in issue cycles, so requests are accepted in conflict cycles alone (*Frome-SF interface*, section Timing of the wires). A port whose ready had been held for a begin or commit, or whose source had paused, took its next request in an issue cycle, where in-order issue put it in a slot of its own, and the slice ran at 3 to 5 cycles a round for as long as every port kept offering. Now such a port loses its own slot alone.
* STATUS shows a thread as busy from the cycle after its transaction ends, where it read neither active nor busy for one cycle.
* No tag SRAM is written in shift mode, and the SRAM model stops its write-back check from a shift until the next walk, since on the netlists the shifted state writes in the first cycles of the resets that follow.

The bench follows the interface's acceptance rule, and each defect has a case that fails without its mend: the throughput run measures its rounds across two begins, two commits and two source pauses, the ring run reads STATUS around sixteen rounds of transaction ends, and the reset run enters shift mode from random traffic.
The interface now also gives the first walker slot of every scrub pass, which the RTL already kept, so no run leaves a request's issue cycle undetermined.
Every trace digest was recorded again from the frozen RTL.

The four layouts are built at four threads, at which they repeat exactly, as release 2.1's were: the base r06 with its spare groups, the ECO revision on it (e12), and the metal stepping of each (m12 on r06, em12 on e12), by `make final`, `make eco-final`, `make metal-final` and `make eco-metal-final`.
The metal stage now drives the long new nets of late chains from x2 spares or spare buffers and moves late cells onto their way (x04).
A clean clone rebuilt all four layouts byte for byte those of s19 (s20).

| target | specification | base, 900 MHz | base, 800 MHz | ECO, 900 MHz | ECO, 800 MHz | run |
|---|---|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns) or 800 MHz (1.25 ns) at SS, port budgets in ps | setup +49.4 ps, hold +5.4 ps over all modes and corners | setup +188.4 ps, hold +5.4 ps | setup +45.1 ps, hold +2.1 ps; `thread_epoch` +30.6 ps, `tx_committed` +60.7 ps, `snoop_first` +63.5 ps by the flow's timer | setup +184.1 ps, hold +2.1 ps | s22 |
| clock skew and insertion | 80 ps, 270 to 350 ps at SS in both modes, spare flops as sinks | every `clk` sink between 279.1 and 326.1 ps (`make clock-check`) | the same layout | 279.1 to 326.1 ps | the same layout | s22 |
| outline, SRAMs and pins | release 1.2's | as release 1.2 (`make floorplan-reference`) | the same layout | the same | the same layout | s22 |
| size, hold cells | about 48,000 cells, at most 1,200 hold cells | 45,879 synthesized cells, 52,095 routed with the 909 spares, 969 hold cells | the same layout | 182 of 200 ECO instances, none moved; 970 hold cells | the same layout | s22 |
| utilization, SLVT share | 52% +/- 3 and under 55% with the ECO at 200 instances, at most 25% SLVT | 54.68%, 1.4% SLVT | the same layout | 54.74%, 1.5% SLVT | the same layout | s22 |
| static IR drop, power | 3% per rail | 2.39%, 81.77 mW (estimate: typical SRAM view) | 2.12%, 72.81 mW | 2.39%, 81.79 mW | 2.12%, 72.83 mW | s22 |
| throughput, snoop latency | 2 cycles a round, at most 7 cycles | `round_cycles` 2.000, the worst span between six events; `snoop_latency` 7 from the valid's rise | the same, bench at 1.25 ns | the same | the same | s22, v05 |
| function | the revision's | trace match on the digests of the frozen RTL and freeze comparison, 11 of 11 runs; equivalence of the routed netlist | the same, bench at 1.25 ns | 109 commit-order cases and the base runs compared; equivalence of the routed netlist | the same, bench at 1.25 ns | s22 |
| coverage, mutants | 90% of lines and branches | lines 100%, branches 100%; mutants 30 of 30 and 18 of 20 | the same | lines 100%, branches 100%; mutants 29 of 30 (mutant 13's proofs stopped at their CPU limits) and 18 of 20 | the same | s22 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | s22 |

| target | specification | base stepping, 900 MHz | base stepping, 800 MHz | ECO stepping, 900 MHz | ECO stepping, 800 MHz | run |
|---|---|---|---|---|---|---|
| core clock | as its revision's | setup +21.4 ps, hold +5.4 ps over all modes and corners | setup +160.4 ps, hold +5.4 ps | setup -93.1 ps on `thread_epoch`, open (pending); hold +1.9 ps | setup +45.9 ps, hold +1.9 ps | s22 |
| new paths, flow's timer at SS | | `thread_epoch` +1.2 ps, `tx_abort_cause` +11.3 ps, `tx_abort` +54.2 ps | 139 ps more on each | `thread_epoch` -117.4 ps, `tx_abort_cause` -81.7 ps, `tx_committed` -78.7 ps, `tx_abort` -35.4 ps, `snoop_first` +63.7 ps | 139 ps more on each | x04 |
| metal and vias alone | no instance added, removed, moved, resized or swapped, fill as it was; base layers, pins, outline and clock tree frozen | 0 instances changed (`make metal-count`); sign-off's frozen check: no change to base layers, pins, outline or clock tree | the same layout | the same | the same layout | s22 |
| function | the revision's with SIG_OFF, ID 0x5F02 | equivalence of the routed netlist with the patched RTL's synthesis; 92 SIG_OFF cases; the revision's 11 runs with the same port traces but for the ID read | the same, at 1.25 ns | the same, 12 ECO runs | the same, at 1.25 ns | s22 |
| spares taken | at most half of each type in reach | 195 (189 gates, 5 spare buffers and the SIG_OFF flop on a free-running `clk` leaf) | the same layout | 202 (189 gates, 12 spare buffers and the flop) | the same layout | x04 |
| clock window, utilization, hold cells | as the revision's | 279.1 to 326.9 ps; 54.68%; 969 | the same layout | 279.1 to 326.9 ps; 54.74%; 970 | the same layout | s22 |
| static IR drop, power | 3% per rail | 2.39%, 81.77 mW | 2.12%, 72.81 mW | 2.39%, 81.80 mW | 2.12%, 72.84 mW | s22 |
| coverage, mutants | 90% of lines and branches | lines 100% (743), branches 100% (215); mutants 29 of 30 (mutant 13's proofs stopped at their CPU limits) and 17 of 20 | lines 100% (743), branches 100% (215); mutants 29 of 30 (mutant 13's proofs stopped at their CPU limits) and 17 of 20 | lines 100% (753), branches 100% (219); mutants 29 of 30 (mutant 13's proofs stopped at their CPU limits) and 17 of 20 | lines 100% (753), branches 100% (219); mutants 30 of 30 and 17 of 20 | s22 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, on the pending list alone (slack) | SIGNOFF PASS | s22 |

**The spare plan.**
The spare stage (`flow/spares.tcl`) places 42 groups, 909 cells in 96.8 um2, in the free sites of the detailed placement, so that no cell moves; every input is tied, every output open, every cell fixed.
A group holds NAND2, NOR2, AOI21, OAI21, AO22 and XOR2 gates, inverters and buffers at x1 and x2 and a scan flop; the nine groups over the cells of the update merge's kept nets hold the change's cone twice over.
The spare flops (45) hang on free-running `clk` leaves alone, in the `clk` chains in falling clock arrival; none is on `ring_clk`.
Synthesis keeps the nets of `metal/hooks.txt` whole, so that a metal change can join the update merge, the snoop and early aborts and causes, the lookup enables, the CONTROL write and the CSR read multiplexer there.

| region | groups | cells | area | spare flops | reach (within 20 um of the region's cells) | farthest cell from a group |
|---|---|---|---|---|---|---|
| update merge (kept nets) | 9 | 477 | 43.7 um2 | 9 | 536 gates, 16 flops | 6.9 um |
| thread registers | 4 | 52 | 6.3 um2 | 4 | 602 gates, 22 flops | 9.3 um |
| CSRs | 3 | 42 | 5.8 um2 | 6 | 33 gates, 6 flops | 5.6 um |
| banks' result logic, south of the SRAMs | 6 | 78 | 9.4 um2 | 6 | 613 gates, 24 flops | 46.1 um |
| conflict stage | 11 | 143 | 17.3 um2 | 11 | 745 gates, 35 flops | 18.0 um |
| front end | 1 | 13 | 1.6 um2 | 1 | 646 gates, 26 flops | 15.8 um |
| logic band grid | 8 | 104 | 12.6 um2 | 8 | | |
| all | 42 | 909 | 96.8 um2 | 45 | every point of the logic band within 22.9 um of a group, 95% within 16.6 um | |

By type: INVx1 168, INVx2 96, OAI21x1 114, AOI21x1 69, NAND2x1 60, NOR2x1 60, AO22x1 42, XOR2x2 42, NAND2x2 42, NOR2x2 42, BUFx2 42, BUFx4 9, AOI22x1 18, OAI22x1 18, SDFHx1 45, and 42 tie cells (`make spare-report`, s20).
The change built alone from those types (`make metal-cone`, 190 cells to a 200 ps period) needs at most half of each type within reach of the 344 cells on its kept nets and of the CSRs: 65 of 151 INVx1, 28 of 79 INVx2, 39 of 97 OAI21x1, 16 of 52 AOI21x1, 11 of 43 NOR2x1, 10 of 43 NAND2x1, 9 of 18 OAI22x1, 6 of 18 AOI22x1 and one of 28 flops.

**What a later metal change can use.**
After the base stepping 672 spares stay free: INVx1 107, INVx2 64, OAI21x1 75, AOI21x1 53, NAND2x1 52, NOR2x1 49, AO22x1 40, XOR2x2 42, NAND2x2 38, NOR2x2 41, BUFx2 41, BUFx4 5, AOI22x1 12, OAI22x1 9 and 44 free-running scan flops; after the ECO stepping 665, with INVx1 113, INVx2 58, BUFx2 36 and BUFx4 3 and the rest as the base stepping's; on the base or ECO revision all 867 gates and flops are free.
A change joins the logic at nets that the routed netlist holds: the kept nets above, register outputs, and any other net whose function is unchanged.
`make metal-cone` counts a change's cells by type, `make spare-report` sets them against the spares in reach, and `flow/metal.tcl` maps, wires and routes it, with `make metal-checks` and the frozen and equivalence checks of sign-off after it.

### Release 2.2, candidate

Release 2.2 (`5768fff`) has the RTL, layouts and own checks of release 2.3, and its bench measured the two figures as the run's whole span and from acceptance: `round_cycles` 2.023 (518 cycles for 256 rounds with the six events' slots), which stood on the pending list, and `snoop_latency` 6. Its whole `make signoff` run gave SIGNOFF OPEN on all eight configurations, each on the pending list alone, with every own check passing (s20). Its README, with the tables of each layout and grade, is in that commit.

### Release 2.1, candidate

Release 2.1 (`b8d36f8`) designed spare cells into the base layout and made the signature-off change (CONTROL bit 2, *Frome-SF interface*, section Signature off, ID 0x5F02) on each revision's routed database in metal and vias alone, on the RTL of `fd587a4` with the three defects above.
Its layouts were s09 (base, 961 spares in 46 groups), e11 (ECO), m09b and em11 (steppings), and `make signoff SIGNOFF_FLAGS=--record`, run in two parts, gave SIGNOFF PASS on the base and ECO at both grades (setup +48.5 and +49.8 ps at 900 MHz, hold +5.0 ps) and on the base stepping at 900 MHz (+22.4 ps), SIGNOFF OPEN on the ECO stepping at 900 MHz (-102.7 ps, pending), and failed one check each on the two 800 MHz steppings, which passed when run alone (s18).
It was never run under the release bars.
Its README, with the tables of each layout and grade, is in that commit.

### Release 2.0

Release 2.0 is signed off on both revisions at both speed grades at commit `fe169c8`, and stays buildable from it; on later commits `make final SPARES=0 THREADS=8` and the ECO on it give its layouts byte for byte.
It adds a 900 MHz speed grade (1.111 ns at SS) in release 1.2's outline, SRAM placement, pins and ports, with the port budgets of the 800 MHz part in picoseconds, so that the cluster's top takes either grade without change.
One layout of each revision, built to the 900 MHz constraints, is signed off under the 900 MHz limits and, unchanged, under the 800 MHz limits (`signoff/frome_sf_900.toml`, `signoff/frome_sf.toml` and their ECO twins).
Release 1.2's netlist placed at 1.111 ns missed by 52.0 ps on the mesh stop inputs alone (t01).
Two cycle-exact RTL changes take the late snoop handshakes off their long paths: the order FIFO is worked out for both values of the snoop request's handshake, and the response queue's entry clocks open on either next state's load, so that `snp_rsp_ready` selects data only (t02).
Setup repair may swap combinational cells to SLVT, the root delay chain is sized to centre the clock window, every signal pin is placed where release 1.2 has it, and the ECO stage buffers the patch's far loads and repairs the patch's own cells.
The trace match on the locked digests holds at 1.25 ns, and at 1.111 ns the work tree's RTL gives the same port traces as the frozen RTL of `fd587a4` in all eleven runs (`make freeze-compare`).
Whole runs of all four configurations gave SIGNOFF PASS, with every own check passing on both layouts at both grades (s15).
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of `fe169c8` rebuilt both layouts byte for byte and passed three of the four configurations under the release bars with every own check; the fourth, `frome_sf_900_eco`, was killed when the machine ran out of memory with the base's own checks beside it, and passed under the release bars when run again by hand in the same clone (s16).
CI passed in 40.2 minutes.
Later commits measure each step's memory and pair each ECO run with a base run of the other grade, since two ECO runs side by side fill the machine: `make signoff SIGNOFF_FLAGS=--release` in a clean clone of `d4d3905`, whose default build is release 2.0's, then rebuilt both layouts byte for byte and gave SIGNOFF PASS on all four configurations with every own check, in one run of 79.6 minutes at a machine peak of 43.0 GiB (s17).

| target | specification | base, 900 MHz | base, 800 MHz | run |
|---|---|---|---|---|
| core clock | 900 MHz (1.111 ns) or 800 MHz (1.25 ns) at SS, port budgets in ps | setup +41.0 ps, hold +5.8 ps over all modes and corners (worst path allows 1.070 ns, about 935 MHz) | setup +180.0 ps, hold +5.8 ps | s15 |
| ring clock, crossings | 200 MHz, crossings bounded to one core period | met (bound 1.111 ns) | met (bound 1.25 ns) | s15 |
| scan shift | 100 MHz | met in mode `shift`; all eight chains shift (`make scan-shift`) | met in mode `shift` | s15 |
| clock skew and insertion | 80 ps, 350 ps at SS, matched to the L2's 350 ps | every `clk` sink at SS between 285.2 and 344.8 ps in both modes (`make clock-check`, window 270 to 350 ps); sign-off's skew 24.8 ps, mean arrival 307.3 ps | the same layout and window | r05, s15 |
| outline and pins | release 1.2's outline, SRAM placement and pins | 235.008 x 157.680 um (37,056 um2), 8 SRAMs and 475 pins as in release 1.2 (`make floorplan-reference`) | the same layout | s15 |
| size | about 48,000 cells | 46,449 synthesized cells; 51,719 routed, 855 of them hold cells (goal at most 1,200) | the same layout | s15 |
| utilization, SLVT share | 52% +/- 3, at most 25% SLVT | 52.5% at the floorplan, 54.45% routed; 1,986 SLVT cells, 3.8% | the same layout | r05, s15 |
| static IR drop, power | 3% per rail, 6.75 mW per SRAM at 900 MHz, 6 mW at 800 MHz | 2.38% (16.6 mV), 81.25 mW (estimate: typical SRAM view) | 2.12% (14.8 mV), 72.53 mW | s15 |
| throughput, snoop latency | a round of 2 cycles, at most 7 cycles | `round_cycles` 2.000, `snoop_latency` 7, bench at 1.111 ns | the same, bench at 1.25 ns | s15 |
| function | cycle-exact RTL changes | trace match on the locked digests at 1.25 ns and freeze comparison at 1.111 ns, 11 of 11 runs each; equivalence of the final netlist | equivalence of the final netlist | s15 |
| coverage, mutants | 90% of lines and branches | 100% and 100%; mutants 30 of 30 and 19 of 20 | the same | s15 |
| sign-off | SIGNOFF PASS | whole run with `--record`, and `--release` in a clean clone, as one whole `make signoff` | the same | s15, s16, s17 |

| target | ECO, 900 MHz | ECO, 800 MHz | run |
|---|---|---|---|
| core clock | setup +38.7 ps, hold +5.7 ps over all modes and corners (worst path allows 1.072 ns) | setup +177.7 ps, hold +5.7 ps | s15 |
| ECO on the routed base | 92 cells added (8 flops, 74 gates, 2 hold cells, 8 buffers beside base drivers of far patch loads), none moved, resized or removed (`make eco-count`: 92 of 200); frozen ports, pins, outline, placement and clock tree | the same layout | e04, s15 |
| conflict loop | `thread_epoch` +32.0 ps, `tx_committed` +49.5 ps, `snoop_first` +43.8 ps at SS by the flow's timer (the base leaves +175.0 and +437.5 ps) | the same paths with 139 ps more | e04 |
| function | the routed netlist proved equal to the patched RTL; 109 of 109 commit-order cases (`make eco-bench`); ten base runs identical on both revisions and the race run first differs at a snoop meeting its commit (`make eco-trace-compare`), at either grade's period | the same | s15 |
| clock skew and insertion | every `clk` sink at SS between 285.2 and 344.9 ps in both modes; sign-off's skew 24.9 ps, mean arrival 307.5 ps | the same layout | e04, s15 |
| utilization, IR drop, power | 54.49% routed, 3.9% SLVT; 2.38%, 81.28 mW | 2.12%, 72.56 mW | s15 |
| coverage, mutants | 100% of lines and branches; mutants 30 of 30 and 18 of 20 | the same | s15 |
| sign-off | whole run with `--record`, and `--release` in a clean clone, as one whole `make signoff` (s16 repeated the 900 MHz run by hand after the machine ran out of memory) | the same | s15, s16, s17 |

The sign-off figures at every corner and mode, and the own checks' results, are in s15.

### Release 1.2

Release 1.2 stays buildable from its commit, `97d52d2`.
It keeps the RTL (frozen at `fd587a4`), constraints, flow and ECO patch of release 1.1, and `make signoff` rebuilt both layouts byte for byte those of r04 and e03 (s13).
It closes the bench's open verification items.
The bench's cycle model applies the issue slot rule of *Frome-SF interface* (section Timing of the wires) in every run, with the response queue's room and each bank's walker, and checks every end pulse and snoop response at its cycle (design review E1, v02).
Directed cases cover a wire in the first reset cycles (E3) and an EVICT against a commit with either thread number (E4).
Every run counts the meetings that the interface resolves, and each is reached at least ten times (v01).
Every survivor of the mutant draws of release 1.1 is caught, two more draws ran on both revisions, and each of their survivors is caught or shown by simulation to change no port (m01).
Every own check was seen to fail on a damaged input, and 14 of these faults run in every whole sign-off run (f01).
`make signoff` in a clean clone gave SIGNOFF PASS on both configurations with every own check passing (s13), and `signoff run --release` gave SIGNOFF PASS on both (s14).

| figure | release 1.1 | release 1.2 | run |
|---|---|---|---|
| cycle model of the bench | slot rule in exact-timing mode only, a per-bank bound elsewhere | slot rule in every run; 320 requests undetermined in `+test=signature`, 15 in `+test=scrub` settled at the ports, none in the other runs | v02 |
| directed cases | E3 and E4 not covered | E3 in `+test=reset` (four rounds), E4 in `+test=race` (both thread numbers, all eight threads), on both revisions (design review E3, E4) | s13 |
| commit-order cases (ECO bench) | 94, 27 decided by the revision | 109, 27 decided by the revision | m01 |
| meetings counted | none | 27, each reached at least ten times | v01 |
| coverage | 100% of lines, 99.5% of branches | 100% of lines and branches | m01 |
| mutants, default draw | base 28 of 30 and 18 of 20, ECO 28 of 30 and 19 of 20 | base 30 of 30 and 18 of 20, ECO 30 of 30 and 19 of 20 | m01 |
| mutants, seeds 2 and 3 | not run | 29 of 30 and 19 of 20 in each, on both revisions | m01 |
| own checks seen to fail | some, by hand | all, 8 base and 6 ECO sign-off faults (469 s and 199 s of a run) | f01 |
| bench simulation, all runs | about 7 s | about 10 s | v02 |

The layout figures below are those of release 1.1 (s10), which s13 read again on the same files; only power moved, with the workload run's stimulus.

| target | specification | base revision, releases 1.1 and 1.2 | run |
|---|---|---|---|
| core clock | 800 MHz at SS | setup slack +56.8 ps, hold +8.1 ps over all modes and corners (sign-off) | s10 |
| ring clock, crossing | 200 MHz, crossings bounded to 1.25 ns | met in the same run | s10 |
| scan shift | 100 MHz | met in the same run (mode `shift`), and all eight chains shift (`make scan-shift`) | s10, r04 |
| clock skew and insertion | 80 ps, 350 ps at SS, matched to the L2's 350 ps | every `clk` sink at SS between 281.5 and 339.8 ps, 58.3 ps apart, in both modes (`make clock-check`, window 270 to 350 ps); sign-off's skew 19.7 ps, mean arrival 306.5 ps | r04; s10 |
| die area | at most 37,057 um2 | 37,056 um2 (235.008 x 157.680 um) | s10 |
| size | about 48,000 cells | 48,784 placed cells without tree, hold and scan-stitch buffers; 51,549 routed, 1,046 of them hold cells | r01, r04 |
| utilization, SLVT share | 52% at RTL freeze, at most 25% SLVT | 52.4% at the floorplan, 54.36% routed; no SLVT cell | p03, r04 |
| static IR drop | 3% per rail, 6 mW per SRAM | 2.11% on VDD, 2.01% on VSS, fed at bump pads every 50 um on the M9 straps (estimate: typical SRAM view) | s10 |
| throughput, snoop latency | a round of 2 cycles, at most 7 cycles | `round_cycles` 2.000, `snoop_latency` 7 | s10 |
| equivalence | final netlist equal to the RTL | equiv and rtl pass | s10 |
| coverage, mutants | 90% of lines and branches | 100% of lines and branches; mutants 30 of 30 and 18 of 20 in the default draw, 29 of 30 and 19 of 20 with seeds 2 and 3, every survivor changing no port (release 1.1: 99.5% of branches, 28 of 30 and 18 of 20) | m01 |
| sign-off | SIGNOFF PASS | whole run from `make signoff` in a clean clone and `--release` | s13, s14 |

| target | ECO revision, releases 1.1 and 1.2 | run |
|---|---|---|
| function | the patched RTL proved equal to its synthesis, and the ECO's routed netlist to the patched RTL (equivalence checker); 109 of 109 commit-order cases pass on each revision, 27 of them decided by the revision (94 in release 1.1) (`make eco-bench`); ten base runs give identical port traces on both revisions and the race run first differs at a snoop meeting its thread's commit (`make eco-trace-compare`) | e03 |
| ECO on the routed base | 82 cells added (8 flops, 73 gates, 1 hold cell), none moved, resized or removed (`make eco-count`: 82 of 200); the frozen check holds ports, pins, pin order, outline, placement and clock tree, with the 8 new flops as new clock sinks | e03, s10 |
| core clock | setup slack +49.5 ps, hold +7.5 ps over all modes and corners (sign-off) | s10 |
| conflict loop | every group of thread registers keeps at least 80 ps of setup at SS (195.7 ps before) and 16 ps of hold at FF | e03 |
| clock skew and insertion | every `clk` sink at SS between 281.5 and 342.0 ps in both modes (`make clock-check`); sign-off's skew 22.2 ps, mean arrival 306.5 ps | e03, s10 |
| utilization | 54.39% routed, inside the band of 52% +/- 3 | e03 |
| static IR drop, power | 2.11%, 72.5 mW (estimate: typical SRAM view; 72.6 mW in release 1.1, whose workload run drew other stimulus) | s13 |
| coverage, mutants | 100% of lines and branches; mutants 30 of 30 and 19 of 20 in the default draw, 29 of 30 and 19 of 20 with seeds 2 and 3 (release 1.1: 99.5% of branches, 28 of 30 and 19 of 20) | m01 |
| protocol models | `pipeline_eco` (4.0 M states) and `pipeline_base` pass, and a wrong flop rule fails (`make model`) | `24dcfe1` |
| sign-off | whole run from `make signoff` in a clean clone and `--release`: SIGNOFF PASS | s13, s14 |
| hand-off views | LEF, Liberty at SS, TT and FF, SDC per mode, netlist, SPEF and GDS (`make views-eco`) | e03 |

### Release 1.1

Release 1.1 stays buildable from its commit, `3a4b26f`, where `make signoff` rebuilt the r04 base and e03 ECO layouts and gave SIGNOFF PASS on both (s11), as did `signoff run --release` (s12).
It kept the RTL, the placement and the clock structure of release 1.0 and cut the base's hold-repair instances from 3,641 to 1,046 (`make hold-count`, goal at most 1,200), with input ports padded once ahead of their input buffers, hold repair ahead of setup repair with the library's RVT hold cells, scan chains in falling clock arrival, and one hold round on extracted wires (*Frome-SF design plan*, section Hold repair; runs h01 to h04).
Its bench ran the slot rule only in exact-timing mode, and E3 and E4 had no directed case.

Release 1.1 against release 1.0 (sign-off figures of s05, s07 and s10; cell counts from the final netlists):

| figure | 1.0 base (r03) | 1.1 base (r04) | 1.0 ECO (e02) | 1.1 ECO (e03) |
|---|---|---|---|---|
| hold-repair instances | 3,641 | 1,046 | 3,654 | 1,047 |
| standard cells, routed | 54,022 | 51,549 | 54,115 | 51,631 |
| cell area | 8,098.3 um2 | 7,875.5 um2 | 8,109.1 um2 | 7,885.3 um2 |
| utilization, routed | 54.99% | 54.36% | 55.02% | 54.39% |
| power | 72.78 mW | 72.53 mW | 72.80 mW | 72.55 mW |
| wire length | 478.1 mm | 493.7 mm | 480.3 mm | 495.9 mm |
| setup slack at SS | +56.9 ps | +56.8 ps | +51.2 ps | +49.5 ps |
| hold slack at FF | +10.0 ps | +8.1 ps | +10.0 ps | +7.5 ps |

Release 1.1 closes the hold-repair goal and drops the utilization waiver of the ECO layout.
The base's final netlist now holds RVT cells, the hold cells alone, so a top that reads it needs the kit's RVT buffer Liberty (*Frome-SF integration notes*, section Views).

### Release 1.0

Release 1.0 stays buildable from its commit, `68ccb05`, where `make signoff` rebuilt the r03 base and e02 ECO layouts and gave SIGNOFF PASS on both (s08), as did `signoff run --release` (s09).
Its base had setup +56.9 ps at SS and hold +10.0 ps at FF, 54,022 routed cells with 3,641 hold cells, 54.99% utilization and 72.8 mW; its ECO added 93 cells and had setup +51.2 ps and hold +10.0 ps, at 55.02% utilization under a waiver of the band (s05, s07, e02).

### Open items

Each with its cause:

* Release 2.3 is not signed off: `frome_sf_900_eco_metal` is SIGNOFF OPEN on its pending setup row and cannot pass the release bars while the row stands, and no configuration was run under the release bars. One whole `make signoff` run gives SIGNOFF PASS on the other seven configurations, with every own check passing (s22).
* The ECO metal stepping misses setup at 900 MHz by 93.1 ps on `thread_epoch` (sign-off's timer), and `frome_sf_900_eco_metal` stands on its pending row; at 800 MHz it passes. Eight stage attempts each fixed a different cause: the cone alone, mapping in signal order, dense spare groups at the kept nets, the cone built to a period, passes toward nearer spares (x03), and on r06 x2 spares and spare buffers on the long new nets and late cells moved onto their way (x04). What limits it is the crossing of about 40 um from the kept `update_sig_mask` nets, driven in the northeast of the update merge, to the early aborts, which the spare chain takes after the kept net settles near 920 ps, followed by the ECO's own commit logic, about 115 ps more than the base's, to `thread_epoch`. Upper-layer routes of the new nets were judged to save about 5 ps a crossing and were not tried.
* CI builds and checks all four layouts at four threads, the count at which they repeat, and runs sign-off's coverage of the base, the ECO revision and both steppings (c30). `.ci/run` in a clean clone of `8de9fb8` with an empty HOME passed in 73.3 minutes, run under `nice` beside `make signoff` and other runs, and CI took 110 minutes on `5768fff`, over the 20 minutes aimed at; it was not timed on a quiet machine.
* The hold-cell count of a new tree moves by hundreds (563 to 1,310 in the spare trials; 969 on r06 against 616 on s09), mostly on the SRAM write pins and the input ports, whose margin sits within a few ps of the repair's; the SRAM clocks are already at the window's floor (x02).
* The ECO's patch script reads the base netlist's structure, and on the spare bases it needed the ECO's nets kept and counterexamples from its proof before its patch was proved (158 cells and 182 instances on r06, against 92 on release 2.0's base).
* The change's cone is built without its inputs' arrival times, and the metal stage judges a spare by distance and by its own timer on placement parasitics.
* Sign-off reads hold at FF of +5.4 ps on the base, +2.1 ps on the ECO layout, +5.4 ps on the base stepping and +1.9 ps on the ECO stepping, under the 7 ps to which the flow repairs the spare base; the target (hold met with 8 ps of uncertainty) is met.
* Release 2.0's hold slack at FF is +5.8 ps at sign-off (ECO +5.7 ps), under the 10 ps repair margin that the flow's own timing reaches.
* Most hold cells stay on the SRAM write-data pins: the SRAM's view asks 50 ps of hold at every corner, and the clock window of 270 to 350 ps leaves the SRAM clocks little room ahead of the write-data registers (h03). The tree's skew bound trades them against the window: at 45 ps the base took 1,444 hold cells, at 52 ps 855 (t02).
* The root delay chain aims the window's centre by an estimate at the tree stage; r06's window of 279.1 to 326.1 ps keeps 9.1 ps above the floor and 23.9 ps under the ceiling.
* The ECO stage buffers far loads of the patch beside their base drivers, outside the ECO region, and the patch script is tied to the structure of the netlist it patches: on a netlist synthesized at 1.25 ns its proof failed at two ends (t02).
* The SRAM model knows a shift by its clock, whose tester cycles are at least three times the shortest that it has seen, since it cannot see `scan_en`; the reset synchronizers are plain two-flop chains, so on the netlists the shifted state runs for up to two cycles after a shift before the reset takes hold, and the model does not judge those writes.
* Surviving mutants that change no port and no SRAM pin (lost resets of a bank's `update_valid`, `busy_count` or `write_valid`, a signature clock gate on the inverted clock, a one-stage ring acknowledge synchronizer, the snoop queue's head loaded while empty) were answered by simulation on release 1.2's RTL (m01); the default draws on the mended RTL leave the same two (a bank's `update_valid` and `busy_count`) on every configuration (s22). On both metal steppings a lost reset of the CSRs' `count_enable` also survives, which no test answers and no simulation has yet shown to change no port (s22). Sign-off sets aside one more on every configuration, the response queue's entry 1 loaded in every cycle (`option_load[1]` held at 1), which the bench does not catch and no test yet answers. A `snoop_first` mutant of thread 4 alone would survive the ECO's commit-order cases. On five configurations (the ECO revision at both grades, the base stepping at both grades and the ECO stepping at 900 MHz) sign-off counts mutant 13 (`order[24]` stuck at 1 in the order FIFO's read) as surviving, because both of its proofs stopped at their CPU limits of 20 and 29 s with empty logs (s22), where the same check proved it equivalent on the other three configurations in that run and, on the same RTL, on six configurations in s20; no test can catch an equivalent mutant, so none was added.
* `make trace-match` runs the work tree's RTL against the digests recorded from the frozen RTL of `9926252` at 1.25 ns, and `make freeze-compare` runs it beside that RTL at 1.111 ns; neither runs the final netlists, which run the bench in sign-off's gate-level simulation (pass and fail, not traces). The freeze comparison runs the ECO's patched bench as the base revision, because only that bench writes port traces.
* The meeting counters do not count a wire in the first two cycles of `rst_n` low, nor a snoop held past a commit, on their own; the E3 cases and the ECO's commit-order cases set those up (v01). Three meetings are reached exactly ten times, the bench's floor (v04).
* The two ECO bench faults take about thirteen minutes each and are run by hand, not in every sign-off run (f01). The 900 MHz configurations carry no faults of their own, since every own check has its fault in the 800 MHz configurations.
* The static drop rests on an assumed bump map, SRAM timing and power on its typical-only view, and one SPEF serves every corner. Sign-off's DRC runs its deck on 77 of the die's 384 windows, which it draws.
* The partition hashes are linear, so each line shares all four signature indexes with 31 other tags of its set.

## Using it

    make ci          # the CI run, at the four threads at which the layouts of releases 2.2 and 2.3 repeat: SDC check, bench
                     # with coverage and mutants, coverage of the ECO revision and both metal steppings,
                     # synthesis, placement, equivalence, early sign-off, floorplan check, the routed base with its
                     # spares, its own checks, scan shift and views, the ECO's synthesis, proof, commit-order cases,
                     # layout, instance count, own checks and views, the spare report, and both metal steppings'
                     # proofs, unit cases, layouts, own checks (with the proof of each routed stepping) and benches
    make sdc         # the SDCs of both grades and modes, from constraints/grades.toml
    make place       # synthesis and the layout flow through placement and repair
    make final       # on through the spare groups, scan, clock tree, routing, the final database and GDS
                     # (SPARES=0 THREADS=8 builds release 2.0's base, without spares)
    make views       # the hand-off views of both revisions: LEF, Liberty at SS, TT and FF, SDC per grade, netlist, SPEF, GDS
    make checks      # the project's own checks on the final layout at 900 MHz (GRADE=800 for the other grade's)
    make trace-record  # the bench's trace digests, from the frozen RTL of 9926252 read from git
    make freeze-compare  # the work tree's RTL beside that of 9926252 at 1.111 ns, port traces compared
    make floorplan-reference  # a final DEF's outline, SRAMs and pins against release 1.2's
    make hold-classes  # each hold cell by the class of its worst hold path (HOLD_CLASSES_DB, any stage)
    make scan-shift  # a pattern through every scan chain of the final netlist
    make spare-report  # the spare groups by region, their reach, the change's need against them, the spare flops
    make signoff     # all four layouts to GDS, the eight sign-off runs in four pairs, and every own check
                     # (SIGNOFF_FLAGS=--record to write runs/signoff.csv, --release for the release bars)
    make eco-final   # the ECO patch of the base's routed database, its layout, GDS and proof
    make eco-checks  # the own checks on the ECO layout, with the instance count against the base
    make eco-bench   # the ECO's commit-order cases on both revisions (eco-trace-compare: the base runs)
    make metal-synth # both metal steppings' synthesis (metal-equiv: their proofs against their RTL)
    make metal-unit  # directed cases of both metal steppings' conflict unit and CSRs
    make metal-cone  # the metal steppings' change built from the spare cell types alone, counted by type
    make metal-final       # the base metal stepping on the base's routed database, in metal and vias alone, with its proof
    make eco-metal-final   # the ECO metal stepping on the ECO layout (after make eco-final)
    make metal-checks      # the own checks on a stepping (METAL_DIR=build/eco_metal METAL_BASE_DIR=build/eco for the ECO's)
    make metal-bench-all   # both steppings' cases, and their revisions' runs with the port traces compared
    make patched-coverage  # sign-off's coverage of the ECO revision and both metal steppings, at 900 MHz
    make metal-coverage metal-mutants metal-fault  # coverage and mutants of the patch's lines, the comparison's fault (outside CI)
    make readme-picture    # the README's picture of the routed base with its spare groups
    make model       # the Murphi models, both revisions of the pipeline (outside CI)

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`build/` holds every output and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `frome_sf` |
| `tb/` | the testbench, its reference model, its directed cases and meeting counters, and the project's overwriting SRAM model, which checks its write-backs |
| `tests/` | the four-state, scan-shift and metal steppings' unit testbenches, the trace reference, release 1.2's floorplan reference, and the script that damages one input of each own check for the sign-off faults |
| `model/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | the clocks and budgets of both speed grades, and the SDCs written from them for each grade and mode |
| `flow/`, `scripts/` | layout scripts by stage, the hand-off views, the project's own checks and the picture |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configurations of both revisions and both metal steppings at both grades, their shared parts and the locked limits |
| `eco/` | the ECO revision: RTL and bench patches, its design description, and its make includes |
| `metal/` | the metal steppings (`SIG_OFF`): the RTL and bench patches for both revisions, the nets that synthesis keeps for them, the change's cone and the map of its ports onto the layout, their design descriptions and make includes |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and their records |
