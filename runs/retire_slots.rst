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

Sign-off
--------

Run rec13a, a clean checkout of commit 2aea7ba with ``make signoff SIGNOFF_FLAGS=--record``, was stopped after
its first checks. The sign-off's RTL check of the base and the grade failed:

::

  ERROR rtl          0 of 1 items passed, 549 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The retire slots' registers were written from four gated clocks into arrays of the module, which the RTL
check's synthesis reads as memories with four write clocks, and it cannot map them (``u_fill.slot_tile``,
``slot_way``, ``slot_code``, ``slot_dirty_keep``, ``slot_written`` and ``slot_installed``). Commit c5291cb holds
them in each slot's own block, as the line buffer's registers are held. The same synthesis of the RTL then
leaves no memory, the RTL check passes on the working build (``signoff run ... --only rtl``, 6 of 6 items),
the flat netlist keeps its 58,271 cells, and both benches pass unchanged. The check is not among those of
``make ci``, so it first ran in rec13a.

Run rec13 cloned commit f6dbdf2 into an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It was
cut off when its machine was shut down, while both forms of the change were being judged, and its build
folder and reports were lost with the machine. None of its figures stands here.

Run rec13b repeated it on a new machine: it cloned commit f6dbdf2 into an empty folder and ran, with an empty
HOME and a new build folder::

    make signoff SIGNOFF_FLAGS=--record

The make judged the four configurations two at a time, each sign-off on six threads, in 142.1 minutes,
and ended with status 2::

    SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal-only form stopped before its sign-off, in the change's own script::

    [ERROR FLW-0986] spare flop spare_arb2a_flop0 of pair 2 would move to clock leaf clknet_leaf_97_clk,
    which the frozen check's except list does not allow

The layout of l1 to l4 was made from commit 3dcfbab in the working build, and on its base no spare flop
changed leaf, so commit 84641ba had emptied the list. The base of rec13b, laid out from commit f6dbdf2 after
the slot registers were regrouped (c5291cb), places the count flops of pair 2 on another leaf. A probe in
rec13b's build that let every spare flop move then stopped at the script's timing gate: the touched paths
timed -13.9 ps of setup at SS on placement wires against the margin of 20 ps, and +5.6 ps on extracted wires
when the gate was lifted for the probe. The worst path ran from ``u_fill.merge_entry_q[3][0]`` through the
base's merge logic into ``spare_arb3a_nor20``, then to ``spare_arb3b_and20`` and ``spare_arb3b_and21`` and
back to ``spare_arb3a_flop1``. Pair 3's two clusters lie 35 um apart on this base, because its
``grant_write`` and ``merge_grant`` do, and the choice of each gate by distance from both clusters crossed
between them twice on one path; the three spare gates on it took 82.6, 73.5 and 45.8 ps. Commit 4895543 takes each pair's
gates from the cluster of its first count flop while that cluster has the type, and names the two count
flops of pair 2 in the frozen check's exceptions. The same probe then timed +108.4 ps on placement wires and
+124.4 ps on extracted wires, against +100.5 and +124.7 ps in l4, with the same 80 spares by type and 122
nets routed again.

Run rec13c moved rec13b's clone to commit 4895543, whose build inputs differ from f6dbdf2's only in the
metal-only form's script and configuration, and judged that form alone::

    make signoff-eco-metal SIGNOFF_FLAGS=--record

It rebuilt only the metal-only form on rec13b's base and ended in 73.9 minutes with status
0::

    SIGNOFF PASS girvan_zc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--record`` the sign-off command wrote the rows of each configuration that it judged into
``runs/signoff.csv``, so the record check had nothing to compare and is not applicable in these runs. The
file that rec13b and rec13c left is committed as it stands.

===========================  ===================  ===================  ===================  ===================
Own check                    ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
                             (rec13b)             (rec13b)             (rec13b)             (rec13c)
