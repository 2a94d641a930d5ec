# Girvan-ZC

Girvan-ZC is the compressed depth-tile cache slice of a GPU render back end. One slice serves one 32-bit
GDDR6 channel and holds 128 depth tiles of 256 bytes in eight 256x128 data macros, tagged by four 32x46
macros in four ways of 32 sets. Requests from the depth-test unit enter on the west edge, read data leaves
on the east edge, fills and writebacks use the memory side on the north edge, and a register ring node on
the south edge reads the counters. The block is built in ASAP7 as one flat hardened block, `girvan_zc`, in
four configurations. The base runs at 1.125 GHz and carries 38 clusters of spare cells. `girvan_zc_eco`
adds the later change to the bank pairs' arbiters by an ECO with new cells on the base's final database,
and `girvan_zc_eco_metal` builds the same change from the base's spare cells and changes only wires and
vias. `girvan_zc_1g25` is a 1.25 GHz speed grade of the base for the 20 Gbps memory bin, the same RTL laid
out again for 800 ps in the base's outline, with the base's pins and macro places.

![routed layout](doc/layout.png)

The picture shows the routed base of releases 1.1 and 1.2 (run s1), with M6 and M7 drawn over the macros and the
registers of each unit in its own colour. The fill engine is green, in the north band and down the pair
channels. The request pipeline is yellow, in the west zone, and the tag unit red, with the tag column at
the west end of the macro row. The bank pairs are blue, with the eight data macros in four pair columns,
the read crossbar magenta, in the east zone, and the writeback dark green, under the north edge. The spare clusters
are too small to show at this scale. `make picture` draws it.

## Status

Release 1.2 adds the 1.25 GHz grade. It is commit 09f9859, and all four configurations are signed off. Run
rel12, a clean checkout of that commit with an empty build folder and an empty HOME, ran `make signoff
SIGNOFF_FLAGS=--release`, which judged the four two at a time in 165.6 minutes. The sign-off command gave
SIGNOFF PASS by the release bars for `girvan_zc` (29 checks), `girvan_zc_1g25` (30, frozen among them),
`girvan_zc_eco` (30) and `girvan_zc_eco_metal` (30), each with the record check matching
`runs/signoff.csv`. Every own check passed on all four, and both ECO netlists were proved equal to the
patched RTL. `runs/release_1_2.rst` holds the lines of the run. Later commits change only documents and
records.

Before it, run so1 judged the grade alone on commit e75ae56 (`make signoff-1g25 SIGNOFF_FLAGS=--record`):
SIGNOFF PASS with 29 checks, every own check passing, in 61.8 minutes. The grade's worst setup path at SS
is the write-ready input to the writeback's output clock gate, +16.8 ps. In run rel12 the final DEFs and
netlists of the base and of both forms of the change are byte for byte those of release 1.1. The grade's
record is in `runs/grade_layout.rst`, with the path classes of the base timed at 800 ps in
`runs/grade_timing.rst`.

Release 1.1 is commit 5ac4dc7, signed off by runs s1, rel11, rel11-eco and rel11-metal
(`runs/release_1_1.rst`), and release 1.0 is commit 53bcff2, signed off by runs rel, rel-release-base and
rel-release-eco (`runs/release_1_0.rst`). Their figures stay in those records and in the READMEs of those
commits, which build as they did.

`signoff/pending` lists what is still open, two items that `make signoff` does not judge. The miss
bandwidth of the directed runs stays below its derived bounds, and the change's stand-alone case
`merge_forward` fails. The specification's known weaknesses list the rest, among them:

* hit reads every other cycle on one pair can hold the writeback (50 cycles measured),
* three mutants survive in each configuration, argued but not proved,
* DRC ran on 103 of 512 windows, the command's default draw,
* no bench run reaches the case in which an urgent merge yields because its data is forwarded, which
  `make eco-sim TEST=merge_forward` aims at and fails (argued from the RTL in `runs/eco_function.rst`, not
  proved),
* the hold margin at FF is thin (+5.6 ps in the grade, +6.0 to +7.0 ps in the others), so a parent should
  also time the block flat (`doc/integration.rst`),
* the metal-only change leaves each pair about one cluster of spares beside it,
* the change order is built on the 1.125 GHz base alone, and the grade's spares have not been timed for it
  at 800 ps (design review, row G5),
* the grade's worst path, from `mem_wr_ready` to the writeback's output clock gate, keeps +16.8 ps, because
  the gate's clock arrives about 155 ps ahead of its registers,
* the placement estimate of the grade's long north nets runs about 100 ps behind the routed and repaired
  layout, which was not traced (`runs/grade_layout.rst`).

## Targets and results

Every figure comes from run s1 on commit 486992b, and for the grade from run so1 on commit e75ae56, unless
the row names another run. The grade's targets are the base's but for its clock, its port budgets, which
keep their share of the period (324, 360 and 432 ps), and its macro power for the drop (4.45 and 1.12 mW).

| target | specification | base `girvan_zc` | `girvan_zc_eco` (new cells) | `girvan_zc_eco_metal` (metal only) | grade `girvan_zc_1g25` |
|---|---|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps), the grade 1.25 GHz (800 ps), at SS, 5% OCV | worst setup slack +63.8 ps at SS (TT +152.4, FF +200.4) | +46.5 ps, at a count flop that the ECO added | +63.8 ps | +16.8 ps at SS (TT +102.6, FF +149.2), at the enable of the writeback's output gate |
| hold | met at SS and FF | worst hold slack +7.0 ps at FF, at a `req_wdata` input | +6.5 ps | +6.0 ps | +5.6 ps at FF |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS, TT and FF | met | met | met |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 60,339 cells synthesized at `FILL_ENTRIES` = 4 (synth-6), the value nearest 50,000, and 76,746 placed cells after layout, taps and fill aside, 912 of them spares | 60,522 synthesized from the patched RTL, 52 cells added | the base's 76,746 cells, none added, 80 spares used | 60,300 synthesized for 800 ps, 77,430 placed, 912 of them spares |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | 4,000 | 4,000 | 4,000, with the bench at 800 ps |
| hit latency | at most six cycles absent a bank conflict | first beat 5, second beat 6 (bench assertion) | the same | the same | the same |
| writeback rate | one sector per cycle | 1,000 sectors per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| miss bandwidth | bounds per direction at four entries (specification, Miss bandwidth) | returns 456 against 1,000, read-then-write 404.6 sectors and 33.7 tiles against 750 and 62.5, per 1,000 cycles at a 32-cycle round trip (open) | the same | the same | returns 471.9, read-then-write 404.7 sectors and 33.7 tiles (open) |
| outline | frozen 311.58 x 157.41 um (at most 49,100 um2), 48% at the start of placement | 49,046 um2, 48.78% at the start of placement, 51.9% routed | the base's outline and pins, frozen | the base's outline, pins and cells, frozen | the base's outline, pins and pin order, frozen, 48.8% at the start of placement, 52.1% routed |
| SLVT share | at most 32% of cells | 5.4% of 76,746 cells | 5.4% of 76,798 cells | 5.4% of 76,746 cells | 8.2% of 77,430 cells |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, no router violation, no open net | the same | the same, with wires changed on M1 to M7 only | no signal above M7, no router violation, no open net |
| static IR drop | 3% per rail | 1.70% on VDD and 2.01% on VSS | 1.70% and 2.01% | 1.70% and 2.01% | 1.88% and 2.23%, macros at 4.45 and 1.12 mW |
| DRC, LVS | rule deck of the kit | no judged marker (103 of 512 windows, the command's default draw), LVS passes | the same | the same | the same |
| scan | full scan, 32 chains | 32 chains of up to 669 flops, shift of 7,023 bits passes, the broken copy fails (88 bits wrong) | four chains gain two flops, shift of 7,047 bits passes, the copy with the new scan inputs tied low fails (411 bits wrong) | four chains gain two spare flops, shift of 7,047 bits passes, the copy with the used spares' scan inputs tied low fails (406 bits wrong) | 32 chains of up to 669 flops, shift of 7,023 bits passes, the broken copy fails (105 bits wrong) |
| clock at port registers | within the port budgets | 0 faults at SS and FF, worst register 19.4 ps from the mean | the same | the same | 0 faults, worst register 21.0 ps from the mean |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | ECO netlist proved equal to the patched RTL by the equivalence tool and by sign-off | the same | proved by sign-off on the routed netlist, and at placement in CI |
| change order | at most 500 cells added or moved, macros and clock tree frozen | not applicable | 52 added (8 flops, 44 gates), 0 moved, 0 resized, and the frozen check passes | 0 added, moved, removed or resized, and the frozen check of base layers, placement, clock tree, pins and outline passes, with the clock moves of four count flops excepted by name | not built on the grade in this release |
| spare cells | (release 1.1 plan) | 38 clusters, 912 cells, 100.8 um2 | the base's, unused | 80 used, 794 left with their 38 tie cells | 38 clusters, as the base's |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% lines, 99.5% branches, 28 of 30 and 19 of 20 mutants | 99.7% lines, 99.6% branches, 28 of 30 and 19 of 20 | the same as `girvan_zc_eco` | 99.7% lines, 99.5% branches, 28 of 30 and 19 of 20 mutants, with the bench at 800 ps |
| power | reported | 110.1 mW on the workload at TT: macros 76.9, registers 13.8, logic 14.3, clock network 5.2, of which leakage 1.6 | 110.2 mW | 110.1 mW | 122.4 mW at 1.25 GHz: macros 85.0, registers 15.3, logic 16.3, clock network 5.8, of which leakage 1.6 |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks (spare cells included), the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed design. For the 1.25 GHz grade
(`ZC_CONFIG=1g25`) it runs the lock, design and bench checks, the grade's own flow through global placement
with the same checks, and its early sign-off. It also runs the fill engine's own bench (`make fill-bench`),
which holds the cases of the retire slots that the frozen bench cannot. The parts run side by side on 15
threads, and `make ci` fails when any of them fails (`runs/ci_time.rst` gives their times). `.ci/run` calls
it.

`make signoff` builds the base from synthesis to GDS, runs the whole sign-off of `girvan_zc` and the
project's own checks (four-state reset check, scan shift with its broken-chain copy, SLVT share, clock
arrival at the port registers). It builds the grade from synthesis to GDS with the same checks, its
footprint judged against the base's final layout. It changes the base's final database into both forms of
the change: `flow/eco.tcl` adds new cells for `girvan_zc_eco`, and `flow/eco_metal.tcl` connects spare
cells for `girvan_zc_eco_metal`. For each form it synthesizes the patched sources, runs the whole sign-off,
proves the ECO netlist equal to the patched RTL and runs the same own checks. The four are judged two at a
time (`SIGNOFF_PARALLEL`, since three side by side ran out of the machine's 47 GB in run rel11), each
sign-off on `SIGNOFF_JOBS` = 6 threads. `SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` judges them by the release bars. `make signoff-base`, `make signoff-1g25`, `make
signoff-eco` and `make signoff-eco-metal` judge one. `make handoff` builds the hand-off views of all four
(GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes) under
`build/handoff/girvan_zc/`, `build/handoff/girvan_zc_1g25/`, `build/handoff/girvan_zc_eco/` and
`build/handoff/girvan_zc_eco_metal/`. Neither target writes into a committed file. Only `make picture`
does, into `doc/layout.png`.

The grade is built by the same targets with `ZC_CONFIG=1g25` (for example `make ZC_CONFIG=1g25 layout`).
Its synthesis, equivalence and scan folders lie under `build/1g25/`, and its layout is the flow variant
`1g25`. Both modes' constraints take the period and port budgets from `constraints/girvan_zc_budgets.tcl`,
and `make path-classes CLASS_CONFIG=1g25` sorts the failing endpoints of a stage by path class against the
grade's constraints.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make layout`,
`make picture`, `make cell-classes` (cells and area of each stage by class, spares as a class of their
own), `make unit-cells` (cells and registers of each unit at synthesis), `make sim TEST=random SEED=1`,
`make fill-bench` (the fill engine's own bench, part of `make ci`), `make fill-trace TRACE_TEST=miss_returns`
(the turnaround of the fill entries, step by step), `make model` (the protocol models, outside CI). Both forms of the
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
| `tb/` | testbench, reference model, memory model, and the project's own macro and clock-gate models, frozen as released in 1.1 and 1.2 |
| `tests/` | the fill engine's own bench (`tests/fill/`), the fill trace (`tests/trace/`) and bad inputs of the own checks |
| `eco/` | patch of the change order, its cone for the metal-only form, and the make rules that apply the patch |
| `model/` | Murphi models of the fill, writeback and replay protocol |
| `constraints/` | SDC of the `func` and `shift` modes, shared by all configurations, and the table of their periods and port budgets |
| `flow/` | flow settings, layout scripts, the spare stage and both ECO scripts |
| `tools/` | synthesis scripts and the make rules that name the team's tools |
| `signoff/` | sign-off configurations of the four, locked limits, shared settings and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs |
