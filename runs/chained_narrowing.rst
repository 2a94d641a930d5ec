Narrowing behind a chained entry
================================

A write that narrows a victim's writeback keeps the sectors that reads parked on the tile still take from
the memory. The fill engine counted for that every wanted sector of every entry of the tile, and the whole
need of a read parking in S2. An entry that waits behind another entry of the tile takes part of those
sectors from the line that it inherits, not from the memory, so the victim could send sectors that its
last write had dropped and that no read needed. This record gives the runs that showed the case, the runs of
the mended RTL (commit de8b1e9), and the record run of all four configurations.

Bench case
----------

The case ``chained_read`` joins the group ``+test=narrowing``, which sign-off runs with ``+test=writeback``
and ``make bench-sizes`` runs at 4 and 12 entries in both revisions. A set holds four lines with all eight
sectors dirty at code 3, and ``mem_wr_ready`` is held at 0. A read of a new tile of the set chooses victim
X and cuts it at once, and its first transfer, sector 1, is offered and held. Ten cycles later come a write
of code 3 mask f0 (it parks on the refetch, entry E1), a read of mask 0f (it parks in E1), a write of code 3
mask 01 (behind the waiting read, entry E2), a read of mask f0 (it parks in E2, which finds those sectors in
the line it inherits from E1) and a write of code 2 mask 02, which drops sectors 4 to 7. Forty cycles after
the last request ``mem_wr_ready`` rises. X must send sectors 0 to 3 alone.

A second round, run with five entries or more, puts one more entry in the chain: a read of sector 1 parks
in E2, a write of sector 2 goes behind it into E3, and the read of the upper half parks in E3, two lines down
the chain from the write that gave those sectors. The write of code 2 then takes a fifth entry.

The reference model now records, for each read, the edge of the write whose value it sees in each sector.
A dropped sector in a writeback is excused only when a read still waiting at the drop names it and sees a
value that may be in the memory: one that no write gave, or one given by a write accepted before the
writeback's first offer. A write accepted from the first offer on came after the cut-off and parked.

Runs
----

Run t5 ran ``test=chained_read`` at every entry count from 4 to 12 in both revisions, on the RTL of commit
4697103 with the new bench, and on the mended RTL.

* RTL of 4697103: 36 runs, all fail. At 4 entries the requests are accepted at edges +0 +11 +12 +13 +16
  +20 and X offers ``sectors 1 2 3 4 5 6 7 0 (last)``; at 12 entries they come at +0 +11 +12 +13 +14 +15,
  with the read of the upper half still in S2 when the write of code 2 is in S1, and X offers the same. The
  second round fails the same way at 5 to 12 entries. Every read returns its values, so the fault costs
  four transfers and writes dropped values to the memory.
* Mended RTL: all 36 runs pass, and X offers ``sectors 1 2 3 0 (last)`` in both rounds.

Two partial copies of the mend were run on the same case. One that counts the whole need of a read parking
in S2 fails the first round at 12 entries and passes at 4, where the entry count spaces the requests. One
whose record of an entry's line leaves out the line that an entry still behind another inherits in turn
fails the second round at 12 entries. At 4 entries the port's count of free entries spaces these requests,
so the read is out of S2 before the write of code 2 reaches S1, and sign-off's bench, which runs at 4
entries, does not reach the S2 term of a read parking in an existing entry.

Run b6 ran every bench run of the design description (twelve runs, ``+test=writeback +narrowing`` among
them) on the mended RTL at every entry count from 4 to 12 in the base revision and at 4, 8 and 12 in the
second, 144 runs, and all passed. Run r2 ran ``test=random`` (seeds 1001 to 1012) and ``test=writeback_random
+recompress`` (seeds 2001 to 2012) at 4, 6, 8, 10 and 12 entries in the base revision, and both (seeds 3001
and 4001 on) at 4 and 12 entries in the second, 14 runs of twelve seeds, and all passed.

The fill engine's bench now checks, at each completion that hands a line to the entry behind a retire slot,
that the entry's record of the line it was to inherit equals the slot's valid bits. All 17 of its cases
pass (run f2). A copy of the RTL that records only the lower half of that line fails the check in 8 of the
17 cases (``entry 2 behind retire slot 1 of tile 03ec82459a0 takes over sectors ff, expected to inherit
0f``).

