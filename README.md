# Frome-SF

Frome-SF is the snoop filter slice of one server core cluster of four cores with two threads each.
It records which L1 data caches hold each line and which lines are in each thread's transactional read and write sets, answers the mesh stop's snoops with the holders and the transactions that the snoop aborts, and recalls lines when a fill takes a valid victim.
It is built flat in ASAP7 with eight `fakeram_256x128` tag SRAMs and about 48,000 standard cells, in two speed grades, 900 MHz and 800 MHz (SS, 0.63 V, 100 C), which share one layout of each revision.

![Routed base layout of run s09, clock wires only, with a yellow box around each spare group](doc/img/frome_sf_routed.png)

The picture is the routed base layout of run s09, release 2.1's base, with only its clock wires drawn and a yellow box around each of its 46 spare groups (`make readme-picture`): the eight SRAMs in four facing pairs along the north edge, the trunk from the northeast pin along the north edge, a spine down each pair channel and the leaf trees over the logic in the southern band; the spare groups over that band, denser over the conflict stage in its middle, and three for the CSRs in the channel between the second and third SRAM pair.
Release 2.0's picture, of run r05 without spares, is in its commit.

## Status

Frome-SF has two revisions with the same ports, pins and outline, which differ only in how a commit meets a snoop that aborts its thread in the same conflict cycle (*Frome-SF interface*, section Commit against a snoop).
In the base revision the commit wins; in the ECO revision the snoop wins when it was accepted in the commit's sampling cycle or earlier.

**Release 2.0 is the current release, signed off on both revisions at both speed grades at commit `fe169c8`.**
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

### Release 2.1, in progress

Release 2.1 prepares metal-only steppings: spare cells in the base layout, and on each revision's routed database a change made in metal and vias alone, CONTROL bit 2, signature off (*Frome-SF interface*, section Signature off; ID 0x5F02).
It is not released: the metal steppings miss setup, so no layout of it is signed off, and release 2.0 stays the current release.
The default build (`make final`, `make signoff`) still gives release 2.0's layouts byte for byte; `SPARES=1` builds the spare base and `make metal-final` and `make eco-metal-final` the steppings.

What stands:

* The change's RTL (`metal/rtl.patch`, on both revisions) keeps the revision's update merge and read multiplexer and lays the new term over them; both steppings are proved equal to their synthesis (`make metal-equiv`) and pass their unit cases (`make metal-unit`). The stepping's bench (`metal/tb.patch`) passed its 92 cases, gave every revision run the same port traces as the revision's RTL but for the ID read, covered every new line and killed 23 of 23 mutants on each stepping, at both grades, on the patch's first form, which put the term into the merge loop itself (v03). On the form now committed the 92 cases pass on both steppings at 900 MHz, and the base stepping's 11 runs give the same port traces as the base revision's RTL but for the ID read at 900 MHz, with the fault still caught; the ECO stepping's comparison, the 800 MHz runs, coverage and mutants were not run on it. The pipeline model checks the new rule and fails a wrong order (ms01).
* The spare stage places groups in the free sites of the detailed placement, so that no cell moves, with nine dense groups over the cells of the nets that the change hooks onto (`make spare-report`). Synthesis keeps those nets, and the nets at which the ECO's patch script joins the logic, whole; on s06 the ECO then took 111 patch cells and left `thread_epoch` at +55.1 ps (release 2.0: 92 cells, +32.0 ps), and on s08 and s09, after one round with its proof's counterexamples, 184 instances and +27.0 ps (x02).
* The metal stage maps the change's cone, built alone from the spare cells (`make metal-cone`), onto free spares of each cell and a spare flop on a free-running `clk` leaf, rewires and reroutes; it changes no instance, leaves no router violation, and the routed steppings are proved equal to their patched synthesis (x03).
* The run order of `make signoff` is measured: at most two sign-off runs at once, one of each grade and of each revision, with layouts and own checks apart; release 2.0's whole run passes in it (s17).

| target | specification | spare base (s09) | ECO on it | metal steppings | run |
|---|---|---|---|---|---|
| setup at SS, 900 MHz | met | +56.2 ps (flow's timer) | `thread_epoch` +27.0 ps, `tx_committed` +46.9 ps, `snoop_first` +94.8 ps | base -7.0 ps, ECO -129.9 ps, both on `thread_epoch` | x02, x03 (m09b, em09b) |
| setup at SS, 800 MHz | met | +195 ps | +166 ps | base +132 ps, ECO +9 ps (139 ps more than at 900 MHz) | x03 |
| hold | met, at most 1,200 hold cells | +7.2 ps at FF, 616 hold cells | 184 of 200 instances | no cell added | x02 |
| clock window | 270 to 350 ps at SS | 287.6 to 340.9 ps | the same tree | the same tree | x02 |
| utilization | under 55% with the ECO at 200 instances | 54.78%, spares 961 cells in 103.1 um2 | 54.83% on s06 | the same cells | x02 |
| spares | the change needs at most half of each cell within reach | 65 of 150 INVx1, 28 of 78 INVx2, 39 of 96 OAI21x1 within 20 um of the kept nets' cells, every other cell likewise (`make spare-report`) | | 190 cells taken, none added or moved, proved equal to the patched RTL | x02, x03 |
| sign-off | SIGNOFF PASS at both grades on four layouts | not run | not run | `frome_sf_metal` at 800 MHz on m09b: all 30 checks of the design pass (setup +161.4 ps, hold +5.0 ps, frozen base layers, equivalence, crossings, gate-level bench, DRC, LVS, mutants, faults), and the verdict is FAIL on the record alone, since no run has been made with `--record`; the other seven not run | x03 |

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

* Release 2.1: on s09 the base metal stepping misses setup at 900 MHz by 7.0 ps and the ECO metal stepping by 129.9 ps, both on `thread_epoch` by the flow's timer; at 800 MHz they keep +132 and +9 ps (x03). Five runs, each fixing a cause that the one before showed, took the base stepping from 381.5 ps short: the cone alone in place of a copy of the patched netlist's cones, mapping in signal order, dense spare groups at the kept nets, the cone built to a period with the spares sized to it, and passes that move each cell to a nearer spare. What limits it now is a chain of four spare cells across four groups after the kept `update_abort` net, which settles at 898 ps; for the ECO stepping, also the ECO's own patch, which leaves `thread_epoch` at +27.0 ps before the change. The base with spares is therefore not frozen, and none of the eight configurations has been signed off.
* The hold-cell count of a new tree moves by hundreds (563 to 1,310 in the spare trials), mostly on the SRAM write pins and the input ports, whose margin sits within a few ps of the repair's; the SRAM clocks are already at the window's floor (x02).
* The ECO's patch script reads the base netlist's structure, and on the spare base it needed the ECO's nets kept and, on s08, counterexamples from its proof before its patch was proved (159 cells, 184 instances with far-load buffers against 111 on s06).
* The metal stage fixes timing by the choice of spare alone; spare buffers and upper-layer routes are not tried yet.
* The base's hold slack at FF is +5.8 ps at sign-off (ECO +5.7 ps), under the 10 ps repair margin that the flow's own timing reaches; the target (hold met with 8 ps of uncertainty) is met.
* Most hold cells stay on the SRAM write-data pins: the SRAM's view asks 50 ps of hold at every corner, and the clock window of 270 to 350 ps leaves the SRAM clocks little room ahead of the write-data registers (h03). The tree's skew bound trades them against the window: at 45 ps the base took 1,444 hold cells, at 52 ps 855 (t02).
* The root delay chain aims the window's centre by an estimate at the tree stage, which the routed tree came out 17 to 26 ps below in six layouts (t02); r05 keeps 15.2 ps above the floor and 5.2 ps under the ceiling.
* The ECO stage buffers far loads of the patch beside their base drivers, outside the ECO region (8 of the 92 cells in e04), and the patch script is tied to the structure of the netlist it patches: on a netlist synthesized at 1.25 ns its proof failed at two ends (t02).
* The documents leave two cycles of a scrub pass open, so the bench keeps one reading of the slot timing for each outcome. In `+test=signature` 320 requests stay undetermined, because each is an EVICT in the open slot and shows nothing at the ports (v02).
* Surviving mutants that change no port and no SRAM pin (lost resets of a bank's `update_valid`, `busy_count` or `write_valid`, a signature clock gate on the inverted clock, a one-stage ring acknowledge synchronizer, the snoop queue's head loaded while empty) were answered by simulation on release 1.2's RTL (m01); the default draws on release 2.0's RTL left two of these (a bank's `update_valid` and `busy_count`, s15). A `snoop_first` mutant of thread 4 alone would survive the ECO's commit-order cases.
* `make trace-match` runs the work tree's RTL against the digests recorded from `fd587a4` at 1.25 ns, and `make freeze-compare` runs it beside that RTL at 1.111 ns; neither runs the final netlists, which run the bench in sign-off's gate-level simulation (pass and fail, not traces). The freeze comparison runs the ECO's patched bench as the base revision, because only that bench writes port traces.
* The meeting counters do not count a wire in the first two cycles of `rst_n` low, nor a snoop held past a commit, on their own; the E3 cases and the ECO's commit-order cases set those up (v01).
* The two ECO bench faults take about thirteen minutes each and are run by hand, not in every sign-off run (f01). The 900 MHz configurations carry no faults of their own, since every own check has its fault in the 800 MHz configurations.
* The static drop rests on an assumed bump map, SRAM timing and power on its typical-only view, and one SPEF serves every corner. Sign-off's DRC runs its deck on 77 of the die's 384 windows, which it draws.
* The partition hashes are linear, so each line shares all four signature indexes with 31 other tags of its set.

## Using it

    make ci          # the CI run: SDC check, bench, synthesis, placement, equivalence, early sign-off, floorplan check,
                     # the routed layout, the own checks, the scan shift, the base's views, and the ECO's
                     # synthesis, proof, commit-order cases, layout, instance count, own checks and views
    make sdc         # the SDCs of both grades and modes, from constraints/grades.toml
    make place       # synthesis and the layout flow through placement and repair
    make final       # on through scan, clock tree, routing, the final database and GDS
    make views       # the hand-off views of both revisions: LEF, Liberty at SS, TT and FF, SDC per grade, netlist, SPEF, GDS
    make checks      # the project's own checks on the final layout at 900 MHz (GRADE=800 for the other grade's)
    make trace-record  # the bench's trace digests, from the frozen RTL of fd587a4 read from git
    make freeze-compare  # the work tree's RTL beside that of fd587a4 at 1.111 ns, port traces compared
    make floorplan-reference  # a final DEF's outline, SRAMs and pins against release 1.2's
    make hold-classes  # each hold cell by the class of its worst hold path (HOLD_CLASSES_DB, any stage)
    make scan-shift  # a pattern through every scan chain of the final netlist
    make signoff     # both revisions to GDS, sign-off of each under both grades, and every own check
                     # (SIGNOFF_FLAGS=--release for the release bars)
    make eco-final   # the ECO patch of the base's routed database, its layout, GDS and proof
    make eco-checks  # the own checks on the ECO layout, with the instance count against the base
    make eco-bench   # the ECO's commit-order cases on both revisions (eco-trace-compare: the base runs)
    make metal-synth # both metal steppings' synthesis (metal-equiv: their proofs against their RTL)
    make metal-unit  # directed cases of both metal steppings' conflict unit and CSRs
    make metal-cone  # the metal steppings' change built from the spare cell types alone, counted by type
    make metal-bench-all  # the metal steppings' cases, and their revisions' runs with the port traces compared
    make final SPARES=1   # the base with spare cells and the nets that the metal change hooks onto kept whole
    make metal-final SPARES=1     # the base metal stepping on it, in metal and vias alone, with its proof
    make eco-metal-final SPARES=1 # the ECO metal stepping on the ECO layout (after make eco-final SPARES=1)
    make spare-report             # the spare groups by region, their reach and the spare flops' clock leaves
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
