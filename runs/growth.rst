Growth from synthesis to layout
===============================

The synthesized netlist of run synth-5 holds 58,703 standard cells (9,907.3 um2) and 12 macros. Its
layout on commit f93ac1c was built again from synthesis to GDS (run route-8) and gave the figures of
route-7: 85,871 cells and 13,140.4 um2, or 12,947.2 um2 without the taps, which is the area that
sign-off reports. ``make cell-classes`` counts each stage of that layout against the synthesized
netlist, and ``make build/flow/reports/asap7/girvan_zc/base/6_final.hold_buffers.txt`` sorts the hold
buffers by the endpoints that they serve.

Classes
-------

A cell whose name is in the synthesized netlist is a synthesized cell, of the kind that its
synthesized master gives. The flow keeps every register name through the scan swap, so a flop that
became a scan flop is counted at its synthesized area, and the scan swap row holds the difference of
each pair. Any other change of master counts as resizing. Inserted cells are told apart by their
instance names, which the flow never reuses, so a name also tells the stage that made the cell.

.. list-table::
   :header-rows: 1

   * - class
     - instance names
     - made by
   * - port buffers
     - ``inputN``, ``outputN``, ``port_input_buffer``, ``scan_input_buffer_N``, ``scan_output_buffer_N``
     - port buffering in global placement, the port hook, scan stitching
   * - scan enable tree
     - ``scan_enable_leaf_N``, ``scan_enable_branch_N``
     - scan stitching
   * - design-rule repair buffers
     - ``rebufferN`` found in the placed database, ``load_slewN``
     - repair in timing-driven global placement, resizing after placement, global route
   * - setup repair buffers
     - ``rebufferN`` not found in the placed database
     - setup repair from the clock tree on, which uses the same name
   * - logic rebuilt by setup repair
     - ``remapN``
     - setup repair, which rebuilds cones of logic
   * - hold buffers
     - ``holdN``
     - hold repair on the clock tree stage, after global route and after detailed routing
   * - clock tree buffers
     - ``clkbuf_*``, ``macro_clock_<group>_buffer_N``
     - the tree builder, the macro branches of ``flow/clock_finish.tcl``
   * - taps and end caps
     - ``TAP_*``, ``PHY_EDGE_ROW_*``
     - the floorplan
   * - inserted ties
     - tie cells not in the netlist
     - resizing after placement, behind the two reset synchronizers
   * - spare cells and their ties
     - ``spare_<cluster>_<type>N``, ``spare_<cluster>_tie``
     - the spare stage after global placement (release 1.1)

Fillers are left out. No cell of any stage fell into the row of cells that no rule classes.

.. list-table:: Cells and area of the routed layout of run route-8 by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - added at
   * - synthesized flops
     - 19,909
     - 5,806.0
     -
   * - synthesized clock gates
     - 47
     - 12.3
     -
   * - synthesized ties
     - 33
     - 1.4
     -
   * - synthesized other logic
     - 38,714
     - 4,087.5
     -
   * - synthesis buffers removed
     - -158
     - -50.6
     - floorplan
   * - ties of the scan outputs removed
     - -32
     - -1.4
     - scan stitching
   * - other synthesized logic removed
     - -713
     - -59.9
     - global placement (185 inverters), setup repair (528)
   * - scan swap of 19,905 flops
     -
     - +1,451.1
     - floorplan
   * - resizing of 3,941 cells
     -
     - +25.5
     - placement and every repair
   * - port buffers
     - 2,895
     - 180.1
     - global placement
   * - scan enable tree
     - 669
     - 81.5
     - global placement
   * - design-rule repair buffers
     - 7,615
     - 546.4
     - global placement (9,260 there)
   * - setup repair buffers
     - 1,549
     - 112.7
     - clock tree, global route
   * - logic rebuilt by setup repair
     - 458
     - 52.0
     - clock tree, global route
   * - hold buffers
     - 7,247
     - 466.7
     - clock tree (2,529), global route (2,814), detailed route (1,904)
   * - clock tree buffers
     - 1,010
     - 235.6
     - clock tree
   * - taps and end caps
     - 6,626
     - 193.2
     - floorplan
   * - inserted ties
     - 2
     - 0.1
     - placement
   * - routed layout
     - 85,871
     - 13,140.4
     -
   * - growth over synthesis
     - 27,168
     - 3,233.1
     -

The floorplan adds 6,468 cells and 1,594 um2, placement 12,636 cells and 915 um2, the clock tree
3,213 cells and 434 um2, global route 2,947 cells and 180 um2, and detailed routing 1,904 cells and
111 um2.

Nearly half of the added area is the scan swap, which every flop needs. The taps are a quarter of the
added cells but only 193 um2. Of the 9,077 buffers that global placement puts down for design rules,
about nine in ten sit on nets that span more than 50 um. About 3,000 of them drive 340 nets of more
than 32 loads, 2,750 sit on long nets of fewer loads from the logic, and about 1,400 carry the write
data of the west port registers, the returned sectors and the read data of the macros across the
die, so that class follows the wiring of the floorplan. The clock tree has one buffer for every 20
registers. The hold buffers are out of proportion: 7,247 delay cells, a quarter of all cells that the
layout adds, where 2,316 endpoints missed hold when the clock tree stage repaired it.

Hold buffers
------------

Each hold buffer was put down to the stage that inserted it and to the endpoint behind it, on the
routed database of route-8 at the fast corner, where every one of them binds (the slow corner was
checked the same way and binds nowhere). A buffer counts as surplus where its path keeps the 5 ps
margin of the repairs without it.

.. list-table:: Hold buffers of run route-8 by endpoint and stage, with the surplus ones in brackets
   :header-rows: 1

   * - endpoint
     - clock tree
     - global route
     - detailed route
     - total
   * - port registers (``req_wdata``, ``mem_rd_data``, ``req_tile``)
     - 1,721 (376)
     - 965 (953)
     - 904 (707)
     - 3,590 (2,036)
   * - register to register (``s2_wdata``, ``merge_wdata``, fill data)
     - 252 (122)
     - 912 (897)
     - 571 (571)
     - 1,735 (1,590)
   * - scan links
     - 465 (239)
     - 883 (811)
     - 412 (411)
     - 1,760 (1,461)
   * - scan input ports
     - 28 (5)
     - 38 (34)
     - 4 (4)
     - 70 (43)
   * - macro inputs
     - 63 (46)
     - 16 (16)
     - 13 (13)
     - 92 (75)
   * - total
     - 2,529 (788)
     - 2,814 (2,711)
     - 1,904 (1,706)
     - 7,247 (5,205)

The paths need about 2,000 hold buffers, and two repairs made most of the rest. The repair after
global route is the larger one. Its estimate of the clock tree runs late, as the flow's own clock
reports of the three stages show at the fast corner::

  4_cts      230.5 network latency u_fill.g_entry[1].g_pair[3].g_half[1].data[4]$_DFF_P_/CLK
             -74.1 hold skew
  5_1_grt    272.9 network latency u_fill.waiter_older[2][5]$_DFFE_PP_/CLK
              98.5 hold skew
  5_2_route  232.2 network latency u_fill.g_entry[1].g_pair[3].g_half[1].data[25]$_DFF_P_/CLK
             -82.4 hold skew

Measured register by register on the databases of route-8 at FF, the global-route estimate places
the clock 28 ps later than extraction does on average, and 17 to 43 ps later from the 5th to the 95th
percentile, while the placement estimate of the clock tree stage (``set_wire_rc -clock -layer M5``)
lies within -2 to +7 ps of it. Every net of the tree is slower on the global-route estimate, by 1.6 ps
on an average leaf net and 4.2 ps (up to 12 ps) on the 28 trunk nets that carry the double-spacing
rule. Because the error differs from branch to branch, it
shows as skew, and the repair after global route started from false misses::

  [INFO RSZ-0046] Found 344 endpoints with hold violations.
  Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
          0 |       0 |       0 |            0 |    +0.0% | -18.335 | -197.932 | u_tags.dirty\[5\]\[1\]...
      final |      16 |    2814 |            0 |    +0.7% |   5.884 |   0.000 | u_fill.g_entry\[1\]...
  [INFO RSZ-0032] Inserted 2814 hold buffers.

These 2,814 buffers went in front of 2,373 endpoints, because the repair also pads the ends that meet
its margin narrowly. The repair after detailed routing does the same on extracted wires: it found one
endpoint under the margin (1.2 ps) and put 1,904 buffers in front of 1,839 endpoints.

Three quarters of the hold buffers that the paths do need (1,554 of 2,042) serve the port registers.
An input port's minimum delay of 0 counts from the early clock arrival of the reference register,
and the port register captures at its own late arrival. At FF with 5% derating on about 210 ps of
clock insertion, the 8 ps uncertainty and the skew, a port path needs about 30 ps, and its port
buffer gives about 19 ps. Each ``req_wdata`` bit feeds ``port_wdata`` and ``skid_wdata``, and each of
the two registers gets buffers of its own. The macro clock offset works as planned: on the clock
tree stage the macro branches arrive 48 to 74 ps ahead of the registers' mean at SS (27 ps for the
tag column), and the macro inputs take 92 hold buffers, 75 of them surplus.

Fix
---

The repair after global route no longer repairs hold (``flow/global_route_prepare.tcl`` sets a hold
margin below every slack), so hold is repaired on the clock tree stage, whose clock follows
extraction, and after detailed routing on extracted wires. Setup repair after global route is
unchanged. Because the global-route estimate cannot judge hold, ``make route`` also times that
stage with the clock on the placement estimate (``5_1_grt.func.placement.figures.txt`` and the shift
twin).

The trial started from the placed database of route-8 and ran the clock tree and the global route
with 4 threads. Run growth-1 ran them unchanged and gave the databases and figures of route-8
exactly. Run growth-2 made the change.

.. list-table:: Global route of runs growth-1 and growth-2
   :header-rows: 1

   * - figure
     - growth-1 (before)
     - growth-2 (after)
   * - cells
     - 83,967
     - 81,153
   * - cell area (um2)
     - 13,029.4
     - 12,863.4
   * - hold buffers
     - 5,343 (355.7 um2)
     - 2,529 (189.4 um2)
   * - setup repair buffers, rebuilt logic
     - 1,549, 458
     - 1,549, 458
   * - setup WNS at SS, global-route estimate (ps)
     - +24.9
     - +25.7
   * - setup WNS at SS, placement estimate (ps)
     - +6.9
     - +6.9
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS at FF, global-route estimate (ps)
     - +6.2
     - -18.7 (TNS -176.2)
   * - hold WNS at FF, placement estimate (ps)
     - +4.1
     - +5.4
   * - hold WNS at SS, placement estimate (ps)
     - +26.1
     - +24.6
   * - gcell edges over the adjusted capacity
     - 52, all with free tracks
     - 58, all with free tracks

The shift mode gives the same hold figures, and its setup slack is above 3.5 ns in both runs. Every
other class keeps its count, and the design-rule buffers differ by 0.3 um2 of sizing. The clock tree
stage is the same in both runs (81,020 cells, setup +35.2 ps at SS, hold +5.4 ps at FF). The count of
cells falls by 2,814 and the area by 166 um2.

Through detailed routing
------------------------

