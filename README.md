# Girvan-ZC

Girvan-ZC is the compressed depth-tile cache slice of a GPU render back end. One slice serves one 32-bit
GDDR6 channel and holds 128 depth tiles of 256 bytes in eight 256x128 data macros, tagged by four 32x46
macros in four ways of 32 sets. Requests from the depth-test unit enter on the west edge, read data leaves
on the east edge, fills and writebacks use the memory side on the north edge, and a register ring node on
the south edge reads the counters. The block is built in ASAP7 at 1.125 GHz as one flat hardened block,
`girvan_zc`, in three configurations. The base carries 38 clusters of spare cells. `girvan_zc_eco` adds
the later change to the bank pairs' arbiters by an ECO with new cells on the base's final database, and
`girvan_zc_eco_metal` builds the same change from the base's spare cells and changes only wires and vias.

![routed layout](doc/layout.png)

The picture shows the routed base of release 1.1 (run s1), with M6 and M7 drawn over the macros and the
registers of each unit in its own colour. The fill engine is green, in the north band and down the pair
channels. The request pipeline is yellow, in the west zone, and the tag unit red, with the tag column at
the west end of the macro row. The bank pairs are blue, with the eight data macros in four pair columns,
the read crossbar magenta, in the east zone, and the writeback dark green, under the north edge. The spare clusters
are too small to show at this scale. `make picture` draws it.

## Status

Release 1.1 is commit 5ac4dc7, and all three configurations are signed off. Run s1, a clean checkout of
commit 486992b with an empty build folder and an empty HOME, ran `make -j3 -k signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`. It built the base from the RTL to GDS and both forms of the change
on the base's final database, and the sign-off command gave SIGNOFF PASS for `girvan_zc` (28 checks),
`girvan_zc_eco` (29, frozen among them) and `girvan_zc_eco_metal` (29, frozen among them). Every own check
passed on all three: the four-state reset check, the scan shift (whose broken-chain copies fail as they
must), the SLVT share, the clock arrival at the port registers, and the proofs of both ECO netlists against
the patched RTL. Commit 5ac4dc7 adds the recorded figures and the floorplan check's reading of CKINV cells
on scan links.

Run rel11, a clean checkout of 5ac4dc7 with an empty HOME, then ran the same make with
`SIGNOFF_FLAGS=--release`. It gave SIGNOFF PASS for `girvan_zc` by the release bars, with the record check
matching `runs/signoff.csv`, and every own check and both proofs passed again on all three. Its sign-off
runs of the two forms of the change were killed when the machine ran out of memory with three runs side by
side. Each was run again on rel11's build with `signoff run --release`, two at a time. Both passed by the release bars, `girvan_zc_eco` with 30 checks and
`girvan_zc_eco_metal` with 30, each with the record check matching `runs/signoff.csv` (runs rel11-eco and
rel11-metal).
`runs/release_1_1.rst` holds the lines of these runs. Later commits change documents and make the spare and
ECO scripts stop on cases they did not handle. Rebuilt from commit 0d1c37d, the three final DEFs and
netlists are byte for byte those of run s1, and the GDS files differ only in the dates of their records.

Release 1.0 is commit 53bcff2, signed off by runs rel, rel-release-base and rel-release-eco
(`runs/release_1_0.rst`). Its figures stay in that record and in the README of that commit, which builds
as it did.

`signoff/pending` lists what is still open, two items that `make signoff` does not judge. The miss
bandwidth of the directed runs stays below its derived bounds, and the change's stand-alone case
`merge_forward` fails. The specification's known weaknesses list the rest, among them:

* hit reads every other cycle on one pair can hold the writeback (50 cycles measured),
* three mutants survive in each configuration, argued but not proved,
* DRC ran on 103 of 512 windows, the command's default draw,
* no bench run reaches the case in which an urgent merge yields because its data is forwarded, which
  `make eco-sim TEST=merge_forward` aims at and fails (argued from the RTL in `runs/eco_function.rst`, not
  proved),
* the hold margin at FF is thin (+6.0 to +7.0 ps), so a parent should also time the block flat
  (`doc/integration.rst`),
* the metal-only change leaves each pair about one cluster of spares beside it, and its frozen check
  excepts every spare flop of the arbiter clusters.

## Targets and results

Every figure comes from run s1 on commit 486992b unless the row names another run.

| target | specification | base `girvan_zc` | `girvan_zc_eco` (new cells) | `girvan_zc_eco_metal` (metal only) |
|---|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps) at SS, 5% OCV | worst setup slack +63.8 ps at SS (TT +152.4, FF +200.4) | +46.5 ps, at a count flop that the ECO added | +63.8 ps |
| hold | met at SS and FF | worst hold slack +7.0 ps at FF, at a `req_wdata` input | +6.5 ps | +6.0 ps |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS, TT and FF | met | met |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 60,339 cells synthesized at `FILL_ENTRIES` = 4 (synth-6), the value nearest 50,000, and 76,746 placed cells after layout, taps and fill aside, 912 of them spares | 60,522 synthesized from the patched RTL, 52 cells added | the base's 76,746 cells, none added, 80 spares used |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | 4,000 | 4,000 |
| hit latency | at most six cycles absent a bank conflict | first beat 5, second beat 6 (bench assertion) | the same | the same |
| writeback rate | one sector per cycle (36 GB/s) | 1,000 sectors per 1,000 cycles | 1,000 | 1,000 |
| miss bandwidth | bounds per direction at four entries (specification, Miss bandwidth) | returns 456 against 1,000, read-then-write 404.6 sectors and 33.7 tiles against 750 and 62.5, per 1,000 cycles at a 32-cycle round trip (open) | the same | the same |
| outline | frozen 311.58 x 157.41 um (at most 49,100 um2), 48% at the start of placement | 49,046 um2, 48.78% at the start of placement, 51.9% routed | the base's outline and pins, frozen | the base's outline, pins and cells, frozen |
| SLVT share | at most 32% of cells | 5.4% of 76,746 cells | 5.4% of 76,798 cells | 5.4% of 76,746 cells |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, no router violation, no open net | the same | the same, with wires changed on M1 to M7 only |
| static IR drop | 3% per rail | 1.70% on VDD and 2.01% on VSS | 1.70% and 2.01% | 1.70% and 2.01% |
| DRC, LVS | rule deck of the kit | no judged marker (103 of 512 windows, the command's default draw), LVS passes | the same | the same |
| scan | full scan, 32 chains | 32 chains of up to 669 flops, shift of 7,023 bits passes, the broken copy fails (88 bits wrong) | four chains gain two flops, shift of 7,047 bits passes, the copy with the new scan inputs tied low fails (411 bits wrong) | four chains gain two spare flops, shift of 7,047 bits passes, the copy with the used spares' scan inputs tied low fails (406 bits wrong) |
| clock at port registers | within the port budgets | 0 faults at SS and FF, worst register 19.4 ps from the mean | the same | the same |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | ECO netlist proved equal to the patched RTL by the equivalence tool and by sign-off | the same |
| change order | at most 500 cells added or moved, macros and clock tree frozen | not applicable | 52 added (8 flops, 44 gates), 0 moved, 0 resized, and the frozen check passes | 0 added, moved, removed or resized, and the frozen check of base layers, placement, clock tree, pins and outline passes, with the count flops' clock moves excepted |
| spare cells | (release 1.1 plan) | 38 clusters, 912 cells, 100.8 um2 | the base's, unused | 80 used, 794 left with their 38 tie cells |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% lines, 99.5% branches, 28 of 30 and 19 of 20 mutants | 99.7% lines, 99.6% branches, 28 of 30 and 19 of 20 | the same as `girvan_zc_eco` |
| power | reported | 110.1 mW on the workload at TT: macros 76.9, registers 13.8, logic 14.3, clock network 5.2, of which leakage 1.6 | 110.2 mW | 110.1 mW |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks (spare cells included), the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed design. For the 1.25 GHz grade
(`ZC_CONFIG=1g25`) it runs the lock, design and bench checks, the grade's own flow through global placement
with the same checks, and its early sign-off. The parts run side by side on 15 threads, and `make ci` fails
when any of them fails (`runs/ci_time.rst` gives their times). `.ci/run` calls it.

`make signoff` builds the base from synthesis to GDS, runs the whole sign-off of `girvan_zc` and the
project's own checks (four-state reset check, scan shift with its broken-chain copy, SLVT share, clock
arrival at the port registers). It then changes the base's final database into both forms of the change:
`flow/eco.tcl` adds new cells for `girvan_zc_eco`, and `flow/eco_metal.tcl` connects spare cells for
`girvan_zc_eco_metal`. For each it synthesizes the patched sources, runs the whole sign-off, proves the
ECO netlist equal to the patched RTL and runs the same own checks. `make -j2 -k signoff` judges two at a
time (three side by side ran out of the machine's 47 GB in run rel11), `SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release`
judges them by the release bars. `make handoff` builds the hand-off views of all three (GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes) under `build/handoff/girvan_zc/`,
`build/handoff/girvan_zc_eco/` and `build/handoff/girvan_zc_eco_metal/`. Neither target writes into a
committed file. Only `make picture` does, into `doc/layout.png`.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make layout`,
`make picture`, `make cell-classes` (cells and area of each stage by class, spares as a class of their
own), `make sim TEST=random SEED=1`, `make model` (the protocol models, outside CI). Both forms of the
change use the base with `eco/girvan_zc_eco.patch`: `make eco-src` builds the patched copy in
`build/eco/src` with its own `design.json`, `make eco-sim TEST=arbiter SEED=1` runs the bench on it, and
`make eco-check` fails when the patch no longer applies. `make eco`, `make eco-timing` and `make
eco-equiv` build, time and prove the all-layer form. `make eco-metal`, `make eco-metal-timing` and `make
eco-metal-equiv` do the same for the metal-only form, whose change is `eco/zc_arbiter_change.sv`
synthesized onto the spare gate types.

The project needs these, which the machine's image provides unless the table says otherwise:

| what | targets |
|---|---|
| OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Perl, Python 3 | every layout target, `ci`, `signoff`, `handoff` |
| the installed sign-off command `signoff` | `ci`, `early`, `signoff` |
| the team's synthesis, layout, simulation and equivalence tools, which `tools/` names and describes (`tools/README.rst`) | every target but `model` and `picture` |
| Verilator | `ci`, `signoff` (the sign-off command runs the bench in it) |
| Debian package `rumur` (`apt-get install rumur`) | `model` |
| Debian package `python3-pil` (`apt-get install python3-pil`) | `picture` |

`build/` holds every generated file, and it may be a link to a cache folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file |
| `tb/` | testbench, reference model, memory model, and the project's own macro and clock-gate models |
| `eco/` | patch of the change order, its cone for the metal-only form, and the make rules that apply the patch |
| `model/` | Murphi models of the fill, writeback and replay protocol |
| `constraints/` | SDC of the `func` and `shift` modes, shared by all configurations |
| `flow/` | flow settings, layout scripts, the spare stage and both ECO scripts |
| `tools/` | synthesis scripts and the make rules that name the team's tools |
| `signoff/` | sign-off configurations of the three, locked limits, shared settings and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs |
