Repairs after release 1.3
=========================

Three faults of release 1.3 are mended here, with one false comment of the flow. A stream of hit reads
held a victim's writeback and a fill's merges for as long as it lasted, a write that recompressed a victim
after its cut-off left the writeback's set unchanged, and the handed-off SDC files needed the sign-off
command's helper and its environment to be read. This record gives the runs that showed each fault, the
runs of the mended design and its layout, and the record run of all four configurations.

Bench cases
-----------

The bench gained two runs' worth of cases, joined to existing sign-off runs so that the revision keeps twelve:
``+test=miss_bandwidth +hit_stream`` and ``+test=writeback_random +seed=1 +seeds=4 +recompress``. ``make
bench-sizes`` runs both at 4 and 12 fill entries in both revisions, and ``make ci`` runs it. Every transfer
of every run is also judged against the writes to its tile: a payload first offered at an edge may not carry
a sector that a write accepted at an earlier edge dropped, unless it is the lowest sector of the set, sent
alone and last after that write.

Run t1 ran the new cases on the RTL of release 1.3 (commit dad7ea9, in a working clone). Every case failed
where it should, in both revisions alike, and case B at four entries passed as the fault's description
predicted:

* hit stream against a dirty victim, 4 entries: "read of tile 0c407f30e06 accepted at edge 471 is not answered
  while the stream runs (to edge 4451)" and "0 of the victim's 8 sectors transferred while the stream runs".
  The read was answered at edge 4487 and the victim's sectors left at edges 4459 to 4466, after the stream.
* the same at 12 entries: accepted at 470, answered at 4484, the stream ending at 4449.
* hit stream against a fill, 12 entries: accepted at 4875, answered at 8869, 15 cycles after the stream
  ended. At 4 entries it was answered after 55 cycles.
* recompression, all ten cases at both sizes: the victim sent all eight sectors, for example "writeback of
  tile 1e2ba858c09 offers sector 2 from edge 618, which the write accepted at edge 317 dropped".
* the check of every transfer also failed three existing runs: ``protocol`` ("offers sector 1 from edge
  5547, which the write accepted at edge 5507 dropped"), ``races`` (edge 19365 against a write at 19307)
  and ``random`` (edge 9348 against 9343).

Run t2 ran them on the mended RTL (commit d1b30e2 and its test bounds): all pass at 4 and 12 entries in both
revisions, and the hit-stream and recompression cases also pass at 5, 6, 8, 10 and 11 entries.

===========================================  ===============  ===============
Hit-stream case, base revision               4 entries        12 entries
===========================================  ===============  ===============
Miss against a dirty victim answered after   76 cycles        103 cycles
Longest gap between the victim's transfers   17 cycles        19 cycles
Pauses of the port while the miss waits      2, 22 apart      3, 21 apart
Miss against a fill answered after           59 cycles        60 cycles
===========================================  ===============  ===============

The bounds of the cases are 360 cycles for the answer and 24 cycles for the gap, from the interface's bound
of 24 cycles on the hold of a writeback read or a merge by hit reads. In the case of the requirement (code 1
written at cycle 40 to every line of a set of dirty victims), the victim now sends sectors 1 and 0, the latter
with ``mem_wr_last``. A victim whose sector 0 is clean, written to code 0, sends sector 2, which was on the
port at the write, and then its lowest dirty sector 1.

Every sign-off bench run passes on both revisions (run b4). The figures equal those of release 1.3 but one:
``test=writeback``'s longest empty port under hit reads on one pair every other cycle is 0 cycles, where it
was 50.

Mutants
-------

The sign-off's draw of 30 and 20 mutants on the mended RTL (run ci1, ``make ci`` on the working tree) catches
27 of 30 and 18 of 20. Four survivors are those of release 1.3. The new one, survivor 108, leaves the
request unit's refusal counts unchanged by ``rst_n``. It is argued, not proved, to have no effect at the
ports: reset empties the cache, a hit read of a pair needs a sector that a merge has since written on that
pair, and each merge clears the pair's count. The only way around is a write hit into a line whose other
sectors were claimed without a merge on that pair, followed by the eviction of that line under reads of it,
and no bench run builds that sequence.

A copy of the RTL whose counts are not cleared when a pair serves one (the same statement's other branch)
paused the port again 8 cycles after a pause and failed the hit-stream cases at both sizes, so the cases
now also check that two pauses start at least ten cycles apart.

Layout in the working build
---------------------------

Run w1 laid out the mended RTL in the working build with the committed settings (``make layout``, ``make
ZC_CONFIG=1g25 layout``, ``make eco``, 8 threads). Synthesis gives 58,573 cells with 21,181 registers, 314 and
30 more than release 1.3. The flow's own final report reads:

=================  ==================  ==================  ==========================================
Configuration      Setup SS, TT (ps)   Hold FF (ps)        Note
=================  ==================  ==================  ==========================================
Base               +42.0, +168.5       +7.8
Grade              -7.5, +127.2        +8.1                ``mem_wr_ready`` into the writeback's output
                                                           clock gate, the path whose flow figure
                                                           trails sign-off's (specification, Known
                                                           weaknesses)
``girvan_zc_eco``  +33.5 touched       +5.8                54 cells added, 5 sized or added by repair
=================  ==================  ==================  ==========================================

The metal-only change first stopped in its script (FLW-0983). On this base the merge grant of pairs 2 and 3
lies at x = 113 um and the write grant at x = 188 um, and the forwarded merge data reaches the cone at x =
154 um. Four choices of clusters were timed on placement wires against the 20 ps margin:

=========================================================  ===========================  =================
Choice of each pair's cluster                              Clusters of pairs 0 to 3     Touched setup
=========================================================  ===========================  =================
Cluster of the first count flop, nearest ``grant_write``   arb0a, arb1a, arb2a, arb3a   -18.4 ps
Least farthest distance to the registers and late inputs   request0, request1, grid15,  +14.1 ps
                                                           arb0b
Least longest input-to-register distance, three inputs     arb0a, arb1a, arb0b, arb1b   +1.9 ps
Least late worst path, from arrival, required time and     arb0a, arb0b, request0,      +26.7 ps
1.1 ps per um of wire                                      request1
=========================================================  ===========================  =================

The last is the script's rule (commit 7e4c5e0). Its touched paths keep +49.1 ps of setup and +28.7 ps of hold
routed and extracted, it routes 120 nets again, and no spare flop changes clock leaf.

Hand-off constraints
--------------------

Run h1 built the base and the grade in a working clone (commit bac5043 and its check) and ran ``make
handoff``, which wrote and checked the SDC files of all four configurations. Each file passed the check, and
the files of release 1.3, put in their place, failed it::

    handoff sdc: error: Error: girvan_zc_func_ss.sdc, 72 sources /opt/signoff/sdc.tcl, which is no view
    handoff sdc: scan_en is not held at 0 in func
    handoff sdc: FAIL girvan_zc_func_ss.sdc

Read with sign-off's parasitics, its reference register and its driving cells, the SS and FF ``func`` files
give every port slack of sign-off's report within 0.001 ps, among them +4.688 ps of hold at
``mem_rd_data[24]`` at FF. Read with the views' SPEF and BUFx2 drivers, that hold is +9.9 ps, and other
port groups differ by up to about 27 ps. Without any driver it is -12.7 ps. The mean clock arrivals at the
port registers that the files carry, in ps:

====================  =========  =========  =========
Configuration         SS         TT         FF
====================  =========  =========  =========
``girvan_zc``         324.455    242.099    195.403
``girvan_zc_eco``     324.304    241.999    195.331
metal-only form       324.343    242.026    195.352
``girvan_zc_1g25``    363.547    274.522    224.206
====================  =========  =========  =========

The routed base of run h1 with the corrected comment of the clock stage gave the same clock tree, routed
DEF and netlist, byte for byte, as before it. Its clock wires lie 18% on M4, 15% on M5, 27% on M6 and 23% on
M7, with 5% on M2 and 13% on M3 in short pieces at the pins.

Record runs
-----------

Run rec14 cloned commit 2529913 into an empty folder and ran, with an empty HOME and a new build folder::

    make signoff SIGNOFF_FLAGS=--record

It judged the configurations two at a time, each sign-off on six threads, and ended after 132 minutes:

    SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's slack check failed on one item, and its run was stopped so that the two forms of the change
could start::

    FAIL  slack        41 of 42 items passed, 1495 s
            fail setup/func/SS: -0.007786 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA

Commit 47b7d90 put an LVT BUFx2 in front of that gate's clock pin in the grade. Run rec14g, a clean clone of
it, ran ``make signoff-1g25 SIGNOFF_FLAGS=--record`` in 55 minutes. Its base layout is byte for byte that of
rec14, and its grade layout that of the working build's run w2. The sign-off passed, and the own check of
the port clocks failed::

    SIGNOFF PASS girvan_zc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [ERROR FLW-0961] port registers lie more than 30 ps from their clock's mean arrival at slow

The gate's 302 registers arrived at 394 to 413 ps at SS against a mean of 379.5 ps. Commit fb84187 takes the
buffer in SLVT, which moves them about 5 ps less (run w3 in the working build: 393 to 404 ps against 381.3
ps). Run rec14h, a clean clone of that commit, ran ``make signoff-1g25 SIGNOFF_FLAGS=--record``:

    SIGNOFF PASS girvan_zc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It ended with status 0 in 67 minutes, with its own base and grade layouts, and every own check passed. Its
base layout is byte for byte that of rec14, and its grade layout that of run w3.

``runs/signoff.csv`` holds the figures of rec14 for the base and both forms of the change and those of
rec14h for the grade.

=============================  ===================  ===================  ===================  ===================
Figure                         ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
=============================  ===================  ===================  ===================  ===================
Setup at SS (ps)               +57.3                +18.2                +54.5                +56.0
Setup at TT, FF (ps)           +145.4, +187.9       +103.1, +148.6       +144.7, +188.7       +144.3, +188.8
Hold at FF (ps)                +3.1                 +2.7                 +2.3                 +2.3
Static drop, VDD and VSS       1.72%, 2.06%         1.91%, 2.28%         1.72%, 2.06%         1.72%, 2.06%
Workload power at TT           111.50 mW            124.46 mW            111.53 mW            111.53 mW
Cells synthesized, placed      58,561, 75,149       58,499, 77,163       58,454, 75,203       58,454, 75,149
SLVT share                     7.3%                 9.5%                 7.3%                 7.3%
Scan shift, broken copy        7,015 pass, 105      7,015 pass, 97       7,071 pass, 389      7,071 pass, 189
Port registers from the mean   20.6 ps              22.7 ps              20.7 ps              20.7 ps
Proof against patched RTL      n/a                  n/a                  EQUIVALENT           EQUIVALENT
=============================  ===================  ===================  ===================  ===================

Every own check passed on all four: the four-state reset check on the RTL and the netlist, the scan shift
with its broken copy failing, the SLVT share and the port clocks at SS and FF.

Run rec14h-handoff ran ``make -j4 handoff`` in rec14h's clone, with an empty HOME, beside its sign-off. It
ended with status 0 in 165 seconds and wrote the views of all four configurations, with the SDC files of
both modes at SS, TT and FF. The check read each of the 24 files in OpenSTA with the views alone and passed
them all, and no committed file changed. The final DEFs of ``girvan_zc_eco`` and ``girvan_zc_eco_metal``
that it built are byte for byte those of rec14.
