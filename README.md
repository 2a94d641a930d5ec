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

The picture shows the routed base of release 1.3 (run rec13b, `make picture`), with M6 and M7 drawn over the
macros and the registers of each unit in its own colour. The fill engine is green, in the north band and down the pair
channels. The request pipeline is yellow, in the west zone, and the tag unit red, with the tag column at
the west end of the macro row. The bank pairs are blue, with the eight data macros in four pair columns,
the read crossbar magenta, in the east zone, and the writeback dark green, under the north edge. The spare clusters
are too small to show at this scale. `make picture` draws it.

## Status

Release 1.3 gives each fill entry a retire slot. At its last merge an entry hands its tile to the slot,
which runs the replays and the completion, and the entry takes the next miss (specification, Fills and
Turnaround). It is commit 2b4b5d4, and all four configurations are signed off. Run rel13, a clean checkout
of that commit with an empty build folder and an empty HOME, ran `make signoff SIGNOFF_FLAGS=--release`,
which judged the four two at a time in 161.0 minutes. The sign-off command gave SIGNOFF PASS by the
release bars for `girvan_zc` (29 checks), `girvan_zc_1g25` (30, frozen among them), `girvan_zc_eco` (30)
and `girvan_zc_eco_metal` (30), each with the record check matching `runs/signoff.csv`. Every own check
passed on all four, and both ECO netlists were proved equal to the patched RTL. The final DEFs and netlists of all four are byte for byte those of runs rec13b and rec13c. Run
rel13-handoff then ran `make -j4 handoff` in the same checkout, which wrote the views of all four in 54 seconds and changed no committed file. `runs/release_1_3.rst`
holds the lines of both runs. Later commits change only documents and records.

Before it, run rec13b, a clean clone of commit f6dbdf2, recorded the figures of the base, the grade and
`girvan_zc_eco` with `make signoff SIGNOFF_FLAGS=--record` in 142.1 minutes. The metal-only form stopped
in its script there, because a spare flop of pair 2 changes clock leaf on this base, and its choice of
spares by distance missed the script's timing margin. Commit 4895543 mends both, and run rec13c, rec13b's
clone moved to that commit, recorded `girvan_zc_eco_metal` with `make signoff-eco-metal
SIGNOFF_FLAGS=--record` in 73.9 minutes (`runs/retire_slots.rst`).

