# Frome-SF

Frome-SF is the snoop filter slice of one server core cluster of four cores with two threads each.
It records which L1 data caches hold each line and which lines are in each thread's transactional read and write sets, answers the mesh stop's snoops with the holders and the transactions that the snoop aborts, and recalls lines when a fill takes a valid victim.
It is built flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with eight `fakeram_256x128` tag SRAMs and about 48,000 standard cells.

![Routed layout of run r03, clock wires only: the trunk along the north edge and a spine in each pair channel](doc/img/frome_sf_routed.png)

The picture is the routed layout of run r03 with only its clock wires drawn (`make readme-picture`): the eight SRAMs in four facing pairs along the north edge, the trunk from the northeast pin along the north edge, a spine down each pair channel and the leaf trees over the logic in the southern band.

## Status

The design is **not signed off** for release, since the ECO revision does not exist yet.
The base revision has been taken at full size from RTL to a routed database and GDS, with the clock trunk on M6 and M7 and a spine down each pair channel, and whole sign-off runs on it gave SIGNOFF PASS (runs s02 and s03).
The RTL is frozen at commit `fd587a4`.
The project's own checks pass on that layout: clock skew and insertion in both modes, the scan shift through all eight chains, the four-state reset check, the floorplan and scan targets, the SLVT share, utilization and the port-trace match.
Four mutants survive the bench, and each changes nothing that the interface lets the bench see (run s03).
The static drop is judged with the cluster's bumps taken on a 50 um array of pads, since the real bump map is not known to the block (run i01).
Open items stand in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz at SS | setup slack +63.1 ps, hold +10.3 ps over all modes and corners (sign-off) | s03, r02 layout |
| ring clock, crossing | 200 MHz, crossings bounded to 1.25 ns | met in the same run | s02 |
| scan shift | 100 MHz | met in the same run (mode `shift`), all eight chains shift (`make scan-shift`) | s02 |
| uncertainty, derates, port budgets | 40/8 ps, 5% OCV, the port delays of the specification | sdc, constrained and exceptions pass, port skew 8.2 ps | s02 |
| clock skew and insertion | 80 ps, 350 ps at SS | 56.4 ps and 286.7 ps on `clk` over every register and SRAM clock pin in both modes (`make clock-check`); sign-off's skew 19.5 ps, mean latency 259.7 ps | r02, s02 |
| SLVT share | at most 25% of cells | 0 of 53,611 final cells (`make slvt-share`) | r02 |
| utilization | 52% at RTL freeze | 52.4% at the floorplan at freeze, 54.9% routed (`make utilization`) | r01, r02 |
| size | about 48,000 cells | 47,898 placed cells at `SIG_BITS` = 320, 48,784 with the ACK opcode, 53,611 routed with tree and hold buffers | p03, r01, r02 |
| static IR drop | 3% per rail, 6 mW per SRAM | 2.12% on VDD, 2.01% on VSS, fed at bump pads every 50 um on the M9 straps (estimate: typical SRAM view) | i01, s03 |
| throughput | one snoop and four updates a round of 2 cycles | `round_cycles` 2.000 with four recalls a round | bench workload |
| snoop latency | at most 7 cycles | `snoop_latency` 7 | bench latency |
| equivalence | final netlist equal to the RTL | equiv and rtl pass | s03 |
| coverage, mutants | 90% of lines and branches | 100% of lines, 99.5% of branches; mutants 28 of 30 and 18 of 20 | s03 |

The run records are in `runs/`.

## Using it

    make ci          # the CI run: bench, synthesis, placement, equivalence, early sign-off, floorplan check,
                     # the routed layout, the own checks, the scan shift and the views
    make place       # synthesis and the layout flow through placement and repair
    make final       # on through scan, clock tree, routing, the final database and GDS
    make views       # the hand-off views: LEF, Liberty at SS, TT and FF, SDC, netlist, SPEF and GDS
    make checks      # the project's own checks on the final layout
    make scan-shift  # a pattern through every scan chain of the final netlist
    make signoff     # the whole sign-off run on the final layout
    make model       # the two Murphi models (outside CI)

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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and their records |
