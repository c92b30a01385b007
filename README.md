# Frome-SF

Frome-SF is the snoop filter slice of one server core cluster of four cores with two threads each.
It records which L1 data caches hold each line and which lines are in each thread's transactional read and write sets, answers the mesh stop's snoops with the holders and the transactions that the snoop aborts, and recalls lines when a fill takes a valid victim.
It is built flat in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with eight `fakeram_256x128` tag SRAMs and about 48,000 standard cells.

![Placed layout, run p03](doc/img/frome_sf_placed.png)

The picture is the placed layout of run p03 (`make readme-picture`): the eight SRAMs in four facing pairs along the north edge, the logic in the southern band and the pair channels.

## Status

The design is **not signed off**.
The base revision has been taken at full size from RTL to a routed database and GDS, and a whole sign-off run on it gave SIGNOFF PASS (run s01).
The RTL is frozen at commit `fd587a4`.
The ECO revision does not exist yet, the clock tree is the tree builder's own rather than the planned trunk and spines, and a skew and insertion check that fails when over its target is still to be written. The scan shift simulation passes on all eight chains (`make scan-shift`).
Open items stand in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz at SS | setup slack +62 ps, hold +9.7 ps over all modes and corners (sign-off) | s01, `219f335` layout |
| ring clock, crossing | 200 MHz, crossings bounded to 1.25 ns | met in the same run | s01 |
| scan shift | 100 MHz | met in the same run (mode `shift`) | s01 |
| uncertainty, derates, port budgets | 40/8 ps, 5% OCV, the port delays of the specification | sdc, constrained and exceptions pass | s01 |
| clock skew and insertion | 80 ps, 350 ps | 56.0 ps spread and 315.4 ps insertion at SS over the `clk` sinks (final stage's report); sign-off's skew 21.9 ps, latency 283.8 ps | r01, s01 |
| SLVT share | at most 25% of cells | 0 of 47,898 placed cells (`make slvt-share`) | p03 |
| utilization | 52% at RTL freeze | 52.4% at the floorplan at freeze | r01 |
| size | about 48,000 cells | 47,898 placed cells at `SIG_BITS` = 320, 48,784 with the ACK opcode | p03, r01 |
| static IR drop | 3% per rail, 6 mW per SRAM | 0.79%, fed at the M9 pin shapes (estimate: typical SRAM view) | s01 |
| throughput | one snoop and four updates a round of 2 cycles | `round_cycles` 2.000 with four recalls a round | bench workload |
| snoop latency | at most 7 cycles | `snoop_latency` 7 | bench latency |
| equivalence | final netlist equal to the RTL | equiv and rtl pass | s01 |

The run records are in `runs/`.

## Using it

    make ci          # the CI run: bench, synthesis, placement, equivalence, early sign-off, floorplan check
    make place       # synthesis and the layout flow through placement and repair
    make final       # on through scan, clock tree, routing, the final database and GDS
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
| `flow/`, `scripts/` | layout scripts by stage, the floorplan target check and the picture |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface and the design review |
| `runs/` | the table of runs and their records |