Run g3 took the same netlist (synth-5) through detailed routing and sign-off's timing with the global
route's hold repair left out. Its repair after routing then put 2,533 hold buffers on the design, while only
one endpoint missed the 5 ps margin, because that repair also pads ends that keep the margin. With the
padding turned off in ``tools/route_repair.tcl`` (the router's own repair, which names its options there),
the same run ended with 2,558 hold buffers in all. Sign-off then read hold 2.3 to 2.6 ps below the flow's
own report at FF on runs g3 and b1, so the margin of that last repair was raised from 5 to 8 ps (run b2),
which buys buffers only for the ends below it.

.. list-table:: Routed layouts (flow reports, sign-off slack where named)
   :header-rows: 1

   * - figure
     - route-8 (synth-5)
     - g3 (synth-5)
     - b1 (synth-6)
     - b2 (synth-6)
   * - hold repair after global route
     - yes
     - no
     - no
     - no
   * - padding and margin of the last repair
     - padding, 5 ps
     - none, 5 ps
     - none, 5 ps
     - none, 8 ps
   * - hold buffers
     - 7,247
     - 2,558
     - 3,296
     - 3,320
   * - cells / area (um2)
     - 85,871 / 13,140
     - 81,182 / 12,865
     - 83,152 / 13,370
     - 83,176 / 13,371
   * - setup WNS at SS, flow (sign-off) (ps)
     - +38.2 (+48.6)
     - +33.2 (+44.6)
     - +33.0 (+45.5)
     - +33.0
   * - hold WNS at FF, flow (sign-off) (ps)
     - +9.1 (+9.1)
     - +4.5 (+2.5)
     - +4.8 (+2.2)
     - +7.6

On the same netlist the hold buffers fall from 7,247 to 2,558 and the cells from 85,871 to 81,182, with
setup and hold met at sign-off. Runs b1 and b2 carry the full-rate writeback (synth-6, 1,636 cells more),
so their counts are not compared with route-8's.

Not checked
-----------

* Growth-2 itself stopped at global route. Its change was taken through detailed routing in runs g3,
  b1 and b2 (above), and the whole sign-off ran on b2 (see the run table).
* The surplus count times one corner in a session of its own, with that corner's reference register,
  as sign-off does, while the repairs time both corners in one session. Right after the clock tree
  repair it already counts 462 of 2,529 buffers as surplus, so it reads high by about a fifth.
  Buffers that share a net are not taken out together.
* Why the global-route estimate of the clock runs late was not found. The trunk rule's spacing and
  the layer values of the estimate are suspects. Setup repair after global route still works on it.
* The hold buffers that remain needed were not reduced. One delay cell ahead of the ``req_wdata`` fork
  could serve both registers of a bit, and a chain order that takes the clock leaves from late to
  early would keep scan links hold-safe, but neither was tried.

Release 1.1
-----------

The base of release 1.1 (run s1, synthesis as synth-6) carries 38 clusters of spare cells. ``make
cell-classes`` counts them in a class of their own, and they hold 912 cells and 100.8 um2 at every stage
from detailed placement on. Nothing resizes, buffers or removes them, because the gates and ties are
dont_touch and the flops have no path. The routed layout by class:

=====================================  =======  ==========
Class (run s1, 6_final)                Cells    Area (um2)
=====================================  =======  ==========
Synthesized netlist                    60,339   10,271.0
Synthesized cells removed              -816     -103.6
Scan swap of 20,817 flops                       +1,517.6
Resizing of 5,071 cells                         +24.1
Port buffers                           2,843    176.7
Scan enable tree                       432      51.5
Design-rule repair buffers             6,401    478.4
Setup repair buffers                   2,255    180.6
Logic rebuilt by setup repair          260      28.4
Hold buffers                           2,907    215.1
Clock tree buffers                     1,211    282.5
Taps and end caps                      6,626    193.2
Inserted ties                          2        0.1
Spare cells and their ties             912      100.8
Routed layout                          83,372   13,416.4
=====================================  =======  ==========

The spares add 1.1% of the cells with taps and 0.75% of the area. Their 76 flops are sinks of the clock tree. The
other classes come from a netlist (synth-6) and a placement that differ from route-8's, so they are not
compared with the table above.
