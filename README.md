# Girvan-ZC

Girvan-ZC is the compressed depth-tile cache slice of a GPU render back end. One slice serves one 32-bit
GDDR6 channel and holds 128 depth tiles of 256 bytes in eight 256x128 data macros, tagged by four 32x46
macros in four ways of 32 sets. Requests from the depth-test unit enter on the west edge, read data leaves
on the east edge, fills and writebacks use the memory side on the north edge, and a register ring node on
the south edge reads the counters. The block is built in ASAP7 at 1.125 GHz as one flat hardened block,
`girvan_zc`.

![placed layout](doc/layout.png)

The picture shows the design after detailed placement: the tag column in the west, the four pair columns
of data macros with their channels, and the fill line buffers in the north band.

## Status

The RTL is frozen. The layout reaches a routed GDS (run route-5), and the whole sign-off run on it
(run signoff-1) passes every check except the static IR drop, which is 9.1% on each rail against 3%,
two DRC rules at the macro grid's via stacks, and the run record; its constrained and exceptions checks
read shift constraints that changed during the run, and pass in the early run on the committed ones. A trial grid
with via stacks inside the macro row brought the drop to 3.2% (run ir-1) but is not committed. The
design is therefore not signed off. `signoff/pending`
lists every open item with its figure, and `runs/` holds the records. The functional change order
(the later arbiter change) has not been started.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`, on commit d7f7b22, which holds the RTL, flow and constraints of the routed layout; later commits change the shift-mode reset constraints, the documents and the checks only.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps) at SS, 5% OCV | worst setup slack +36.0 ps at SS, func and shift | route-5, sign-off |
| hold | met at SS and FF | worst hold slack +5.3 ps at FF | route-5, sign-off |
| ring and shift clocks | 200 MHz, 100 MHz | met in both modes at SS and FF | route-5, sign-off |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 58,016 cells synthesized at `FILL_ENTRIES` = 4 (83,140 at 8); 75,799 after layout | synth-4, route-5 |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | bench `test=workload` |
| hit latency | at most six cycles | first beat 5, second beat 6 (bench assertion) | bench `test=full_read` |
| outline | about 2:1, 48% at the start of placement | 308.6 x 155.5 um die, 47.9% at the start of placement, 51.3% routed | place-2, route-5 |
| SLVT share | at most 32% of cells | 4.8% | route-5, `make check-vt` |
| signal layers | M1 to M7, M8 and M9 power only | routing check passes with M7 as top signal layer, no router violation | route-5, sign-off |
| static IR drop | 3% per rail | 9.1% on VDD and on VSS (open); 3.2% and under 3% with the trial grid | signoff-1, ir-1 |
| scan | full scan, 32 chains | 31 chains of 638 to 639 flops and one of 104; shift simulation passes | route-5, `make scan-shift` |
| equivalence | netlists equal to the RTL | proved at placement and by sign-off on the routed netlist | route-5, sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants | CI |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with its layout and floorplan checks, the equivalence proof of the placed netlist
against the RTL, and the early sign-off of the placed design. `.ci/run` calls it. `make signoff`
builds the layout to GDS from a clean checkout, runs the whole sign-off and then the project's own
checks (four-state reset check, scan shift, SLVT share, clock arrival at the port registers). Other
targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make layout`,
`make picture`, `make sim TEST=random SEED=1`, `make model` (the protocol models, outside CI).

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
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table and records of the runs |