===========================  ===================  ===================  ===================  ===================
Four-state reset, RTL        pass                 pass                 pass (patched)       pass (patched)
Four-state reset, netlist    pass                 pass                 pass                 pass
Scan shift                   7,013 bits pass      7,013 bits pass      7,069 bits pass      7,069 bits pass
Broken-chain copy            fails, 96 wrong      fails, 105 wrong     fails, 392 wrong     fails, 378 wrong
SLVT share                   4.4% of 75,962       8.7% of 77,476       4.4% of 76,014       4.4% of 75,962
Port register clocks         0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF
Proof against patched RTL    n/a                  n/a                  EQUIVALENT           EQUIVALENT
===========================  ===================  ===================  ===================  ===================

The ECO configurations' timing, drop and power in sign-off:

=============================  =====================  =====================
Figure                         ``girvan_zc_eco``      metal-only form
                               rec13b (1.2)           rec13c (1.2)
=============================  =====================  =====================
Setup at SS (ps)               +35.5 (+46.5)          +35.5 (+63.8)
Setup at TT, FF (ps)           +160.1, +210.7         +160.2, +209.8
Hold at FF (ps)                +3.8 (+6.5)            +4.6 (+6.0)
Static drop, VDD and VSS       1.72%, 2.07%           1.72%, 2.07%
Workload power at TT           111.65 mW (110.2)      111.64 mW (110.15)
Cells synthesized, placed      59,451, 76,014         59,451, 75,962
Cells added, moved             52, 0                  0, 0 (80 spares used)
=============================  =====================  =====================

In ``girvan_zc_eco`` the ECO added 52 cells (eight count flops and 44 gates) and moved and resized none, and
the touched paths keep +60.6 ps of setup and +32.5 ps of hold in the flow's timing on extracted wires. Its
worst setup path in sign-off is the base's hit counter carry, and its worst hold path the base's
``mem_rd_data[24]`` input, 0.9 ps thinner than in the base. In the metal-only form the touched paths keep +124.4 ps of setup and +34.4 ps of hold on the flow's
extracted wires, and its worst setup and hold paths in sign-off are the base's, the hold path 0.1 ps thinner.

Timing, drop and power, ``func`` mode, from each configuration's ``report.json``, beside release 1.2 (run
rel12):

=============================  =====================  =====================
Figure                         ``girvan_zc``          ``girvan_zc_1g25``
                               1.3 (1.2)              1.3 (1.2)
=============================  =====================  =====================
Period                         888.889 ps             800 ps
Setup at SS (ps)               +35.5 (+63.8)          +41.2 (+16.8)
Setup at TT, FF (ps)           +158.5, +209.6         +131.1, +172.7
Hold at FF (ps)                +4.7 (+7.0)            +6.6 (+5.6)
Static drop, VDD and VSS       1.72%, 2.07%           1.87%, 2.22%
                               (1.70%, 2.01%)         (1.88%, 2.23%)
SLVT share                     4.4% (5.4%)            8.7% (8.2%)
Port registers from the mean   19.4 ps (19.4 ps)      24.4 ps (21.0 ps)
Workload power at TT           111.62 mW (110.13)     124.36 mW (122.40)
Macros, registers, logic       76.99, 14.42, 14.64    85.49, 16.04, 16.28
Clock network, leakage         5.57, 1.61             6.55, 1.65
Cells synthesized, placed      58,259, 75,962         58,049, 77,476
                               (60,339, 76,746)       (60,300, 77,430)
Utilization routed             51.5%                  51.7%
DRC violations                 0                      0
=============================  =====================  =====================

The base's worst setup path at SS is the hit counter's carry (+35.5 ps), and its worst hold path at FF a
``mem_rd_data`` input into the fill engine's return register (+4.7 ps), 2.3 ps thinner than release 1.2's.
The grade's worst setup path at SS runs from a tag macro into a fill entry's tile match (+41.2 ps), and its
worst at TT and FF is still the path from ``mem_wr_ready`` to the enable of the writeback's output clock
gate (+131.1 and +172.7 ps). That path, the grade's worst in release 1.2 and in the flow's report of run l2
(+6.3 ps), keeps at least the +41.2 ps of the worst path at SS in the sign-off's own timing. Why the two
figures differ by more than 35 ps on this path was not traced. The power of the workload rises by 1.5 mW in
the base and 2.0 mW in the grade, in the registers and the clock network, because the workload's miss phase
moves 600 sectors per 1,000 cycles instead of 490 and its window ends earlier.
