Wire estimates of the grade at global route
===========================================

The grade's memory-side outputs are launched by the writeback's output registers, which global placement
leaves beside the pair columns and in the south band, as far as 140 um below and 140 um west of their
pins on the north edge. At global route these port paths missed by up to 43.0 ps on the placement
estimate (run g1) and passed once routed (run g1r). Run e1 traced the difference. It built the committed
settings of commit ca65654 with ``make ZC_CONFIG=1g25 route`` on 8 threads, gave run g1's 30 failing
endpoints and -43.0 ps again, and its routed database is byte for byte the one of the working build. The
global-route database was also taken through the flow's detailed route alone, with
``POST_DETAIL_ROUTE_TCL`` empty, in a flow variant of its own, so that the netlist of global route could
be timed on extracted wires. All figures are the flow's own timing at SS (setup) or FF (hold), one
corner a session, against the grade's constraints.

Cause
-----

The flow's global-route step repairs timing on the global-route estimate, which prices each net by the
layers that the global router gave it. The flow's report of that stage gives both estimates, and the
runs table and ``flow/path_classes.tcl`` took the placement one. That estimate prices every signal wire
at the platform's mean (``set_wire_rc -signal``), while the long north nets run on M6 and M7 at under
half that resistance:

==================  ===============  ===============
Wire                R (ohm/um)       C (fF/um)
==================  ===============  ===============
signal mean         32.3             0.173
M4                  20.3             0.189
M5                  19.3             0.172
M6                  11.9             0.176
M7                  12.5             0.147
==================  ===============  ===============

The 25 north outputs that failed on the placement estimate have 61 nets on their worst paths that the
placement estimate gave 10 ps or more, 5,777 um in all once routed. The global router put 81% of their
length on M6 and M7 and the detailed router 91%. Their resistance was priced at 31.9 ohm/um by the
placement estimate, 16.8 by the global-route estimate and 15.1 by extraction, and their capacitance at
0.169, 0.180 and 0.153 fF/um. Together their wire delays came to 1,924, 1,034 and 874 ps. The placement
estimate got the length right, 209 um for the worst net against 208 um routed.

The worst path, ``u_writeback.mem_wr_tile[34]`` to its pin, reads 100.1 ps better on routed wires than
on the placement estimate, and 81.4 ps of that lies on its last net, which a BUFx2 at (235.3, 19.2) um
drives over 208 um to the pin at (305.3, 157.3) um. The delay of each stage, in ps, on the same netlist:

===================================  ==========  ============  =======
Stage                                Placement   Global route  Routed
===================================  ==========  ============  =======
launch clock                         357.8       369.5         347.6
register CLK to QN                   87.9        88.9          88.0
rebuffer18653 (BUFx6f)               27.3        30.1          28.4
net18653                             10.2        9.7           6.5
rebuffer14084 (INVx5)                12.5        15.7          12.0
net14084                             1.5         2.8           1.3
rebuffer11762 (BUFx2)                73.2        72.9          67.5
net ``mem_wr_tile[34]``              128.0       59.0          46.6
slew at the pin                      428.7       258.6         220.3
required time                        655.5       679.1         655.0
slack                                -43.0       +30.4         +57.1
===================================  ==========  ============  =======

The global-route estimate sets the clock 22 ps late at the launching register and 23 ps late at the
register from which the north budget counts, so the two cancel on output paths. The remaining 27 ps come
from the wires and the cells that drive them. The global router gives short pieces of M2 to M4 at the
pins (19 um of M2 on ``mem_wr_tile[34]``), which the detailed router does not use.

The last nets of three north outputs, with resistance and capacitance on the placement estimate, the
global-route estimate and extracted wires, in that order:

==================  ======================  ======================  ==============  ==============
Net                 Global route (um)       Detailed route (um)     R (ohm)         C (fF)
==================  ======================  ======================  ==============  ==============
mem_wr_tile[34]     214.4 (M7 138.6,        207.9 (M7 137.3,        6,744, 3,712,   36.0, 31.4,
                    M6 38.8, M2 18.8,       M6 30.9, M4 38.8)       2,979           27.5
                    M4 16.0)
