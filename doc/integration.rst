===============================
Girvan-ZC integration notes
===============================

``girvan_zc`` is a flat hard block in ASAP7, placed twelve times on the GPU, once for each 32-bit GDDR6
channel. Each instance sits between the depth-test unit on its west and east edges and the memory controller
of its channel on its north edge, with the register ring and test access on its south edge. The first
synthesis set four fill entries, and the die is 311.58 x 157.41 um with a core of 309.42 x 155.25 um (run
route-7). Two revisions are to be delivered, the base and the revision with the later change to the bank
arbiter, which will share the outline, the pins and the macros. Only the base is built so far.


Clocks
======

========  ==================  ===============  ================================================
Port      Functional          Shift            Notes
========  ==================  ===============  ================================================
clk       1.125 GHz           100 MHz          Cache, memory side and the request and read
                                               data ports
ring_clk  200 MHz             100 MHz          Ring node and ring ports
========  ==================  ===============  ================================================

The two clocks are asynchronous, and the block synchronizes all crossings between them. ``clk`` enters at the
middle of the south edge, and ``ring_clk`` east of it. The ring ports are timed against ``ring_clk`` at the
block's port. A ring clock derived by division must therefore reach that port as the divided clock itself, or
as its phase. There is no scan clock port. The tester drives both clock ports in shift.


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

================  =================  ===========  =========  ============================================
Ports             Clock              Outside      Inside     Notes
================  =================  ===========  =========  ============================================
``req_``          clk                360 ps       502 ps     ``req_ready`` is registered
``rsp_``          clk                400 ps       462 ps     No backpressure
``mem_``          clk                480 ps       382 ps     In and out
``ring_``         ring_clk           2.0 ns       2.97 ns    In and out, ``ring_node_id`` included
``scan_in/out``   clk or ring_clk    4.0 ns       5.97 ns    Shift mode, chain 31 on ``ring_clk``
================  =================  ===========  =========  ============================================

``mem_rd_req_ready`` and ``mem_wr_ready`` are not registered in the block. They feed the enables of the output
registers of their handshakes, and the controller must present them within the 480 ps budget like any other
north input. They may depend on the block's valid outputs in the same cycle, which come from registers.
Fill requests carry the ids 0 to 3, one for each fill entry. The block can offer one writeback sector in
every cycle, which is the full rate of the write direction of the channel. The sectors of a tile come in any
order, and ``mem_wr_last`` marks the last transfer of the tile rather than its highest sector.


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
only pads that lie wholly on the block count. The drop from the bumps to those points belongs to the chip and
adds to the drop inside the block. The chip must therefore budget it on top of the block's 3%. The data macros
are counted at 4 mW each and the tag macros at 1 mW.


Scan
====

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 30 hold the ``clk``
registers and are balanced within 1% at about 605 flops, so one load takes about 6.1 us at 100 MHz. Chain 31
holds the ring node. In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 100 MHz, all clock
gates are open, and the reset ports drive the logic directly. The chains are stitched during the layout. The
synthesized netlist therefore has none and the RTL ties ``scan_out`` low. The routed netlist has them all.


Hand-off views
==============

``make handoff`` builds the views of the base revision from the routed layout and places them under
``build/handoff/girvan_zc/``. The later change has no routed revision yet, so it has no views.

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
SDC        ``girvan_zc_func.sdc``,             Block constraints for each mode
           ``girvan_zc_shift.sdc``
=========  ==================================  =================================================

The constraints and the timing models name no driving cell, so the parent's own drivers are not counted
twice. The timing models leave out path exceptions with ``-through`` or ``-to``, which can make them tighter
than the block. The timing and IR-drop reports come from sign-off and stay under ``build/signoff/``.
