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

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`, on commit 0e678c1 (RTL) with the flow of commit 0efb6c4.
The design is not signed off: the flow stops at detailed placement, and `signoff/pending` lists every
open item.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 1.125 GHz (888.889 ps) at SS, 5% OCV | worst setup slack -43.1 ps at detailed placement | place-2 |
| hold | met at SS and FF | not timed yet (no clock tree) | |
| ring and shift clocks | 200 MHz, 100 MHz | shift worst setup slack +7,668 ps at placement | place-2 |
| size | about 50,000 cells, `FILL_ENTRIES` 4 to 12 | 57,886 cells at `FILL_ENTRIES` = 4 (83,140 at 8) | synth-4, synth-8 |
| hit throughput | at least 3,960 sectors per 1,000 cycles | 4,000 | bench `test=workload` |
| hit latency | at most six cycles | first beat 5, second beat 6 (bench assertion) | bench `test=full_read` |
| outline | about 2:1, 48% at the start of placement | 308.6 x 155.5 um die, 47.9% | place-2 |
| SLVT share | at most 32% of cells | 3.2% after synthesis | synth-4 |
| signal layers | M1 to M7, M8 and M9 power only | routing settings M2 to M7 (floorplan check); not routed | place-2 |
| static IR drop | 3% per rail | not run | |
| scan | full scan, 32 chains | 18,848 flops swapped to scan flops; chains not stitched | place-2 |
| equivalence | placed netlist equal to the RTL | proved | `make ci-equiv` |

## Using the repository

The test command is

    make ci

which runs the sign-off command's lock, design, bench and mutant checks, the flow through global
placement with its layout and floorplan checks, the equivalence proof of the placed netlist against the
RTL, and the early sign-off of the placed design. `.ci/run` calls it. Other targets: `make synth`,
`make floorplan`, `make global-place`, `make place`, `make picture`, `make sim TEST=random SEED=1`,
`make model` (the protocol models, outside CI).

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