At a round trip of 32 cycles an entry now requests its next tile 7.35 cycles after its last return, against
23.6 in release 1.2. Read misses return 686.0 sectors per 1,000 cycles (456.0 in 1.2), and the
read-then-write stream moves 43.2 tiles and 518.6 memory-side sectors (33.7 and 404.6), by the frozen bench
of releases 1.1 and 1.2, which passes unchanged (run b3 and the sign-off's bench). Synthesis gives 58,259
cells, 2,080 fewer than release 1.2, and the start utilization falls from 48.78% to 48.10%.

Release 1.2 is commit 09f9859, signed off by run rel12 (`runs/release_1_2.rst`). Release 1.1 is commit
5ac4dc7, signed off by runs s1, rel11, rel11-eco and rel11-metal (`runs/release_1_1.rst`), and release 1.0
is commit 53bcff2, signed off by runs rel, rel-release-base and rel-release-eco (`runs/release_1_0.rst`).
Their figures stay in those records and in the READMEs of those commits. Those commits are unchanged,
and none of them was rebuilt in this release.

`signoff/pending` lists what is still open, one item that `make signoff` does not judge: the change's
stand-alone case `merge_forward` fails. The specification's known weaknesses list the rest, among them:

* hit reads every other cycle on one pair can hold the writeback (50 cycles measured),
* four mutants survive in the sign-off's draw of the base, three of 30 and one of 20, argued but not
  proved; one of them removes the abort test of a completion, which release 1.3 no longer reaches,
* DRC ran on 103 of 512 windows, the command's default draw,
* no bench run reaches the case in which an urgent merge yields because its data is forwarded, which
  `make eco-sim TEST=merge_forward` aims at and fails (argued from the RTL in `runs/eco_function.rst`, not
  proved),
* the hold margin at FF is thin (+4.7 ps in the base, +3.8 ps in `girvan_zc_eco`, +4.6 ps in `girvan_zc_eco_metal` and +6.6 ps in the grade, runs rec13b and rec13c), so a parent should also time the block flat
  (`doc/integration.rst`),
* every request to a tile whose fill is in its retire slot takes a new entry behind the slot, even a read of
  valid sectors,
* the line buffer's select takes a parked write for the whole entry, which rests on an invariant that the
  fill engine's own bench checks in every run and no proof covers,
* by a reading of the RTL of releases 1.0 to 1.2, a later read could return data that a lower code had
  dropped; release 1.3 fixes it and its own bench checks it, but the case was not simulated on the earlier
  RTL,
* the metal-only change leaves each pair about one cluster of spares beside it,
* the change order is built on the 1.125 GHz base alone, and the grade's spares have not been timed for it
  at 800 ps (design review, row G5),
* the grade's path from `mem_wr_ready` to the writeback's output clock gate, its worst in release 1.2, is still its worst at TT and FF, because the gate's clock arrives about 113 ps ahead of the port registers' mean at SS; the flow put it at +6.3 ps in run l2 and the sign-off at no less than +41.2 ps, a difference that was not traced,
* the placement estimate of the grade's long north nets runs about 100 ps behind the routed layout, because
  it prices their wires at the platform's mean resistance; the path classes at global route are therefore
  also timed on the global routes, which followed the routed figure within 26 ps in run e1 and 46 ps in
  run l2 (`runs/grade_estimate.rst`, `runs/retire_slots.rst`).

## Targets and results

Every figure comes from run rec13b on commit f6dbdf2, and for `girvan_zc_eco_metal` from run rec13c on
commit 4895543, unless the row names another run; the release run rel13 gave the same figures. The bench figures are those of the sign-off's bench runs
in rec13b, which equal run b3's. The grade's targets are the base's but for its clock, its port budgets,
which keep their share of the period (324, 360 and 432 ps), and its macro power for the drop (4.45 and
1.12 mW). The macro model has a typical view only, and every figure that rests on it is marked as an estimate.

| target | specification | base `girvan_zc` | `girvan_zc_eco` (new cells) | `girvan_zc_eco_metal` (metal only) | grade `girvan_zc_1g25` |
|---|---|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps), the grade 1.25 GHz (800 ps), at SS, 5% OCV | worst setup slack +35.5 ps at SS (TT +158.5 and FF +209.6, estimates), at the hit counter's carry | +35.5 ps at SS (TT +160.1 and FF +210.7, estimates), on the base's path | +35.5 ps at SS (TT +160.2 and FF +209.8, estimates), on the base's path | +41.2 ps (estimate) at SS (TT +131.1, FF +172.7), from a tag macro into a fill entry's tile match |
| hold | met at SS and FF | worst hold slack +4.7 ps at FF, at a `mem_rd_data` input | +3.8 ps at FF, at a `mem_rd_data` input | +4.6 ps at FF, at a `mem_rd_data` input | +6.6 ps at FF, at a `mem_rd_data` input |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS, TT and FF | met | met | met |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 58,259 cells synthesized at `FILL_ENTRIES` = 4, the value nearest 50,000 (60,339 in release 1.2), and 75,962 placed cells after layout, taps and fill aside, 912 of them spares | 59,451 synthesized from the patched RTL, 52 cells added, 76,014 placed | the base's 75,962 cells, none added, 80 spares used | 58,049 synthesized for 800 ps (60,300), 77,476 placed, 912 of them spares |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | 4,000 | 4,000 | 4,000, with the bench at 800 ps |
| hit latency | at most six cycles absent a bank conflict | first beat 5, second beat 6 (bench assertion) | the same | the same | the same |
| writeback rate | one sector per cycle | 1,000 sectors per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| miss bandwidth | release 1.3: at a 32-cycle round trip, returns at least 580 and the read-then-write stream at least 40 tiles and 480 sectors per 1,000 cycles, the workload's miss phase and the table of round trips no lower than release 1.2 | returns 686.0, read-then-write 518.6 sectors and 43.2 tiles per 1,000 cycles (456.0, 404.6 and 33.7 in 1.2), workload miss phase 600 sectors (490); every round trip of the specification's table above 1.2 (run b3) | the same | the same | returns 692.8, read-then-write 518.8 sectors and 43.2 tiles, workload miss phase 596 sectors, with the bench at 800 ps |
| turnaround | release 1.3: at most 8 cycles from an entry's last return to its next fill request | 7.35 cycles in `test=miss_returns` (23.6 in 1.2), 7 of them register stages (`make fill-trace`, `runs/fill_turnaround.rst`) | the same | the same | the same RTL |
| outline | frozen 311.58 x 157.41 um (at most 49,100 um2), 48% at the start of placement | 49,046 um2, 48.10% at the start of placement (48.78% in 1.2), 51.5% routed | the base's outline and pins, frozen | the base's outline, pins and cells, frozen | the base's outline, pins and pin order, frozen, 48.09% at the start of placement, 51.7% routed |
| SLVT share | at most 32% of cells | 4.4% of 75,962 cells | 4.4% of 76,014 cells | 4.4% of 75,962 cells | 8.7% of 77,476 cells |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, no router violation, no open net | the same | the same, with wires changed on M1 to M7 only | no signal above M7, no router violation, no open net |
| static IR drop | 3% per rail | 1.72% on VDD and 2.07% on VSS (estimates) | 1.72% and 2.07% (estimates) | 1.72% and 2.07% (estimates) | 1.87% and 2.22% (estimates), macros at 4.45 and 1.12 mW |
| DRC, LVS | rule deck of the kit | no judged marker (103 of 512 windows, the command's default draw), LVS passes | the same | the same | the same |
| scan | full scan, 32 chains | 32 chains of up to 679 flops, shift of 7,013 bits passes, the broken copy fails (96 bits wrong) | four chains gain two flops, shift of 7,069 bits passes, the copy with the new scan inputs tied low fails (392 bits wrong) | four chains gain two spare flops, shift of 7,069 bits passes, the copy with the used spares' scan inputs tied low fails (378 bits wrong) | 32 chains of up to 679 flops, shift of 7,013 bits passes, the broken copy fails (105 bits wrong) |
| clock at port registers | within the port budgets | 0 faults at SS and FF, worst register 19.4 ps from the mean | 0 faults, worst register 19.4 ps from the mean | 0 faults, worst register 19.4 ps from the mean | 0 faults, worst register 24.4 ps from the mean |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | ECO netlist proved equal to the patched RTL by the equivalence tool and by sign-off | the same | proved by sign-off on the routed netlist, and at placement in CI |
| change order | at most 500 cells added or moved, macros and clock tree frozen | not applicable | 52 added (8 flops, 44 gates), 0 moved, 0 resized, and the frozen check passes | 0 added, moved, removed or resized, and the frozen check of base layers, placement, clock tree, pins and outline passes, with the clock moves of the two count flops of pair 2 excepted by name | not built on the grade in this release |
| spare cells | (release 1.1 plan) | 38 clusters, 912 cells | the base's, unused | 80 used, each pair's change from the cluster of its first count flop | 38 clusters, as the base's |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% lines, 99.6% branches, 27 of 30 and 19 of 20 mutants | 99.7% lines, 99.6% branches, 27 of 30 and 19 of 20 | the same as `girvan_zc_eco` | 99.7% lines, 99.6% branches, 27 of 30 and 19 of 20 mutants, with the bench at 800 ps |
| power | reported | 111.6 mW on the workload at TT (110.1 in 1.2), both estimates: macros 77.0 (estimate), registers 14.4, logic 14.6, clock network 5.6, of which leakage 1.6 (estimate) | 111.7 mW (estimate) | 111.6 mW (estimate) | 124.4 mW at 1.25 GHz (122.4), both estimates: macros 85.5 (estimate), registers 16.0, logic 16.3, clock network 6.6, of which leakage 1.7 (estimate) |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks (spare cells included), the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed design. For the 1.25 GHz grade
(`ZC_CONFIG=1g25`) it runs the lock, design and bench checks, the grade's own flow through global placement
with the same checks, and its early sign-off. It also runs the fill engine's own bench (`make fill-bench`),
which holds the cases of the retire slots that the frozen bench cannot, and `make bench-sizes`, which runs
the bench's hit-stream and recompressed-victim cases at 4 and 12 fill entries in both revisions. The parts
run side by side on 15 threads, and `make ci` fails when any of them fails (`runs/ci_time.rst` gives their
times). `.ci/run` calls it.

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
own), `make unit-cells` (cells and registers of each unit at synthesis), `make sim TEST=random SEED=1`
(with `FILL_ENTRIES=12` the bench and the RTL take 12 fill entries),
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
| OpenSTA (`sta`) | `handoff`, which reads every handed-off SDC file in it |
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