mem_wr_tile[38]     171.6 (M7 82.1,         166.8 (M5 111.2,        5,412, 2,547,   28.9, 24.7,
                    M6 48.5, M5 41.0)       M6 44.5, M7 10.6)       2,898           20.0
mem_wr_tile[40]     164.2 (M5 72.4,         159.3 (M5 105.0,        5,167, 2,683,   27.6, 25.3,
                    M6 49.6, M7 42.2)       M4 26.6, M6 19.8,       3,017           19.0
                                            M7 7.9)
==================  ======================  ======================  ==============  ==============

The detailed router moved much of ``mem_wr_tile[38]`` and ``[40]`` from M7 down to M5, so their
extracted resistance lies above the global-route estimate, but lower capacitance still left them faster
than that estimate.

Repair after routing
--------------------

The router's repair on extracted wires (``tools/route_repair.tcl``) found setup met at +16.5 ps by its
own timing and left it there. It added 80 and then 3 hold buffers, resized nothing and touched no north
path, whose cells, wires and arrival (597.9 ps at ``mem_wr_tile[34]``) are the same before and after.
Every north output still reads 4.5 ps better after it, because the register nearest the mean clock
arrival, from which the north budget counts, is then ``u_tags.dirty[26][7]`` in place of
``u_fill.g_entry[2].g_pair[0].g_half[1].data[211]``. Both arrive at 303.4 ps, but the new one shares 4.5
ps more of the tree with the launching registers. The final database of run g4, which grows from the
same routed database, reads ``mem_wr_tile[34]`` at +54.8 ps and ``mem_wr_tile[40]`` at +63.7 ps.

North outputs
-------------

Slack in ps at SS. "Routed, no repair" is the global-route netlist on extracted wires.

======================  ==========  ============  =================  ==========
Output                  Placement   Global route  Routed, no repair  Routed
======================  ==========  ============  =================  ==========
``mem_wr_tile[34]``     -43.0       +30.4         +57.1              +61.6
``mem_wr_tile[38]``     -28.5       +21.6         +52.3              +56.8
``mem_wr_tile[40]``     +0.3        +46.7         +66.1              +70.6
``mem_wr_data[0]``      -18.0       +39.3         +43.1              +47.5
``mem_wr_data[47]``     +18.7       +36.9         +34.9              +39.4
``mem_rd_req_valid``    -9.9        +47.1         +54.6              +59.1
failing, of 356         25          0             0                  0
mean of the 25          -9.4        +37.4         +53.5
======================  ==========  ============  =================  ==========

The worst north output once routed is ``mem_wr_data[47]``, and in the final database of run g4 it is
+32.5 ps. The +63.7 ps given for ``mem_wr_tile[40]`` in run g1r is that output's own figure, not the
worst one.

Path classes
------------

Worst slack of each class that ``flow/path_classes.tcl`` reports, in ps, with every endpoint counted
(``FLOW_NEAR_PS=1000``). The first three columns are one netlist.

==============================  ==========  ============  =================  ==========
Setup at SS                     Placement   Global route  Routed, no repair  Routed
==============================  ==========  ============  =================  ==========
Port paths                      -43.0       -5.2          +18.8              +18.7
Clock-gate enables              +30.8       +24.8         +51.0              +51.0
Into the macros                 +66.6       +96.2         +85.7              +85.7
Macro reads                     +9.9        +28.9         +29.8              +29.8
Crossbars                       +151.2      +102.0        +109.7             +109.7
Other paths between registers   +37.6       +31.1         +37.5              +37.5
==============================  ==========  ============  =================  ==========

==============================  ==========  ============  =================  ==========
Hold at FF                      Placement   Global route  Routed, no repair  Routed
==============================  ==========  ============  =================  ==========
Port paths                      +2.2        -7.1          -6.1               +8.3
Clock-gate enables              +150.1      +141.7        +137.2             +137.2
Into the macros                 +19.6       +18.5         +24.0              +24.0
Crossbars                       +10.4       +1.8          +7.1               +11.5
Other paths between registers   +6.3        -1.4          +5.5               +8.1
==============================  ==========  ============  =================  ==========

No hold path starts at a macro. For setup, the global-route estimate stays within 26.2 ps of the routed
netlist in every class, and the placement estimate is off by up to 61.8 ps, in both directions:

- The worst port path on both the global-route and the routed wires is ``mem_wr_ready`` to the
  enable of ``u_writeback.u_out_gate``. The global-route estimate puts the register clock that the
  input budget counts from 31 ps late and the gate's own clock, high in the tree, 15 ps late, which
  costs that path 15 ps, and the longer data path another 7 ps.
- Clock-gate enables lose in the same way, 11 ps to the clock and 12 ps to the data path, from
  ``u_fill.merge_entry_q[0][1]`` to the S3 data gate of pair P0 (+24.8 against +51.0 ps).
- Crossbars read 41.5 ps too well on placement. ``u_read_xbar.e4_tile[1]`` drives 15 loads in the
  east zone, and its net carries 25.6 fF once routed against 16.3 fF on placement, so the path to
  ``u_read_xbar.rsp_data[238]`` is 47 ps longer (+155.9 against +109.7 ps).
- Macro reads, from ``u_tags.g_way[3]``'s tag macro to ``u_request.s2_need[5]``, read 19.9 ps too
  low on placement, 11.5 ps of it in wire.

Change
------

``flow/path_classes.tcl`` now times the global-route database twice in one session, on the placement
estimate and on the global routes, reading the constraints again for each, and gives the two on
adjacent lines. Other stages keep one kind of wires. The figures equal the flow's own reports of the
stage (``5_1_grt.func.slow.placement.figures.txt`` and ``5_1_grt.func.slow.figures.txt``). From
``make ZC_CONFIG=1g25 path-classes CLASS_CONFIG=1g25 CLASS_STAGE=5_1_grt``::

  worst_slack_ps placement -43.0
  worst_slack_ps global_route -5.2
  failing_endpoints placement 30
  failing_endpoints global_route 1
  class              wires          failing    <50ps  worst_ps     tns_ps  worst path
  port               placement           30      152     -43.0     -260.0  u_writeback.mem_wr_tile[34]$_DFF_P_/QN -> mem_wr_tile[34]
  port               global_route         1      111      -5.2       -5.2  mem_wr_ready -> u_writeback.u_out_gate.u_cell/ENA
  macro_read         placement            0       38       9.9        0.0  u_tags.g_way[3].u_tag_ram.u_macro/rd_out[42] -> u_request.s2_need[5]$_DFFE_PP_/D
  macro_read         global_route         0       18      28.9        0.0  u_tags.g_way[3].u_tag_ram.u_macro/rd_out[42] -> u_request.s2_need[5]$_DFFE_PP_/D

Setup at global route is best judged on the ``global_route`` lines, which stay on the pessimistic side
of the routed figure in every class but the paths into the macros (10.5 ps optimistic). Hold at global
route is still judged on the placement estimate, and hold repair stays off at that stage.

Not checked
-----------

- The comparison rests on this one layout of the grade. The base and a layout with other placement
  were not timed this way.
- The routed database without repair is a variant built only for this comparison. It is not a flow
  target.
- For hold, the global-route estimate followed the unrepaired routed netlist within 6.9 ps in every
  class and the placement estimate within 12.9 ps. Whether the global-route clock is now even enough
  for hold repair was not tried.
- The global-route step's own repair reported setup met at +16.1 ps on the same global-route
  estimate, where a fresh session reads -5.2 ps on ``mem_wr_ready``. The step times with the
  constraints as written at the clock tree stage, and the report reads them again on the routes. That
  difference was not traced.
- The choice of the register nearest the mean arrival moved every north output by 4.5 ps between two
  databases with the same clock tree. How far that choice can move the port budgets was not measured.
- No sign-off was run.
