Retire slots
============

Release 1.3 gives each fill entry a retire slot (specification, Fills and Turnaround). The RTL is that of
commit 3dcfbab. This record gives its synthesis by unit against release 1.2, and the layout runs of the
configurations built on it.

Synthesis by unit
-----------------

``make unit-cells`` synthesizes the block a second time with every module's border kept, for each clock, and
the flat netlist of ``make synth`` is the one that the layout uses. Run synth-7 is the 1.3 RTL at 888.9 ps,
run synth-7g the same RTL at 800 ps. The release 1.2 columns come from the same target on commit ca65654.

=============================  =================  =================  =================  =================
Unit                           888.9 ps, 1.2      888.9 ps, 1.3      800 ps, 1.2        800 ps, 1.3
                               (cells, flops)     (synth-7)          (run g1)           (synth-7g)
=============================  =================  =================  =================  =================
``zc_request``                 11,757 / 4,457     11,842 / 4,459     11,778 / 4,457     11,789 / 4,459
``zc_tags``                    8,417 / 1,667      8,415 / 1,667      8,429 / 1,667      8,405 / 1,667
``zc_bank_pair``, four         3,342 / 2,108      3,419 / 2,108      3,347 / 2,108      3,359 / 2,108
``zc_read_xbar``               4,470 / 1,174      4,468 / 1,174      4,472 / 1,174      4,470 / 1,174
``zc_fill``                    26,490 / 9,290     24,405 / 9,618     26,494 / 9,290     24,437 / 9,618
``zc_writeback``               4,573 / 1,735      4,410 / 1,735      4,601 / 1,735      4,590 / 1,735
``zc_ring_node``, counters     1,512 / 364        1,488 / 364        1,502 / 364        1,478 / 364
Wrappers and top               165 / 26           181 / 26           166 / 26           168 / 26
Sum of the units               60,726 / 20,821    58,628 / 21,151    60,789 / 20,821    58,696 / 21,151
Flat netlist                   60,351 / 20,821    58,271 / 21,151    60,312 / 20,821    58,061 / 21,151
=============================  =================  =================  =================  =================

The fill engine gains 328 registers: four retire slots of 70 data bits and 5 flags, a flag per waiter slot, the
copy of the merge choice by entry, pair and half, and the registered S0 match of the slots, less the issue
register and the finished flags. Its cells fall by 2,085. A first version of the RTL, whose line buffer
selected each sector register's input by the sector of the parked write, synthesized to 61,618 cells at 888.9
ps and 62,669 at 800 ps, 1,267 and 2,357 over release 1.2, and missed the 800 ps estimate by 43 ps on paths
from the merge choice registers. That select fanned out from 32 decoders, one per sector register, to 256
flops each. The select now takes the entry of the write in S2 alone, because a return never meets a parked
write of its own entry (specification, Known weaknesses), and four selects drive the line buffers. The
growth limit of 1,500 cells is met with 2,080 cells to spare at 888.9 ps and 2,251 at 800 ps.

Synthesis's estimate of the layout meets 888.9 ps with 0 ps to spare, on a path from a pair's refusal flag
into the tag unit's dirty bits, as in release 1.2. At 800 ps it misses by 47 ps on the counters' snapshot
path and the same refusal path, both unchanged by the release (1.2 met it by 1 ps). The layout judges them.

Layout
------

Runs l1 and l2 lay out the base and the grade from the flat netlists above, in the working build with the
flow's settings of release 1.2 (``make final`` and ``make ZC_CONFIG=1g25 final``, 8 threads). Run l3 builds
the change with new cells on the base of l1 (``make eco``), and run l4 builds it from the base's spare cells
(``make eco-metal``). The path classes are timed with ``make path-classes`` at placement, at global route on
placement wires and on the global routes (run e1), and on the final stage's extracted wires, setup at SS and
hold at FF.

The start utilization in the frozen outline is 48.10% for the base and 48.09% for the grade (48.78% in
releases 1.1 and 1.2), because synthesis gives 2,080 cells fewer. The floorplan check of 47% to 49% passes.

Worst setup slack by class at SS, in ps, with the number of failing endpoints where there are any:

=====================  ===========  ============  ============  ============  ============  ============
Class                  l1 placed    l1 global     l1 routed     l2 placed     l2 global     l2 routed
                                    route (pl.                                route (pl.
                                    / routes)                                 / routes)
=====================  ===========  ============  ============  ============  ============  ============
Port paths             +9.0         +14.3 /       +43.0         -91.9 (44)    -90.0 (68) /  +6.3
                                    +32.7                                     -40.1 (34)
Clock-gate enables     above +50    above +50 /   above +50     above +50     +9.4 /        +24.7
                                    +33.9                                     +14.1
Macro reads            above +50    above +50     above +50     +17.7         +11.4 /       +25.3
                                                                              +11.7
Other register paths   -50.1 (23)   +33.7 /       +44.7         -179.7 (122)  -15.9 (3) /   +16.7
                                    +33.3                                     +8.2
=====================  ===========  ============  ============  ============  ============  ============

Into the macros and the crossbars, no path lies within 50 ps of failing at any stage of l1, nor in l2 but at
placement (one macro input at -46.0 ps, a merge grant into the write data of P3).

The worst routed path of both is the one of release 1.2, from ``mem_wr_ready`` to the enable of the
writeback's output clock gate: +43.0 ps in l1 and +6.3 ps in l2, against +16.4 ps in run g1r. In l2 the
input's budget counts from a line-buffer register of the fill engine whose clock arrives at 414 ps, and the
gate's clock arrives at 214 ps, so the enable loses the 200 ps between them. At placement the grade's worst paths
start at the reset registers of the writeback (-179.7 ps), which the clock tree and the repair after it
close, and at global route they are the north output ports, as in run e1. The global-route figure of the
ports (-40.1 ps) lies 46 ps under the routed one (+6.3 ps), more than the 26 ps of run e1, and the placement
figure 96 ps under it. Overflow after global route is 25 gcell edges for the base and 100 for the grade, each
over its adjusted capacity by one track with free tracks left (GRT-9010), as in release 1.2 (44 to 78), and the
detailed router leaves no violation in either.

Hold at FF after routing is +8.1 ps in l1 and +8.0 ps in l2, both at ``req_wdata`` inputs of the port
registers, against +7.0 and +5.6 ps in the sign-off of release 1.2.

The change on the base's final database keeps its margins. In l3 the touched paths time +108.0 ps of setup and
+30.8 ps of hold on the flow's wires, and the whole design +43.4 ps and +7.8 ps at FF. In l4 the spares give
+100.5 ps of setup and +31.8 ps of hold on placement wires and +124.7 ps and +30.5 ps on extracted wires. On
this base each pair's count flops sit on the clock leaf of its ``grant_write`` already, so no spare flop changes
leaf and the frozen check excepts nothing. A first run of l4 with the exceptions of release 1.2 stopped at the
script's check (FLW-0986) on ``spare_arb0a_flop1``, and a run that allowed all sixteen spare flops showed that
none moves.
