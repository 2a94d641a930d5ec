Repairs of the writeback's narrowing
====================================

The narrowing of a victim's writeback by later writes, added after release 1.3, lost data in one case, left
two cases of the requirement unmet and slowed the writeback. A write that parked on a cut victim dropped
sectors that a read parked ahead of it still needed from the memory, so that read returned stale data. A
set emptied before its first transfer still sent its lowest sector, and a write that parked on the victim
before its cut-off narrowed nothing. Any write to the set of a tile being sent held its next transfer. This
record gives the runs that showed each fault, the runs of the mended RTL, the layout repair that the
metal-only change then needed, and the record run of all four configurations.

Bench cases
-----------

The group ``+test=narrowing`` (joined to ``+test=writeback`` in sign-off, and part of ``make bench-sizes``)
holds four cases:

* stale read: a write of code 3 mask f0, a read of mask ff and a write of code 0, 1 or 2 mask 01 to a victim
  cut with eight dirty sectors, 4 and 5 cycles after the miss, also with ``mem_wr_ready`` held at 0,
* whole set dropped: a code-2 write of mask 10 to each line of a set whose victim is queued behind another
  and holds sectors 4 to 7 dirty,
* write parked before the cut-off: a read of sector 1 and then a code-2 write of mask 04 to a victim that
  is chosen but not cut, with sectors 0 and 4 to 7 dirty,
* writes to other tiles of the victim's set, or to the victim itself with code 3, in every cycle of six
  writebacks.

The model now keeps, for each drop, whether a read still waiting at the write names the sector, and
excuses the lowest sector at the end of a tile only when the write that dropped it came after the victim's
first transfer. The existing case of a queued victim recompressed to code 0 expected that victim to send its
lowest dirty sector, which the requirement does not allow, and now expects nothing from it.

Run t3 ran the group on the RTL before the repair (commit d2a81c8), at every entry count from 4 to 12 in
both revisions, with the same outcome at each:

* stale read, code 1 at +4: ``victim 06ca39a578c offered sectors 1 0 (last)`` and ``read 5 of tile
  06ca39a578c accepted at cycle 282, beat at 341: sector 2 is 25e9a24c..., expected 1128ae95...``, and
  the same for code 0 (sector 1) and with ``mem_wr_ready`` held. The code-2 write keeps sectors 0 to 3 and
  passes, as it should,
* whole set dropped: ``victim 0a2047e9137 sent sectors 4 (last) after writes dropped its whole set before
  any of it was offered, expected no transfer``,
* write parked before the cut-off: ``victim 163ea911039 sent sectors 4 5 6 7 0 (last), expected sectors 01
  in 1 transfers``,
* writes to other tiles of the set: ``48 sectors in 180 cycles, 132 cycles with mem_wr_ready at 1 and
  nothing offered, expected 0``, and writes of code 3 to the victim itself: 48 sectors in 192 cycles, 144
  empty.

Run t4 ran the group, ``+recompress`` and ``+hit_stream`` on the mended RTL (commit dc76ab4) at every entry
count from 4 to 12 in both revisions, 54 runs, and all passed. Each stale-read victim sends sectors 1, 2, 3
and 0, the queued victim of the second set sends nothing, the victim with a write parked before its cut-off
sends sector 0 alone, and both rate cases send 48 sectors in 48 cycles with no empty port cycle. The
requirement's own case, a code-1 write 40 cycles after the choice, still sends sectors 1 and 0.

Random runs
-----------

Run r1 ran ``test=random`` and ``test=writeback_random`` with the new model, eight seeds a run from seeds 100,
200, 300, 400 and 500. On the RTL before the repair, 8 of 30 runs at 4, 8 and 12 entries failed, three of
them on stale read data, one at each entry count (``read 7523 of tile 07ea2b38415 ... sector 1 is
2260bff0...`` at 12 entries), and five on a sector offered after a write had dropped it. On the
mended RTL all 72 runs of seeds 100 to 400 at every entry count from 4 to 12 pass in the base revision, and
all 24 at 4, 8 and 12 entries in the second.

Run b5 ran ``test=miss_bandwidth`` at round trips of 16 to 128 cycles on the mended RTL (commit 7eb93eb). The
figures equal those of release 1.3 but at 16 cycles, where the read-then-write stream gives 694.6 sectors and
57.9 tiles per 1,000 cycles (695.9 and 58.1), and at 24 cycles, 584.0 sectors (584.1). The workload's miss
phase moves 596 sectors per 1,000 cycles (600). All stay above release 1.2's.

A later round of the case of a write parked before the cut-off (commit 7eb93eb) holds sectors 4 to 7 dirty
alone, so that the write empties the set before its cut-off, which sign-off's coverage had left open (the
acceptance of a queued victim whose set is empty at its cut-off). On the RTL before the repair the victim
sends sectors 5, 6, 7 and 4, and on the mended RTL nothing, at every entry count in both revisions.

RTL and timing
--------------

The first layout of the mended RTL (run l1, commit b91c633) timed +22.0 ps at SS at global route from the
writeback's slot counters through the new transfer hold into the enable of its output clock gate. The
sectors still to send now feed the holds from a register, which only widens a hold, because a victim loses
sectors after its cut-off alone and offers none within three cycles of it (commit bf92946). The acceptance
of an emptied victim is taken from a register for the same reason (commit 504e7f7). Run l2 (commit
bf92946) then gave +37.9 ps of setup and +6.5 ps of hold in the base, and +14.2 and +7.1 ps in the grade,
by sign-off's slack check.

Metal-only change
-----------------

On the layout of run l2 the metal-only change stopped in its script::

    eco: touched paths at -33.8 ps setup (slow) and 32.8 ps hold (fast) on placement wires
    [ERROR FLW-0983] the spares miss the margins of 20 ps setup and 8 ps hold

The merge grants of pairs 1 to 3 lay at x = 94 to 97 um, beside their macros, and their write grants at x =
188 to 195 um, and the change rewrites both from the same late inputs. Pair 3's worst path ran from the fill
engine's merge choice, 855 ps into the cycle, through the spares to its merge grant. Other clusters, named
by hand, gave no better:

========================  =======================
Pair 3's cluster          Touched setup
========================  =======================
grid17 (the script's)     -33.8 ps
request0                  -26.9 ps
grid15                    -37.0 ps
arb3a                     -54.2 ps
========================  =======================

Each merge grant now stands beside its write grant from global placement on, before the spares go in, and
repair drives the wire from the register to its macros (run l3, 4 threads). The changed registers then
start at +257.6 ps against +176.8 ps, and the touched paths timed at -2.4 ps. The worst of them took the
forwarded merge data from the far end of an inverter pair that repair had put on its way to pair 3's S3
register, 50 um west, at 1,001.5 ps. The script now takes each pure input of the change from the first copy
of its signal (commit 22620cc). On the base of run l2, that alone left -33.7 ps. With both, on the base of
run l4 (commit 22620cc, 8 threads):

    eco: pair 3 takes forward from _024952_, ahead of net18829
    eco: touched paths at 107.5 ps setup (slow) and 26.2 ps hold (fast) on placement wires
    eco: touched paths at 124.7 ps setup (slow) and 28.3 ps hold (fast) on extracted wires

Sign-off's slack check on run l4 read:

=============================  ==========  ==========
Configuration                  Setup SS    Hold FF
=============================  ==========  ==========
``girvan_zc``                  +33.8 ps    +6.7 ps
``girvan_zc_eco``              +33.8 ps    +6.8 ps
metal-only form                +33.8 ps    +6.8 ps
``girvan_zc_1g25``             +30.4 ps    +6.1 ps
=============================  ==========  ==========

Record run
----------

Run rec15 cloned commit 7eb93eb into an empty folder and ran, with an empty HOME and a new build folder::

    make signoff SIGNOFF_FLAGS=--record

It judged the configurations two at a time, each sign-off on six threads, and ended with status 0 after 172
minutes::

    SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its base, ``girvan_zc_eco`` and metal-only layouts give the same figures as run l4 in the working build, and
both ECO proofs ended EQUIVALENT. A first record run on commit 22620cc was stopped when sign-off's coverage
in the working build showed the branch that commit 7eb93eb then covered.

=============================  ===================  ===================  ===================  ===================
Figure                         ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
=============================  ===================  ===================  ===================  ===================
Setup at SS (ps)               +33.8                +30.4                +33.8                +33.8
Setup at TT, FF (ps)           +149.7, +199.8       +114.1, +159.1       +150.7, +201.2       +149.8, +200.1
Hold at FF (ps)                +6.7                 +6.1                 +6.8                 +6.8
Static drop, VDD and VSS       1.72%, 2.06%         1.93%, 2.32%         1.72%, 2.06%         1.72%, 2.06%
Workload power at TT           111.62 mW            124.72 mW            111.64 mW            111.63 mW
Cells synthesized, placed      59,149, 76,168       59,563, 77,937       59,276, 76,220       59,276, 76,168
SLVT share                     5.8%                 8.5%                 5.9%                 5.8%
Scan shift, broken copy        7,016 pass, 104      7,016 pass, 114      7,072 pass, 397      7,072 pass, 206
Port registers from the mean   24.5 ps              20.4 ps              24.5 ps              24.5 ps
Proof against patched RTL      n/a                  n/a                  EQUIVALENT           EQUIVALENT
=============================  ===================  ===================  ===================  ===================

The base's worst setup path at SS now runs inside the writeback, from its transfer count into a slot's drop
mark (``u_writeback.sent[1]`` to ``u_writeback.slot_drop[1]``), and at TT and FF from ``mem_wr_ready`` into
the enable of its output gate. The grade's worst runs into a ``mem_wr_data`` output. Coverage is 99.76% of
lines and 99.60% of branches, and the draw of mutants catches 27 of 30 and 18 of 20, the survivors of
release 1.3 and the refusal counts kept through ``rst_n``. The placement starts at 48.36% in the base and
48.43% in the grade. The all-layer change adds 52 cells (8 flops, 44 gates), of which repair sized or added
15 to take its touched paths from -81.6 to +17.0 ps in the flow's timing. Every own check passed on all
four: the four-state reset check on the RTL and the netlist, the scan shift with its broken copy failing, the
SLVT share and the port clocks at SS and FF.

Run rec15-handoff ran ``make -j4 handoff`` in the same clone, with an empty HOME. It ended with status 0 in
108 seconds, all 24 SDC files passed the check, and no committed file changed. ``runs/signoff.csv`` holds the
figures of rec15.
