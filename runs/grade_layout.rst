Layout of the 1.25 GHz grade
============================

The grade is the base's RTL with four fill entries, synthesized for 800 ps and laid out in the base's outline
with the base's pins and macro places (``make ZC_CONFIG=1g25 layout``). Each run below changed one thing.
Slack is the flow's own report of the stage at SS, hold at FF; "placement wires" times the global-route
database on the placement estimate, as the flow judges that stage.

=====  ==========================================  ============  ============  ============  ==========
Run    Change                                      Clock tree    Global route  Routed        Hold at FF
                                                   (ps)          (ps, place-   (ps)          (ps)
                                                                 ment wires)
=====  ==========================================  ============  ============  ============  ==========
g1     base's settings, RTL synthesized for        -28.9         -43.0         not routed    not routed
       800 ps (60,312 cells)
g2     north output registers held near their      -18.8         -19.8         -1.3          +8.0
       pins by placement regions
g3     g2, with a higher area price in the         -18.8         -19.8         -1.3          +8.0
       router's repair
g1r    g1's settings, with the split arbiter       -46.1         -43.0         +16.4         +8.1
       spare clusters, through routing
g4     g1r's settings in the working build, the    -46.1         -43.0         +16.4         +8.1
       grade's layout of record
=====  ==========================================  ============  ============  ============  ==========

Run g1
------

Synthesis estimated 800 ps met with 1 ps to spare at 60,312 cells, against 60,351 for the base at 888.9 ps.
Threshold mix out of synthesis: 3.2% SLVT, 3.2% LVT. After the clock tree the worst paths were five north
outputs, led by ``u_writeback.mem_wr_tile[34]`` to its pin at -28.9 ps. Global placement had put the
writeback's output registers beside the pair columns and in the south band, as in the base: the register of
``mem_wr_tile[34]`` stood at (164.8, 19.2) um and its pin at (305.4, 157.4) um. At global route on
placement wires, 30 endpoints failed, all of them north port paths (worst -43.0 ps). Every class inside
the block passed (macro reads +9.9 ps, clock-gate enables +30.8 ps, other paths +37.6 ps).

The floorplan check failed after detailed placement. Global placement left ``grant_write`` and
``merge_grant`` of pairs 1 and 2 up to 35 um apart, and the arbiter spare clusters between them lay 16.1 to
19.0 um from both, over the check's 15 um. Since then ``flow/spares.tcl`` puts one cluster beside each
register when the two lie more than 20 um apart. The base's pairs lie at most 15.4 um apart, so its
clusters stay where they were, and a rebuild of the base gave the release's final DEF and netlist byte for
byte.

Run g2
------

The 356 registers that launch memory-side outputs were held by placement regions to a strip 15 um deep
along the north edge, in the 32 um stretch that holds each one's pin. All north output paths then passed,
and the macro reads into the writeback improved to +40.2 ps once routed, against the review's concern (row
G1). One endpoint failed, from ``mem_wr_ready`` to the enable of ``u_writeback.u_out_gate``:

::

  mem_wr_ready (in)                          842.3    input delay 432 ps after the mean arrival
  u_writeback.u_out_gate.u_cell/ENA          959.4    five cells and 111 um of wire
  u_writeback.u_out_gate.u_cell/CLK         1012.1    gate clock 233 ps, mean arrival 390 ps
  slack at global route                      -19.8
  slack routed                               -1.3

The regions spread the writeback's output registers over the whole north edge, so the gated branch below
``u_out_gate`` grew, the tree's wire rose from 60,787 um to 76,850 um and its latency from 320-339 ps to
367-391 ps, and the gate's clock arrived 157 ps ahead of the registers' mean. The router's repair found no
change on this path. Run g3 raised the repair's price of area, and nothing moved.

Run g1r
-------

The review (row G2) asked for the base's settings to be taken through routing before any region is added.
Without the regions the same netlist routed at +16.4 ps. The north output paths, which the placement
estimate had put at -43.0 ps, passed once routed and repaired on extracted wires, the worst of them
(``mem_wr_tile[40]``) with +63.7 ps, although ``mem_wr_data[47]`` (+39.4 ps) is the worst routed north
output (run e1). Run e1 traced the difference of about 100 ps on these long nets to the placement estimate's
mean wire resistance (``grade_estimate.rst``). The worst path is again ``mem_wr_ready`` to the enable of
``u_out_gate``, now +16.4 ps with the gate's clock 155 ps ahead of the mean. Hold at FF is +8.1 ps, the
port registers arrive within 21.0 ps of the mean at SS (limit 30 ps), and SLVT is 8.2% of 77,430 cells.

The regions were dropped, so the grade's flow settings are the base's.

Run g4 and its sign-off
-----------------------

Run g4 built the grade in the working build from the committed settings of g1r, and its final DEF and
netlist are byte for byte those of g1r. The base, rebuilt beside it, is byte for byte the base of release
1.1. Run so1 then ran ``make signoff-1g25 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on it, in 61.8 minutes:

::

  PASS  slack        42 of 42 items passed, 585 s
  PASS  ir           2 of 2 items passed, 2001 s
  PASS  drc          3 of 3 items passed, 2185 s
  PASS  frozen       3 of 3 items passed, 342 s
  SIGNOFF PASS girvan_zc_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SCAN SHIFT PASS: 7023 bits checked on 32 chains, longest 669
  SCAN SHIFT FAIL: 105 of 7023 bits wrong       (the broken-chain copy, as it must)
  vt share: SLVT 8.2% of 77430 cells, limit 32.0%: PASS
  port clocks: slow, 0 faults
  port clocks: fast, 0 faults

==============================  ==================================  ==================================
Figure                          Base, run s1                        Grade, run so1
==============================  ==================================  ==================================
Period                          888.889 ps                          800 ps
Setup at SS, TT, FF             +63.8, +152.4, +200.4 ps            +16.8, +102.6, +149.2 ps
Hold at FF, SS, TT              +7.0, +29.3, +16.0 ps               +5.6, +21.7, +14.0 ps
Static drop, VDD and VSS        1.70% and 2.01%                     1.88% and 2.23%
Synthesized cells               60,339                              60,300
Placed cells, standard-cell     76,746, 13,223.2 um2                77,430, 13,308.3 um2
area
Routed utilization              51.9%                               52.1%
SLVT share                      5.4% (4,178 cells)                  8.2% (6,386 cells)
Clock latency, skew at SS       314 ps, 29.1 ps (run rel11)         327 ps, 38.8 ps
Workload power at TT            110.13 mW                           122.40 mW
Macros                          76.87 mW                            85.00 mW
Registers                       13.82 mW                            15.30 mW
Logic                           14.28 mW                            16.26 mW
Clock network                   5.16 mW                             5.83 mW
Leakage, of the above           1.61 mW                             1.64 mW
Wire                            1.132 m                             1.136 m
==============================  ==================================  ==================================

The worst setup path is ``mem_wr_ready`` to the enable of ``u_writeback.u_out_gate`` at +16.8 ps, as in
the flow's own report. Hold at FF is +5.6 ps at a ``req_wdata`` input, 1.4 ps below the base's. The
workload's power rises by 11.1%, which is the ratio of the clocks. The SLVT cells added over the base went
to synthesis's logic (2,496 against 1,538) and to the buffers of repair and the ports (3,018 against 1,777),
and the 798 SLVT spare gates are the same in both. They add 0.03 mW of leakage at TT.
