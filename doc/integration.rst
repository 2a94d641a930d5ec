===============================
Girvan-ZC integration notes
===============================

``girvan_zc`` is a flat hard block in ASAP7, placed twelve times on the GPU, once for each 32-bit GDDR6
channel. Each instance sits between the depth-test unit on its west and east edges and the memory controller
of its channel on its north edge, with the register ring and test access on its south edge. The first
synthesis set four fill entries. The die is 311.58 x 157.41 um with a core of 309.42 x 155.25 um, fixed
at the RTL freeze.

Four configurations are delivered. The base, ``girvan_zc``, runs at 1.125 GHz and carries 38 clusters of
unused spare cells. The later change to the bank arbiters is delivered in two forms, both from the base's
final database and with the same function: ``girvan_zc_eco`` adds new cells on every layer, and
``girvan_zc_eco_metal`` builds the change from the base's spare cells and changes only wires and vias.
``girvan_zc_1g25`` is a 1.25 GHz speed grade of the base, the same RTL laid out again for 800 ps. All four
share the outline, pins, macro places, power grid and abstract, so the parent's floorplan takes any of them.
At the ports the two forms of the change differ from the base only in the cycles in which ``req_ready``
falls (see `Revisions`_), and the grade only in its clock and port budgets (see `Port budgets`_). All keep
the cell name ``girvan_zc``, so a chip instantiates one of them.

The grade follows the memory bin. A 32-bit channel at 18 Gbps carries 72 GB/s, 36 GB/s each way under an
even read-write mix, which is one 32-byte sector per cycle at 1.125 GHz. At 20 Gbps it carries 80 GB/s, and
one sector per cycle each way needs 1.25 GHz. The change order is built on the 1.125 GHz base alone in this
release, so a 20 Gbps part takes the grade without it.

==========================  ==================================================================
Configuration               Fits
==========================  ==================================================================
``girvan_zc``               The change is not approved, or not wanted.
``girvan_zc_eco``           The change is approved before the block's front-end masks are
                            made. Every mask follows the revision's own layout.
``girvan_zc_eco_metal``     The change is approved after the base's front-end masks are made.
                            Those masks stay as the base's, and only the masks of M1 to M7
                            and their vias follow the revision. M8 and M9 stay unchanged.
``girvan_zc_1g25``          The 20 Gbps memory bin, at 1.25 GHz, without the change.
==========================  ==================================================================


Clocks
======

========  ===========================  ===============  =======================================
Port      Functional                   Shift            Notes
========  ===========================  ===============  =======================================
clk       1.125 GHz, 1.25 GHz in       100 MHz          Cache, memory side and the request
          ``girvan_zc_1g25``                            and read data ports
ring_clk  200 MHz                      100 MHz          Ring node and ring ports
========  ===========================  ===============  =======================================

The two clocks are asynchronous, and the block synchronizes all crossings between them. The cache and the
memory side do not need ``ring_clk``, which may stop, or stay off with ``ring_rst_n`` held low, while ``clk``
runs. ``clk`` enters at the middle of the south edge, and ``ring_clk`` east of it. The ring ports are timed
against ``ring_clk`` at the block's port. A ring clock derived by division must therefore reach that port as
the divided clock itself, or as its phase. There is no scan clock port. The tester drives both clock ports
in shift.


Resets
======

``rst_n`` and ``ring_rst_n`` are active low, may assert at any time, and are released inside the block through
a synchronizer of their own clock. Each must stay low for at least three cycles of that clock with that clock
running. Either can be applied alone, and the interface description gives the outcome of each. Both must be
held high while the chains shift.

The memory controller of the channel must be reset with ``rst_n``. From the assertion of ``rst_n`` it must
drop all fill requests and writebacks of this slice that are in progress, and it must send no return for a
request made before the reset. The simplest way is to drive the controller's channel reset from the same net.


Port budgets
============

Port timing is referred to the mean clock arrival at the block's registers. The block's constraints take
inputs from a ``BUFx2_ASAP7_75t_R`` driver and load each output with 4 fF.

================  =================  ===========  =========  ===========  ==========  ==============================
Ports             Clock              Outside      Inside     Outside,     Inside,     Notes
                                                             1.25 GHz     1.25 GHz
================  =================  ===========  =========  ===========  ==========  ==============================
``req_``          clk                360 ps       502 ps     324 ps       449 ps      ``req_ready`` is registered
``rsp_``          clk                400 ps       462 ps     360 ps       413 ps      No backpressure
``mem_``          clk                480 ps       382 ps     432 ps       341 ps      In and out
``ring_``         ring_clk           2.0 ns       2.97 ns    2.0 ns       2.97 ns     In and out, ``ring_node_id``
                                                                                      included
``scan_in/out``   clk or ring_clk    4.0 ns       5.97 ns    4.0 ns       5.97 ns     Shift mode, chain 31 on
                                                                                      ``ring_clk``
================  =================  ===========  =========  ===========  ==========  ==============================

The grade keeps each functional budget's share of the period (40.5%, 45.0% and 54.0%), because the parent's
side of each boundary runs on the same faster clock. Its constraints are the base's files with the grade's
entry of the budget table; the handed-off SDC files of each configuration carry their own figures.

Every input has a minimum delay of 0 outside the block. The worst hold slack of the base is at a
``req_wdata`` input into the request unit's skid buffer (+5.7 ps at FF, run rec16), and that of the grade at
a ``mem_rd_data`` input into the fill engine's return register (+5.6 ps). ``girvan_zc_eco`` reads +5.0 ps,
on the scan link into one of its new count flops, and the metal-only form +5.9 ps, at a ``req_wdata`` input.
The worst input of both forms is a ``req_wdata`` input, as in the base. The parent must not let an
input change before the clock edge. This margin is thin: a
parent that times the block flat, with the block's SPEF and its own wires and variation around it, can read
hold inside the block a few picoseconds worse than the block's own sign-off, and should judge hold at FF
that way as well as against the timing models. In run rec16 every port register of the base and of both
forms of the change lies within 15.8 ps of the mean clock arrival at SS and within 10.9 ps at FF. In the
grade they lie within 24.8 ps at SS and 14.2 ps at FF.


Memory side
===========

``mem_rd_req_ready`` and ``mem_wr_ready`` are not registered in the block. They feed the valid flop and the
enables of the output registers of their handshakes, and the controller must present them within the 480 ps budget (432 ps in
``girvan_zc_1g25``) like any other north input. They may depend on the block's valid outputs in the same cycle, which come from registers.

Fill requests carry the ids 0 to 3, one for each fill entry, and name only the sectors that the entry still
needs. The controller returns each requested sector exactly once, one sector per cycle, in any order and
without backpressure. Four entries keep at most 32 sectors outstanding. At a round trip of 32 cycles, read
misses of uncompressed tiles return 686 sectors per 1,000 cycles (``test=miss_returns``, run b3).

Release 1.3 changes no port and no rule of the handshakes, but the controller sees the ids come back sooner.
An entry hands its finished tile to a retire slot inside the block and takes its next miss at once, so a new
request of an id can follow the last return of its previous request by 7 cycles (about 24 in releases 1.0 to
1.2), and an id may be reused before the block has answered the reads of its previous tile. A controller that
keeps state per id must free it within that time. Requests still leave at most every other cycle, and
``mem_rd_req_ready`` now feeds only the valid flop of the request register, within the same 480 ps budget
(432 ps in ``girvan_zc_1g25``). A stream of reads each followed by a write of one half moves 43.2 tiles per
1,000 cycles at a round trip of 32 cycles instead of 33.7, with its writebacks in step (run b3).

The writeback sends one sector in every cycle in which ``mem_wr_ready`` is 1, which is the full rate of the
write direction of the channel, except that each hit read that refuses one of its sector reads costs two such
cycles. A write to the tile being sent whose code drops one of its unsent sectors also holds the next
transfer until it has passed S2, because it could still take that sector out of the writeback. That takes
three cycles, unless a refused write stalls the pipeline. Writes to other tiles, and writes that drop nothing
still to be sent, hold nothing. The bench measures 1,000 sectors per 1,000 cycles for queued victims of eight sectors (``test=writeback``, run s1).

The transfers of one tile are never interleaved with those of another tile, and the next tile may follow in
the cycle after the last transfer. The sectors of a tile come in any order. ``mem_wr_sector`` names each one,
and ``mem_wr_last`` marks the last transfer of the tile rather than its highest sector. A writeback is
accepted when the transfer with ``mem_wr_last`` completes, and the controller must order a later fill request
of that tile after it. A victim whose writes drop every sector before its first transfer sends nothing.


Pins
====

========  ===========  ===============================================================
Edge      Layers       Ports
========  ===========  ===============================================================
West      M4 and M6    ``req_``, write data lanes split on both sides of the control
                       pins
East      M4 and M6    ``rsp_``, read data lanes split on both sides of the control pins
North     M5 and M7    ``mem_``, fill requests and returns to the west, writeback to the
                       east, read and write sector bits interleaved between them
South     M5 and M7    ``clk`` at the middle on M7, scan inputs and test controls to the
                       west of it, ring ports, ``ring_clk`` and scan outputs to the east
========  ===========  ===============================================================

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's power meshes, and the chip routes no
signal over the block.


Power
=====

The block has one supply pair, VDD and VSS, with its pins on the M9 mesh of 1.6 um straps. Static drop is held
to 3% per rail inside the block, judged with each rail fed from bumps on a 50 um pitch at the points where the
M9 straps pass under each 16 um pad. The ground bumps are assumed half a pitch east of the supply bumps, and
only pads that lie wholly on the block count, which gives 36 feed points on each rail. The drop from the
bumps to those points belongs to the chip and adds to the drop inside the block. The block therefore takes
3% of the supply on each rail as its share of the chip's static-drop budget, and the chip must fit its own
drop, from the supply down to the feed points, into the rest of that budget. The data macros are counted at
4 mW each and the tag macros at 1 mW.

On run rec16 the drop is 1.72% on VDD and 2.07% on VSS in the base and both forms of the change, and the
block draws 112.1 mW on the workload run at TT. Of the base's 112.1 mW the macros draw 77.1, the registers
14.6, the logic 14.5 and the clock network 5.9, and leakage is 1.6. In the grade the drop is 1.91% and 2.29%,
with the macros counted at 4.45 and 1.12 mW, and the block draws 124.0 mW at 1.25 GHz. The power of the macros comes from their models
alone, so both figures are estimates.


Scan
====

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 30 hold the ``clk``
registers and are balanced within 1%, at 682 and 683 flops in the base (run rec16), so one load takes
about 6.8 us at 100 MHz. Chain 31 holds the 104 flops of the ring node. In shift mode ``test_mode`` and ``scan_en``
are 1, both clocks run at 100 MHz, all clock gates are open, and the reset ports drive the logic directly.
The chains are stitched during the layout. The synthesized netlist therefore has none and the RTL ties
``scan_out`` low. The routed netlist has them all.

The ASAP7 scan flops have only an inverted output, so whether a chain inverts depends on its flops. The chain
report of each configuration (``build/flow/final/scan_chains.txt`` for the base,
``build/flow/eco_final/scan_chains.txt`` and ``build/flow/eco_metal_final/scan_chains.txt`` for the two
forms of the change) lists the flops of every chain in shift order and
whether its output is inverted. The test patterns of each configuration must come from its own netlist and
chain report, because the chains of the three differ (see `Revisions`_). The base's 76 spare flops are on
no chain.


Revisions
=========

The second revision changes the pair arbiters alone. In the base only a writeback read can take a bank pair
from a depth-test write, and never twice in a row. In the revision a fill merge that was refused in the
two cycles before also takes its pair ahead of a depth-test write. Hit reads keep the first rank in both.

A write that loses its pair for either reason is held one cycle with the requests behind it, and ``req_ready``
falls as it does for any refused write. The revision can therefore refuse a request in a cycle in which the
base would accept it. Its write backpressure is bounded as follows:

* a depth-test write is held for at most three cycles in a row (a writeback read, the merge and a second
  writeback read of the same pair), against one cycle in the base,
* a merge takes its pair from at most one write, so a fill adds at most one held cycle for each sector that
  it merges, eight for an uncompressed tile,
* on one pair a merge takes a write at most once in four cycles.

Neither arbiter refuses a hit read. Absent a bank conflict, the first beat of a hit still leaves five cycles
after acceptance and the second six. A read accepted behind a held write leaves one cycle later for each
cycle that the write is held, which counts as a bank conflict in both revisions. In return, a stream of
depth-test writes can no longer hold a fill merge back. In the base the parked reads of a fill are answered
only if the writes leave its merges a free cycle on their pairs, and the revision drops that condition.

Everything else that the chip sees is the same in both revisions:

==================  ============================================================================
Item                Both revisions
==================  ============================================================================
Ports and pins      Names, widths, edges, layers and positions
Outline             Die, core, macros and the abstract's blockages
Constraints         The same constraints of ``func`` and ``shift``, so the same clocks, port
                    budgets and exceptions
Clocks and resets   Clock ports and periods, reset rules, and the outcome of each reset
Memory side         The whole contract above, with the writeback at one sector per cycle and
                    ``mem_wr_last`` on the last transfer of a tile
Power               Supply pins, grid, feed points (``signoff/girvan_zc.sources.toml``) and the
                    3% share of static drop
Scan                32 chains with the same ports and shift rules
==================  ============================================================================

``girvan_zc_eco`` adds 52 cells beside the arbiters (eight scan flops of the refusal counts and 44 gates),
moves no cell and changes no clock buffer. ``girvan_zc_eco_metal``
adds, moves and resizes no cell, fill included. It connects 80 of the base's spare cells (the eight count
flops and 72 gates) by new wires and vias on M1 to M7. In ``girvan_zc_eco`` the eight flops are clocked from
the leaves that clock their pairs' arbiters, and in ``girvan_zc_eco_metal`` they keep the leaves of their
spare clusters. Both join four scan chains, two flops in each. The sign-off of run rec16 gives +43.7 ps of
setup at SS and +5.0 ps of hold at FF for ``girvan_zc_eco``, and +46.9 ps and +5.9 ps, on the base's worst
setup path, for the metal-only form. Both are signed off.


Hand-off views
==============

``make handoff`` builds the views of all four configurations, with the same file names in a folder for each:
``build/handoff/girvan_zc/`` from the base's routed layout, ``build/handoff/girvan_zc_1g25/`` from the
grade's, and ``build/handoff/girvan_zc_eco/`` and ``build/handoff/girvan_zc_eco_metal/`` from the databases
that the two ECO scripts leave. Each form of the
change therefore has its GDS, abstract, timing models, netlist and parasitics written from its own layout.
``make handoff-1g25``, ``make eco-handoff`` and ``make eco-metal-handoff`` build one folder alone. The GDS
of ``girvan_zc_eco_metal`` places the same cells as the base's at the same places, which the frozen check's
base layers item holds (run s1), so it differs from the base's only in its wires and vias.

The SDC files are written from the block's constraints for each mode and corner, and read in a standard
timer with only the views and the kit's libraries. Each holds its configuration's period and port budgets,
holds ``scan_en`` at 0 in ``func`` as sign-off does, and propagates the clocks. Each port delay counts from
the clock arrival at the register nearest the mean arrival at that corner, taken on the configuration's own
layout with an ideal edge at the clock port, late for maximum delays and early for minimum delays as at
sign-off. The two forms of the change therefore carry arrivals of their own. ``make handoff`` reads every
file so in OpenSTA, in a clean environment, and fails on any error or warning, or on a ``func`` file that
leaves ``scan_en`` free.

The files set no driving cell, so the parent's own drivers must be timed at the inputs. Sign-off drives each
input with a BUFx2, and with an ideal input edge the hold at the ``mem_rd_data`` inputs at FF reads -12.7 ps
in the base. The SPEF view is the flow's own extraction, which sign-off does not use. With the SPEF view and
the BUFx2 drivers, that hold read +9.9 ps against +4.7 ps at sign-off on the base of release 1.3, and other
port groups differed by up to about 27 ps (run h1, ``runs/repairs.rst``). A parent that times hold at the ports against the views must keep
that difference in hand.

=========  ==================================  =================================================
View       File                                Contents
=========  ==================================  =================================================
GDS        ``girvan_zc.gds``                   Layout with the macros merged
LEF        ``girvan_zc.lef``                   Outline, pins, and every layer in use blocked over
                                               the die
Liberty    ``girvan_zc_ss.lib``,               Timing model of the ports at SS (0.63 V, 100 C),
           ``girvan_zc_tt.lib``,               TT and FF, functional mode, each written in a
           ``girvan_zc_ff.lib``                session with only that corner loaded
Netlist    ``girvan_zc.v``                     Routed netlist with scan chains, without taps and
                                               fill
SPEF       ``girvan_zc.spef``                  Parasitics of the routed layout. The kit gives one
                                               set of extraction rules, so it serves every corner.
SDC        ``girvan_zc_func_ss.sdc``,          Block constraints of each mode at SS, TT and FF,
           ``girvan_zc_shift_ss.sdc``, and     each read with the views of its corner
           the same for ``tt`` and ``ff``
=========  ==================================  =================================================

The constraints and the timing models name no driving cell, so the parent's own drivers are not counted
twice. The timing models leave out path exceptions with ``-through`` or ``-to``, which can make them tighter
than the block. The timing and IR-drop reports come from sign-off and stay under ``build/signoff/girvan_zc/``,
``build/signoff/girvan_zc_eco/`` and ``build/signoff/girvan_zc_eco_metal/``.
