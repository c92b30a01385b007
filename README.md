# Frome-SF

Frome-SF is the snoop filter slice of one server core cluster of four cores with two threads each.
It records which L1 data caches hold each line and which lines are in each thread's transactional read and write sets, answers the mesh stop's snoops with the holders and the transactions that the snoop aborts, and recalls lines when a fill takes a valid victim.
It is built flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with eight `fakeram_256x128` tag SRAMs and about 48,000 standard cells.

![Routed layout of run r04, clock wires only: the trunk along the north edge and a spine in each pair channel](doc/img/frome_sf_routed.png)

The picture is the routed layout of run r04 with only its clock wires drawn (`make readme-picture`): the eight SRAMs in four facing pairs along the north edge, the trunk from the northeast pin along the north edge, a spine down each pair channel and the leaf trees over the logic in the southern band.

## Status

Frome-SF has two revisions with the same ports, pins and outline, which differ only in how a commit meets a snoop that aborts its thread in the same conflict cycle (*Frome-SF interface*, section Commit against a snoop).
In the base revision the commit wins; in the ECO revision the snoop wins when it was accepted in the commit's sampling cycle or earlier.

**Release 1.2 is the current release, signed off on both revisions at commit `97d52d2`.**
It keeps the RTL (frozen at `fd587a4`), constraints, flow and ECO patch of release 1.1, and `make signoff` rebuilt both layouts byte for byte those of r04 and e03 (s13).
It closes the bench's open verification items.
The bench's cycle model applies the issue slot rule of *Frome-SF interface* (section Timing of the wires) in every run, with the response queue's room and each bank's walker, and checks every end pulse and snoop response at its cycle (design review E1, v02).
Directed cases cover a wire in the first reset cycles (E3) and an EVICT against a commit with either thread number (E4).
Every run counts the meetings that the interface resolves, and each is reached at least ten times (v01).
Every survivor of the mutant draws of release 1.1 is caught, two more draws ran on both revisions, and each of their survivors is caught or shown by simulation to change no port (m01).
Every own check was seen to fail on a damaged input, and 14 of these faults run in every whole sign-off run (f01).
`make signoff` in a clean clone gave SIGNOFF PASS on both configurations with every own check passing (s13), and `signoff run --release` gave SIGNOFF PASS on both (s14).
Later commits change documents only.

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

* The base's hold slack at FF is +8.1 ps at sign-off (ECO +7.5 ps), 2 ps under the 10 ps repair margin that the flow's own timing reaches; the target (hold met with 8 ps of uncertainty) is met, and release 1.0 read +10.0 ps.
* About 600 hold cells stay on the SRAM write-data pins: the SRAM's view asks 50 ps of hold at every corner, and the clock window of 270 to 350 ps leaves the SRAM clocks no further room ahead of the write-data registers (h03).
* The scan chains' new order lengthens the wiring by 15.6 mm (3.3%).
* The documents leave two cycles of a scrub pass open (the first slot that a new pass's walker can take from a bank held for 16 slots, and the start of a pass that waits for the running one), so the bench keeps one reading of the slot timing for each outcome. In `+test=signature` 320 requests stay undetermined, because each is an EVICT in the open slot and shows nothing at the ports (v02).
* Two mutants in each draw survive, and each changes no port and no SRAM pin: a lost reset of a bank's `update_valid`, `busy_count` or `write_valid`, a signature clock gate on the inverted clock, a one-stage ring acknowledge synchronizer, and the snoop queue's head loaded while empty (m01). The ECO's new commit-order cases put a thread on every number but 4, so a `snoop_first` mutant of thread 4 alone would survive them.
* `make trace-match` runs the bench on the work tree's RTL against the digests recorded from `fd587a4`; the final netlists run the same bench in sign-off's gate-level simulation, which judges pass and fail, not digests. The own checks build the bench without C++ optimization, since its test thread is one C++ file of about 17 MB (v02).
* The meeting counters do not count a wire in the first two cycles of `rst_n` low, nor a snoop held past a commit, on their own; the E3 cases and the ECO's commit-order cases set those up (v01).
* The two ECO bench faults take about thirteen minutes each and are run by hand, not in every sign-off run; the ECO layout checks' four-state, clock and scan steps are faulted only through the base's entries (f01).
* The static drop rests on an assumed bump map, SRAM timing and power on its typical-only view, and one SPEF serves every corner. Sign-off's DRC runs its deck on 77 of the die's 384 windows, which it draws; whether a window covered the ECO region or every kind of hold cell was not checked, and the router reported no violation anywhere.
* The partition hashes are linear, so each line shares all four signature indexes with 31 other tags of its set.

## Using it

    make ci          # the CI run: bench, synthesis, placement, equivalence, early sign-off, floorplan check,
                     # the routed layout, the own checks, the scan shift, the base's views, and the ECO's
                     # synthesis, proof, commit-order cases, layout, instance count, own checks and views
    make place       # synthesis and the layout flow through placement and repair
    make final       # on through scan, clock tree, routing, the final database and GDS
    make views       # the hand-off views of both revisions: LEF, Liberty at SS, TT and FF, SDC, netlist, SPEF, GDS
    make checks      # the project's own checks on the final layout, the hold-cell count among them
    make trace-record  # the bench's trace digests, from the frozen RTL of fd587a4 read from git
    make hold-classes  # each hold cell by the class of its worst hold path (HOLD_CLASSES_DB, any stage)
    make scan-shift  # a pattern through every scan chain of the final netlist
    make signoff     # both revisions to GDS, sign-off of each and every own check on each layout
    make eco-final   # the ECO patch of the base's routed database, its layout, GDS and proof
    make eco-checks  # the own checks on the ECO layout, with the instance count against the base
    make eco-bench   # the ECO's commit-order cases on both revisions (eco-trace-compare: the base runs)
    make model       # the Murphi models, both revisions of the pipeline (outside CI)

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`build/` holds every output and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `frome_sf` |
| `tb/` | the testbench, its reference model, its directed cases and meeting counters, and the project's overwriting SRAM model, which checks its write-backs |
| `tests/` | the four-state and scan-shift testbenches, the trace reference, and the script that damages one input of each own check for the sign-off faults |
| `model/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | SDC for the functional and shift modes |
| `flow/`, `scripts/` | layout scripts by stage, the hand-off views, the project's own checks and the picture |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configurations of both revisions, their common part and the locked limits |
| `eco/` | the ECO revision: RTL and bench patches, its design description, and its make includes |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and their records |
