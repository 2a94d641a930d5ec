# Girvan-ZC

Girvan-ZC is the compressed depth-tile cache slice of a GPU render back end. One slice serves one 32-bit
GDDR6 channel and holds 128 depth tiles of 256 bytes in eight 256x128 data macros, tagged by four 32x46
macros in four ways of 32 sets. Requests from the depth-test unit enter on the west edge, read data leaves
on the east edge, fills and writebacks use the memory side on the north edge, and a register ring node on
the south edge reads the counters. The block is built in ASAP7 at 1.125 GHz as one flat hardened block,
`girvan_zc`, in two revisions: the base, and `girvan_zc_eco`, which adds the later change to the bank pairs'
arbiters by a scripted ECO on the base's routed database.

![routed layout](doc/layout.png)

The picture shows the routed base of run b2, whose figures run rel repeated exactly, with M6 and M7 drawn over the macros and the
registers of each unit in its own colour: the fill engine green, in the north band and down the pair
channels; the request pipeline yellow, in the west zone; the tag unit red, with the tag column at the west
end of the macro row; the bank pairs blue, with the eight data macros in four pair columns; the read
crossbar magenta, in the east zone; and the writeback dark green, under the north edge. `make picture`
draws it.

## Status

Release 1.0 is commit 53bcff2, and both revisions are signed off. Run rel, a clean checkout of that commit
with an empty build folder, ran `make -j2 -k signoff`: it built the base from the RTL to GDS and the second
revision by the ECO script on the base's final database, and the sign-off command gave SIGNOFF PASS for
`girvan_zc` (29 checks) and for `girvan_zc_eco` (30 checks, frozen among them), with the record check
matching `runs/signoff.csv` in both. Every own check passed on both revisions: the four-state reset check,
the scan shift (whose broken-chain copies fail as they must), the SLVT share, the clock arrival at the port
registers, and the proof of the ECO netlist against the patched RTL. `signoff run --release` on run rel's
build then gave SIGNOFF PASS for both revisions (runs rel-release-base and rel-release-eco).
`runs/release_1_0.rst` holds the lines of these runs. Later commits change documents and records, make a
failed bench run end with a non-zero exit status, and add the revision's stand-alone bench case
`merge_forward` (below); none of them changes the RTL, the patch's RTL, the constraints or the flow.

`signoff/pending` lists what is still open, two items that `make signoff` does not judge: the miss
bandwidth of the directed runs, which stays below its derived bounds, and the revision's stand-alone case
`merge_forward`, which fails (below). The specification's known weaknesses list the rest: hit reads every
other cycle on one pair can hold the writeback (50 cycles measured); three mutants survive in each revision, argued but not
proved; DRC ran on 103 of 512 windows, the command's default draw; no bench run reaches the case in which
an urgent merge of the revision yields because its data is forwarded, and the case written for it,
`make eco-sim TEST=merge_forward`, fails, because at four fill entries the port cannot place the two writes
that it needs back to back (argued from the RTL in `runs/eco_function.rst`, not proved); and the hold
margin at FF is thin (+5.2 ps), so a parent should also time the block flat (`doc/integration.rst`).

## Targets and results

Every figure comes from run rel on commit 53bcff2 unless the row names another run.

