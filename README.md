# Frome-SF

Frome-SF is the snoop filter slice of one server core cluster of four cores with two threads each.
It records which L1 data caches hold each line and which lines are in each thread's transactional read and write sets, answers the mesh stop's snoops with the holders and the transactions that the snoop aborts, and recalls lines when a fill takes a valid victim.
It is built flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with eight `fakeram_256x128` tag SRAMs and about 48,000 standard cells.

![Routed layout of run r03, clock wires only: the trunk along the north edge and a spine in each pair channel](doc/img/frome_sf_routed.png)

The picture is the routed layout of run r03 with only its clock wires drawn (`make readme-picture`): the eight SRAMs in four facing pairs along the north edge, the trunk from the northeast pin along the north edge, a spine down each pair channel and the leaf trees over the logic in the southern band.

## Status

Release 1.0 of Frome-SF has two revisions with the same ports, pins and outline, which differ only in how a commit meets a snoop that aborts its thread in the same conflict cycle (*Frome-SF interface*, section Commit against a snoop).
In the base revision the commit wins; in the ECO revision the snoop wins when it was accepted in the commit's sampling cycle or earlier.

**Release 1.0 is not signed off.**
The base revision is closed: its routed layout (r03, RTL frozen at `fd587a4`) gave SIGNOFF PASS in a whole sign-off run (s05, commit `24dcfe1`), and every own check passes on it.
The ECO revision is open: its RTL, bench, models and sign-off configuration exist and pass where they can run, but no ECO layout within the budget of 200 instances has been built, because the smallest proved patch of the routed base has 252 cells (run e01).
So `make signoff` fails at the ECO layout, and `signoff run --release` has not been run on either configuration.

| target | specification | base revision | run, commit |
|---|---|---|---|
| core clock | 800 MHz at SS | setup slack +56.9 ps, hold +10.0 ps over all modes and corners (sign-off) | s05, `24dcfe1` |
| ring clock, crossing | 200 MHz, crossings bounded to 1.25 ns | met in the same run | s05 |
| scan shift | 100 MHz | met in the same run (mode `shift`), and all eight chains shift (`make scan-shift`) | s05, r03 |
| clock skew and insertion | 80 ps, 350 ps at SS, matched to the L2's 350 ps | every `clk` sink at SS between 282.3 and 340.3 ps, 58.0 ps apart, in both modes (`make clock-check`, window 270 to 350 ps); sign-off's skew 22.1 ps, mean arrival 308.6 ps | r03, `8bd91d8`; s05 |
| die area | at most 37,057 um2 | 37,056 um2 (235.008 x 157.680 um) | s05 |
| size | about 48,000 cells | 48,784 placed cells without tree, hold and scan-stitch buffers; 54,022 routed | r01, r03 |
| utilization, SLVT share | 52% at RTL freeze, at most 25% SLVT | 52.4% at the floorplan, 55.0% routed; no SLVT cell | p03, r03 |
| static IR drop | 3% per rail, 6 mW per SRAM | 2.12% on VDD, 2.01% on VSS, fed at bump pads every 50 um on the M9 straps (estimate: typical SRAM view) | s05 |
| throughput, snoop latency | a round of 2 cycles, at most 7 cycles | `round_cycles` 2.000, `snoop_latency` 7 | s05 |
| equivalence | final netlist equal to the RTL | equiv and rtl pass | s05 |
| coverage, mutants | 90% of lines and branches | 100% of lines, 99.5% of branches; mutants 28 of 30 and 18 of 20 | s05 |

| target | ECO revision | run, commit |
|---|---|---|
| function | patched RTL proved equal to its synthesis (`make eco-equiv`); 69 of 69 commit-order cases pass on each revision, 21 of them differ between the revisions (`make eco-bench`); ten base runs give identical port traces on both revisions and the race run first differs at a snoop meeting its thread's commit (`make eco-trace-compare`) | `d31ab79` |
| protocol models | `pipeline_eco` (4.0 M states) and `pipeline_base` pass, and a wrong flop rule fails (`make model`) | `24dcfe1` |
| ECO layout | not built: the smallest proved patch of the routed base has 252 cells, over the budget of 200 | e01 |
| sign-off, views | not run, since there is no ECO layout | |

Open items, each with its cause:

* The ECO layout, its frozen check, instance count, sign-off run, own checks and views (run e01 gives the cause).
* The bench's own cycle model does not yet follow the issue slot rule or the end of a wire's wait, which the review of the ECO found (design review rows E1 and E2). The interface now states both, and the bench's own runs avoid those orders, but the reviewer's cases gave false errors against correct RTL.
* E3 (a wire in the first two reset cycles) and E4 (an EVICT sent with the other thread's number) have no directed case.
* Four mutants survive, and each changes nothing that the interface lets the bench see (s03, s05); the bank 3 SRAM write enable stuck at 1 has no directed run that can show it.
* The static drop rests on an assumed bump map, SRAM timing and power on its typical-only view, DRC on 77 of 384 sampled windows, and one SPEF serves every corner.
* The partition hashes are linear, so each line shares all four signature indexes with 31 other tags of its set.

## Using it

    make ci          # the CI run: bench, synthesis, placement, equivalence, early sign-off, floorplan check,
                     # the routed layout, the own checks, the scan shift, the base's views, and the ECO's
                     # synthesis, proof and commit-order cases
    make place       # synthesis and the layout flow through placement and repair
    make final       # on through scan, clock tree, routing, the final database and GDS
    make views       # the hand-off views of both revisions: LEF, Liberty at SS, TT and FF, SDC, netlist, SPEF, GDS
    make checks      # the project's own checks on the final layout
    make scan-shift  # a pattern through every scan chain of the final netlist
    make signoff     # both revisions to GDS, sign-off of each and every own check on each layout
    make eco-bench   # the ECO's commit-order cases on both revisions (eco-trace-compare: the base runs)
    make model       # the Murphi models, both revisions of the pipeline (outside CI)

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step.
`build/` holds every output and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `frome_sf` |
| `tb/` | the testbench, its reference model and the project's overwriting SRAM model |
| `model/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | SDC for the functional and shift modes |
| `flow/`, `scripts/` | layout scripts by stage, the hand-off views, the project's own checks and the picture |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configurations of both revisions, their common part and the locked limits |
| `eco/` | the ECO revision: RTL and bench patches, its design description, and its make includes |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and their records |