Run b7 ran ``test=miss_bandwidth`` at round trips of 16, 24, 32, 48, 64 and 128 cycles on the mended RTL
(commit bf90b29). Every figure equals that of run b5: at 32 cycles 686.0 returns, and 518.6 sectors and 43.2
tiles of the read-then-write stream, per 1,000 cycles.

Layout
------

The new RTL synthesizes to 59,836 cells at 4 entries, 687 more than before, and each entry holds eight more
flops for its record. All four configurations were laid out from synthesis in the record run below, with the
flow and both ECO scripts unchanged. The metal-only change chose its clusters anew and logged::

    eco: pair 1 takes waiting from net15904, ahead of net21446
    eco: touched paths at 92.3 ps setup (slow) and 30.2 ps hold (fast) on placement wires
    eco: touched paths at 111.9 ps setup (slow) and 31.5 ps hold (fast) on extracted wires

and the all-layer change::

    eco: touched paths at -14.6 ps setup (slow) and 26.5 ps hold (fast)
    eco: 2 cells added or sized by repair, touched paths now at 37.6 ps setup and 26.5 ps hold

Record run
----------

Run rec16 cloned commit bf90b29 into an empty folder and ran, with an empty HOME and a new build folder::

    make signoff SIGNOFF_FLAGS=--record

It judged the configurations two at a time, each sign-off on six threads, and ended with status 0 after 178
minutes::

    SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both ECO proofs ended EQUIVALENT.

=============================  ===================  ===================  ===================  ===================
Figure                         ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
=============================  ===================  ===================  ===================  ===================
Setup at SS (ps)               +47.1                +19.3                +43.7                +46.9
Setup at TT, FF (ps)           +141.3, +190.1       +121.0, +165.0       +141.8, +190.1       +141.7, +190.2
Hold at FF (ps)                +5.7                 +5.6                 +5.0                 +5.9
Static drop, VDD and VSS       1.72%, 2.07%         1.91%, 2.29%         1.72%, 2.07%         1.72%, 2.07%
Workload power at TT           112.10 mW            123.95 mW            112.13 mW            112.12 mW
Cells synthesized, placed      59,836, 77,237       59,832, 78,592       60,079, 77,289       60,079, 77,237
SLVT share                     7.0%                 8.6%                 6.9%                 7.0%
Scan shift, broken copy        7,020 pass, 97       7,020 pass, 104      7,076 pass, 381      7,076 pass, 302
Port registers from the mean   15.8 ps              24.8 ps              15.8 ps              15.8 ps
Proof against patched RTL      n/a                  n/a                  EQUIVALENT           EQUIVALENT
=============================  ===================  ===================  ===================  ===================

The base's worst setup path at SS now runs from a ``req_mask`` input into the request port's
``bubble_due`` and ``req_ready`` registers, and at TT and FF from ``mem_wr_ready`` into the enable of the
writeback's output gate. The grade's worst runs from the read data of the tag macro of way 2 into
``s2_alloc_wait``, a path that sign-off marks as an estimate because the macro's timing view is typical
only; its output gate's enable reads +38.6 ps and its ``mem_wr`` outputs +59.5 ps. ``girvan_zc_eco``'s worst
runs from the fill engine's written mask into the enable of pair 1's merge data gate, and its worst hold is
the scan link into pair 2's new count flop. Coverage is 99.77% of lines and 99.61% of branches, the same
three lines and two branches left as before, and the draw of mutants catches 27 of 30 and 18 of 20, the
same five survivors. The placement starts at 48.49% in the base and 48.51% in the grade, and ends routed at
51.8% and 52.1%. The all-layer change adds 52 cells and moves or resizes none. Every own check passed on all
four: the four-state reset check on the RTL and the netlist, the scan shift with its broken copy failing,
the SLVT share and the port clocks at SS and FF.

Run rec16-handoff ran ``make -j4 handoff`` in the same clone, with an empty HOME. It ended with status 0 in
120 seconds, all 24 SDC files passed the check, and no committed file changed. ``runs/signoff.csv`` holds the
figures of rec16, and the picture in the README is the routed base of rec16.