| target | specification | base `girvan_zc` | revision `girvan_zc_eco` | run |
|---|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps) at SS, 5% OCV | worst setup slack +45.5 ps at SS, func and shift | +30.3 ps, at a count flop that the ECO added | rel |
| hold | met at SS and FF | worst hold slack +5.2 ps at FF | +5.5 ps | rel |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS, TT and FF | met | rel |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 60,351 cells synthesized at `FILL_ENTRIES` = 4, the planned size (the value nearest 50,000); 76,550 placed cells after layout, taps and fill aside | 60,522 synthesized from the patched RTL; 52 cells added by the ECO | synth-6, rel |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | 4,000 | rel, bench `test=workload` |
| hit latency | at most six cycles absent a bank conflict | first beat 5, second beat 6 (bench assertion) | the same, with the revision's cases | rel, bench `test=full_read` |
| writeback rate | one sector per cycle (36 GB/s) | 1,000 sectors per 1,000 cycles | 1,000 | rel, bench `test=writeback` |
| miss bandwidth | bounds per direction at four entries (specification, Miss bandwidth) | returns 456 against 1,000; read-then-write 404.6 sectors and 33.7 tiles against 750 and 62.5, per 1,000 cycles at a 32-cycle round trip (open) | the same | rel, bench `test=miss_bandwidth` |
| outline | frozen 311.58 x 157.41 um (at most 49,100 um2), 48% at the start of placement | 49,046 um2, 48.78% at the start of placement, 51.8% routed | the base's outline and pins, frozen | floorplan-6, rel |
| SLVT share | at most 32% of cells | 4.2% of 76,550 cells | 4.2% of 76,602 cells | rel, `make check-vt` |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, no router violation, no open net | the same | rel |
| static IR drop | 3% per rail | 1.70% on VDD and 2.01% on VSS | 1.70% on VDD and 2.01% on VSS | rel |
| DRC, LVS | rule deck of the kit | no judged marker (103 of 512 windows, the command's default draw); LVS passes | the same | rel |
| scan | full scan, 32 chains | 32 chains of up to 669 flops; shift of 7,023 bits passes, the broken copy fails (88 bits wrong) | four chains gain two flops; shift of 7,047 bits passes, the copy with the new scan inputs tied low fails (394 bits wrong) | rel, `make scan-shift` |
| clock at port registers | within the port budgets | 0 faults at SS and FF, worst register 13.7 ps from the mean | the same | rel, `make port-clocks` |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | ECO netlist proved equal to the patched RTL by the equivalence tool and by sign-off | rel |
| change order | at most 500 cells added or moved, macros and clock tree frozen | not applicable | 52 added (8 flops, 44 gates), 0 moved, 0 resized, no clock cell changed; frozen check passes | rel |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.5% branches; 28 of 30 and 19 of 20 mutants | 99.7% lines, 99.6% branches; 28 of 30 and 19 of 20 mutants | rel |
| power | reported | 110.0 mW on the workload at TT | 110.0 mW | rel |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks, the equivalence proof of the placed netlist
against the RTL, and the early sign-off of the placed design. `.ci/run` calls it.

`make signoff` builds the base from synthesis to GDS, runs the whole sign-off of `girvan_zc` and the
project's own checks (four-state reset check, scan shift with its broken-chain copy, SLVT share, clock
arrival at the port registers). It then changes the base's final database by the ECO script into the
second revision, synthesizes the patched sources, runs the whole sign-off of `girvan_zc_eco`, proves the
ECO netlist equal to the patched RTL and runs the same own checks on it. `make -j2 -k signoff` judges the
two revisions side by side, and `SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. `make handoff`
builds the hand-off views of both revisions (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and
the SDC of both modes) under `build/handoff/girvan_zc/` and `build/handoff/girvan_zc_eco/`.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make layout`,
`make picture`, `make cell-classes` (cells and area of each stage by class), `make sim TEST=random SEED=1`,
`make model` (the protocol models, outside CI). The second revision is the base with
`eco/girvan_zc_eco.patch`: `make eco-src` builds the patched copy in `build/eco/src` with its own
`design.json`, `make eco-sim TEST=arbiter SEED=1` runs the bench on it, `make eco-check` fails when the
patch no longer applies, `make eco` runs `flow/eco.tcl` on the base's final database, `make eco-timing`
times the result, and `make eco-equiv` proves it.

The project needs OpenROAD-flow-scripts with its asap7 platform, Verilator, the installed sign-off command
`signoff`, Perl, and the team's synthesis, layout, simulation and equivalence tools, which `tools/`
names and describes (`tools/README.rst`). `make model` needs the Debian package `rumur`, and
`make picture` needs `python3-pil`. `build/` holds every generated file; it may be a link to a cache
folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file |
| `tb/` | testbench, reference model, memory model, and the project's own macro and clock-gate models |
| `eco/` | patch of the second revision and the make rules that apply it |
| `model/` | Murphi models of the fill, writeback and replay protocol |
| `constraints/` | SDC of the `func` and `shift` modes, shared by both revisions |
| `flow/` | flow settings, layout scripts and the ECO script |
| `tools/` | synthesis script and the make rules that name the team's tools |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs |
