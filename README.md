# Girvan-ZC

Girvan-ZC is the compressed depth-tile cache slice of a GPU render back end. One slice serves one 32-bit
GDDR6 channel and holds 128 depth tiles of 256 bytes in eight 256x128 data macros, tagged by four 32x46
macros in four ways of 32 sets. Requests from the depth-test unit enter on the west edge, read data leaves
on the east edge, fills and writebacks use the memory side on the north edge, and a register ring node on
the south edge reads the counters. The block is built in ASAP7 at 1.125 GHz as one flat hardened block,
`girvan_zc`.

![placed layout](doc/layout.png)

The picture shows the design of run route-7 after detailed placement: the tag column in the west, the four
pair columns of data macros with their channels, and the fill line buffers in the north band.

## Status

The RTL is frozen, and every change since the freeze gives its reason in its commit. The writeback
was widened to one sector per cycle after the sign-off below. Its netlist (run synth-6, 60,351 cells)
passes the floorplan check at 48.78% utilization, but the layout has not been rebuilt on it, so the
layout and sign-off figures below belong to the earlier RTL. The layout reaches a routed GDS (run route-7), and the whole sign-off run on it with the committed record (run
signoff-4) gives SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt, levels and faults are
not applicable. The project's own checks pass on the routed netlist (run signoff-3). `signoff/pending`
lists the open items: the miss bandwidth, the cell count above the estimate, and the functional
change order (the later arbiter change). The second revision, `girvan_zc_eco`, is an RTL and bench
patch in `eco/` and an ECO script on the base's final database (run eco-1). Its layout is proved
equal to the patched RTL, and its frozen, equivalence, RTL and placement checks of sign-off pass, but
its whole sign-off has not been run, so it is not signed off. `runs/` holds the records.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`, on commit ff09363, which
holds the RTL, flow and constraints of the routed layout. Later commits change only documents, run
records, the record file and the pending list. Runs signoff-3 and signoff-4 judged the same layout and
gave the same figures. The change order's row comes from run eco-1 of the second revision.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps) at SS, 5% OCV | worst setup slack +48.6 ps at SS, func and shift | signoff-3 |
| hold | met at SS and FF | worst hold slack +9.1 ps at FF | signoff-3 |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS, TT and FF | signoff-3 |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 58,715 cells synthesized at `FILL_ENTRIES` = 4 (the value nearest 50,000); 85,871 after layout | synth-5, route-7 |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | signoff-3, bench `test=workload` |
| hit latency | at most six cycles | first beat 5, second beat 6 (bench assertion) | bench `test=full_read` |
| outline | about 2:1, 48% at the start of placement | 311.6 x 157.4 um die, 47.9% at the start of placement, 51.3% routed | route-7 |
| SLVT share | at most 32% of cells | 2.0% | signoff-3, `make check-vt` |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes with M7 as top signal layer, no router violation | signoff-3 |
| static IR drop | 3% per rail | 1.69% on VDD and 2.02% on VSS | signoff-3 |
| DRC | rule deck of the kit | no judged marker (103 of 512 windows, the command's default draw) | signoff-3 |
| scan | full scan, 32 chains | 31 chains of 638 to 639 flops and one of 104; shift simulation of 6,975 bits passes | signoff-3, `make scan-shift` |
| clock at port registers | within the port budgets | 0 faults at SS and FF, worst register 22.5 ps from the mean | signoff-3, `make port-clocks` |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | signoff-3 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 99.1% branches; 27 of 30 and 19 of 20 mutants | signoff-3, CI |
| power | reported | 109.7 mW on the workload at TT | signoff-3 |
| change order | ECO on the routed base, macros and clock tree frozen, at most 500 cells added or moved, equal to the changed RTL | 52 cells added (8 flops, 44 gates), none moved or resized, no clock cell changed; proved equal by the equivalence tool and by sign-off; worst setup slack +30.0 ps at SS and hold +9.1 ps at FF (flow report) | eco-1 |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks, the equivalence proof of the placed netlist
against the RTL, and the early sign-off of the placed design. `.ci/run` calls it. `make signoff`
builds the layout to GDS from a clean checkout, runs the whole sign-off and then the project's own
checks (four-state reset check, scan shift, SLVT share, clock arrival at the port registers), and
`make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. `make handoff` builds the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC) under `build/handoff/`.
Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make layout`,
`make picture`, `make sim TEST=random SEED=1`, `make model` (the protocol models, outside CI).
The second revision `girvan_zc_eco` is the base with `eco/girvan_zc_eco.patch`: `make eco-src`
builds the patched copy in `build/eco/src` with its own `design.json`, `make eco-sim TEST=arbiter
SEED=1` runs the bench on it, and `make eco-check` fails when the patch no longer applies. `make eco`
changes the base's final database by `flow/eco.tcl` into the revision's DEF, GDS, netlist and SDC
under `build/flow/eco_final`, `make eco-timing` times it, `make eco-synth` synthesizes the patched
sources, and `make eco-equiv` proves the changed layout equal to them. Its sign-off configuration is
`signoff/girvan_zc_eco.toml`.

The project needs OpenROAD-flow-scripts with its asap7 platform, Verilator, the installed sign-off command
`signoff`, Perl, and the team's synthesis, layout, simulation and equivalence tools, which `tools/`
names and describes (`tools/README.rst`). `make model` needs the Debian package `rumur`, and
`make picture` needs `python3-pil`. `build/` holds every generated file; it may be a link to a cache
folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, memory model, and the project's own macro and clock-gate models |
| `model/` | Murphi models of the fill, writeback and replay protocol |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings and layout scripts |
| `tools/` | synthesis script and the make rules that name the team's tools |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `eco/` | patch of the second revision and the make rules that apply it |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs |
