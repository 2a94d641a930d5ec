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

The picture shows the routed base of run rec16 (`make picture`), with M6 and M7 drawn over the macros and
the registers of each unit in its own colour. The fill engine is green, in the north band and down the pair
channels. The request pipeline is yellow, in the west zone, and the tag unit's registers are red, in the
south band below the macro row. The bank pairs are blue, with the eight data macros in four pair columns,
the read crossbar magenta, in the east zone, and the writeback dark green, under the north edge. The spare
clusters are too small to show at this scale.

## Status

The current design mends three faults of release 1.3 and four of the writeback's narrowing added after
it. A stream of hit reads could hold a victim's writeback and a fill's merges for as long as it lasted. Now
the request port pauses for three cycles once hit reads have refused a writeback read or a merge eight times
on one pair, so hits hold either for at most 24 cycles (specification, Arbitration). A write that parks on a
victim now narrows its set, before or after the cut-off, to the live sectors of its code and the sectors that
reads parked on the tile still take from the memory, so no waiting read returns stale data. A read parked in
an entry behind another entry of the tile counts only the sectors that the line it inherits lacks, so the
victim sends no sector that the write dropped and no read takes from the memory. A victim whose
set becomes empty before its first transfer sends nothing, and only a write to the tile being sent that can
drop one of its unsent sectors holds its next transfer (specification, Writeback). The handed-off SDC files
are written for each mode and corner and read in OpenSTA with the views alone (integration notes, Hand-off
views). The bench checks the hit streams, the recompressed victims and the narrowing at 4 and 12 fill
entries in both revisions (`make bench-sizes`), and it judges every writeback transfer against the writes to
its tile (`runs/repairs.rst`, `runs/narrowing_repairs.rst`, `runs/chained_narrowing.rst`).

For the metal-only form of the change, each pair's `merge_grant` register stands beside its `grant_write`
from global placement on, and the change takes its inputs from the first copy of each signal
(`runs/narrowing_repairs.rst`). Both ECO scripts ran unchanged on the new base, and the new layout needed no
patch of its own.

All four configurations were laid out again and signed off on a clean clone with an empty HOME. Run rec16
ran `make signoff SIGNOFF_FLAGS=--record` on commit bf90b29 and ended with status 0 after 178 minutes. It gave
SIGNOFF PASS for `girvan_zc` (28 checks), `girvan_zc_1g25` (29), `girvan_zc_eco` (29) and
`girvan_zc_eco_metal` (29), and every own check and both ECO proofs passed. In the same clone, `make -j4
handoff` (run rec16-handoff) ended with status 0 in 120 seconds, and all 24 SDC files passed their check.
`runs/signoff.csv` holds the figures of rec16, and `runs/chained_narrowing.rst` their lines. Later commits
change documents, records and the picture alone. This is not a release, and release 1.3 is still the last
one.

Release 1.3 is commit 2b4b5d4, signed off by run rel13 (`runs/release_1_3.rst`). Release 1.2 is commit
09f9859, signed off by run rel12 (`runs/release_1_2.rst`). Release 1.1 is commit 5ac4dc7, signed off by runs
s1, rel11, rel11-eco and rel11-metal (`runs/release_1_1.rst`), and release 1.0 is commit 53bcff2, signed
off by runs rel, rel-release-base and rel-release-eco (`runs/release_1_0.rst`). Their figures stay in those
records and in the READMEs of those commits. Those commits are unchanged, and none of them was rebuilt
here.

`signoff/pending` lists what is still open, one item that `make signoff` does not judge: the change's
stand-alone case `merge_forward` fails. The specification's known weaknesses list the rest, among them:

* five mutants survive in the sign-off's draw of the base, three of 30 and two of 20, argued but not
  proved. One of them removes the abort test of a completion, which release 1.3 no longer reaches, and
  another keeps the request unit's refusal counts through `rst_n`,
* DRC ran on 103 of 512 windows, the command's default draw,
* no bench run reaches the case in which an urgent merge yields because its data is forwarded, which
  `make eco-sim TEST=merge_forward` aims at and fails (argued from the RTL in `runs/eco_function.rst`, not
  proved),
* the hold margin at FF is thin (+5.7 ps in the base, +5.0 ps in `girvan_zc_eco`, +5.9 ps in the
  metal-only form and +5.6 ps in the grade, run rec16), so a parent should also time the block flat, with
  its own drivers at the inputs and with the difference between the SPEF view and sign-off's extraction in
  mind (`doc/integration.rst`),
* the grade's worst setup path (+19.3 ps at SS) starts at a tag macro's read data, whose timing view is
  typical only, so that margin is an estimate,
* in the grade, the enable of the writeback's output gate (+38.6 ps at SS) and the `mem_wr` outputs
  (+59.5 ps) share the margin that the gate's clock buffer moves between them,
* once a victim has offered a transfer, a write that drops the sector that is to end the tile still leaves
  it to be sent, with `mem_wr_last`,
* every request to a tile whose fill is in its retire slot takes a new entry behind the slot, even a read of
  valid sectors,
* the line buffer's select takes a parked write for the whole entry, which rests on an invariant that the
  fill engine's own bench checks in every run and no proof covers,
* by a reading of the RTL of releases 1.0 to 1.2, a later read could return data that a lower code had
  dropped; release 1.3 fixes it and its own bench checks it, but the case was not simulated on the earlier
  RTL,
* the metal-only change takes pair 3's spares from the cluster `request1` at the request pipeline's
  control and pair 2's from `arb1a`, one of pair 1's clusters, beside `arb0a` for pair 0 and `arb1b` for
  pair 1, so a second metal change of pair 1 would draw on clusters farther from its registers,
* the change order is built on the 1.125 GHz base alone, and the grade's spares have not been timed for it
  at 800 ps (design review, row G5),
* the placement estimate of the grade's long north nets runs about 100 ps behind the routed layout, because
  it prices their wires at the platform's mean resistance; the path classes at global route are therefore
  also timed on the global routes (`runs/grade_estimate.rst`, `runs/retire_slots.rst`).

## Targets and results

Every figure comes from run rec16 on commit bf90b29, unless the row names another run. The bench figures
are those of the sign-off's bench runs in those runs. The grade's targets are the base's but for its clock, its port budgets,
which keep their share of the period (324, 360 and 432 ps), and its macro power for the drop (4.45 and
1.12 mW). The macro model has a typical view only, and every figure that rests on it is marked as an estimate.

| target | specification | base `girvan_zc` | `girvan_zc_eco` (new cells) | `girvan_zc_eco_metal` (metal only) | grade `girvan_zc_1g25` |
|---|---|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps), the grade 1.25 GHz (800 ps), at SS, 5% OCV | worst setup slack +47.1 ps at SS (TT +141.3, FF +190.1), at SS from a `req_mask` input into the request port's `req_ready` and bubble registers, at TT and FF from `mem_wr_ready` to the enable of the writeback's output clock gate | +43.7 ps at SS (TT +141.8, FF +190.1), from the fill engine's written mask to the enable of pair 1's merge data gate | +46.9 ps at SS (TT +141.7, FF +190.2), on the base's path | +19.3 ps at SS (TT +121.0, FF +165.0), from a tag macro's read data into S2 (an estimate) |
| hold | met at SS and FF | worst hold slack +5.7 ps at FF, at a `req_wdata` input | +5.0 ps at FF, on the scan link into a new refusal count flop of pair 2 | +5.9 ps at FF, at a `req_wdata` input | +5.6 ps at FF, at a `mem_rd_data` input |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS, TT and FF | met | met | met |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 59,836 cells synthesized at `FILL_ENTRIES` = 4, the value nearest 50,000 (59,149 before this repair, 58,259 in release 1.3), and 77,237 placed cells after layout, taps and fill aside, 912 of them spares | 60,079 synthesized from the patched RTL, 52 cells added, 77,289 placed | the base's 77,237 cells, none added, 80 spares used | 59,832 synthesized for 800 ps, 78,592 placed, 912 of them spares |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | 4,000 | 4,000 | 4,000, with the bench at 800 ps |
| hit latency | at most six cycles absent a bank conflict | first beat 5, second beat 6 (bench assertion) | the same | the same | the same |
| writeback rate | one sector per cycle | 1,000 sectors per 1,000 cycles, no empty port cycle under hit reads on one pair every other cycle, and none under a write in every cycle to the victim's set or to the victim itself | 1,000 | 1,000 | 1,000 |
| miss bandwidth | release 1.3: at a 32-cycle round trip, returns at least 580 and the read-then-write stream at least 40 tiles and 480 sectors per 1,000 cycles, the workload's miss phase and the table of round trips no lower than release 1.2 | returns 686.0, read-then-write 518.6 sectors and 43.2 tiles per 1,000 cycles, workload miss phase 596 sectors (490 in 1.2), every round trip above 1.2 (run b7) | the same | the same | the same RTL, with the bench at 800 ps |
| turnaround | release 1.3: at most 8 cycles from an entry's last return to its next fill request | 7.35 cycles in `test=miss_returns` (23.6 in 1.2), 7 of them register stages (`make fill-trace`, `runs/fill_turnaround.rst`) | the same | the same | the same RTL |
| outline | frozen 311.58 x 157.41 um (at most 49,100 um2), 48% at the start of placement | 49,046 um2, 48.49% at the start of placement, 51.8% routed | the base's outline and pins, frozen | the base's outline, pins and cells, frozen | the base's outline, pins and pin order, frozen, 48.51% at the start of placement, 52.1% routed |
| SLVT share | at most 32% of cells | 7.0% of 77,237 cells | 6.9% of 77,289 cells | 7.0% of 77,237 cells | 8.6% of 78,592 cells |
| signal layers | M1 to M7, M8 and M9 power only | no signal above M7, no router violation, no open net | the same | the same, with wires changed on M1 to M7 only | no signal above M7, no router violation, no open net |
| static IR drop | 3% per rail | 1.72% on VDD and 2.07% on VSS (estimates) | 1.72% and 2.07% (estimates) | 1.72% and 2.07% (estimates) | 1.91% and 2.29% (estimates), macros at 4.45 and 1.12 mW |
| DRC, LVS | rule deck of the kit | no judged marker (103 of 512 windows, the command's default draw), LVS passes | the same | the same | the same |
| scan | full scan, 32 chains | 32 chains of up to 683 flops, shift of 7,020 bits passes, the broken copy fails (97 bits wrong) | four chains gain two flops, shift of 7,076 bits passes, the copy with the new scan inputs tied low fails (381 bits wrong) | four chains gain two spare flops, shift of 7,076 bits passes, the copy with the used spares' scan inputs tied low fails (302 bits wrong) | 32 chains of up to 683 flops, shift of 7,020 bits passes, the broken copy fails (104 bits wrong) |
| clock at port registers | within the port budgets | 0 faults at SS and FF, worst register 15.8 ps from the mean | 0 faults, worst register 15.8 ps from the mean | 0 faults, worst register 15.8 ps from the mean | 0 faults at SS and FF, worst register 24.8 ps from the mean, with the output gate's clock buffer |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | ECO netlist proved equal to the patched RTL by the equivalence tool and by sign-off | the same | proved by sign-off on the routed netlist, and at placement in CI |
| change order | at most 500 cells added or moved, macros and clock tree frozen | not applicable | 52 added, 0 moved, 0 resized, and the frozen check passes | 0 added, moved, removed or resized, and the frozen check of base layers, placement, clock tree, pins and outline passes with no exception | not built on the grade |
| spare cells | (release 1.1 plan) | 38 clusters, 912 cells, each pair's `merge_grant` beside its `grant_write` | the base's, unused | 80 used, each pair's change from one cluster chosen by the timing of its paths (pairs 0, 1 and 2 from arbiter clusters, pair 3 from a cluster at the request pipeline's control), touched paths +111.9 ps routed | 38 clusters, as the base's |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.8% lines, 99.6% branches, 27 of 30 and 18 of 20 mutants | 99.8% lines, 99.6% branches, 27 of 30 and 18 of 20 | the same as `girvan_zc_eco` | 99.8% lines, 99.6% branches, 27 of 30 and 18 of 20 mutants, with the bench at 800 ps |
| power | reported | 112.1 mW on the workload at TT (111.6 before this repair), an estimate: macros 77.1 (estimate), registers 14.6, logic 14.5, clock network 5.9, of which leakage 1.6 (estimate) | 112.1 mW (estimate) | 112.1 mW (estimate) | 124.0 mW at 1.25 GHz (124.7 before this repair), an estimate: macros 85.4 (estimate), registers 16.2, logic 15.7, clock network 6.6, of which leakage 1.6 (estimate) |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks (spare cells included), the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed design. For the 1.25 GHz grade
(`ZC_CONFIG=1g25`) it runs the lock, design and bench checks, the grade's own flow through global placement
with the same checks, and its early sign-off. It also runs the fill engine's own bench (`make fill-bench`),
which holds the cases of the retire slots, and `make bench-sizes`, which runs the bench's hit-stream,
recompressed-victim and narrowed-writeback cases at 4 and 12 fill entries in both revisions. The parts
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
(GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes at each corner, each read
in OpenSTA with the views alone) under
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
| `tb/` | testbench, reference model, memory model, and the project's own macro and clock-gate models |
| `tests/` | the fill engine's own bench (`tests/fill/`), the fill trace (`tests/trace/`), the bench's runs at 4 and 12 fill entries (`tests/sizes/`) and bad inputs of the own checks |
| `eco/` | patch of the change order, its cone for the metal-only form, and the make rules that apply the patch |
| `model/` | Murphi models of the fill, writeback and replay protocol |
| `constraints/` | SDC of the `func` and `shift` modes, shared by all configurations, and the table of their periods and port budgets |
| `flow/` | flow settings, layout scripts, the spare stage and both ECO scripts |
| `tools/` | synthesis scripts and the make rules that name the team's tools |
| `signoff/` | sign-off configurations of the four, locked limits, shared settings and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs |
