Metal-only layout of the change
===============================

Run m1 built ``girvan_zc_eco_metal`` by ``flow/eco_metal.tcl`` on the final database of run spare-3 (commit
486992b), with the change's cone as synthesis mapped it onto the spare gate types (18 gates for each
pair, ``build/eco_metal/cone/cone.v``). The script took every spare from the pair's own two arbiter
clusters, timed the touched paths on placement wires before any wire changed, and routed only the nets
whose pins changed. It ran in 38 s on eight threads, and the equivalence proof against the patched RTL in
under a minute.

========================================  =========
Record (``eco_record.txt``)               m1
========================================  =========
Cells added, removed, moved, resized      0, 0, 0, 0
Spares used                               80
Nets routed again                         128
Layers of their wires, before and after   M1 to M7
Router violations after the route         0
Antenna violations                        0
========================================  =========

==================  ======  =====================
Spare type          Used    Left in the base
==================  ======  =====================
SDFHx1 (RVT)        8       68
INVx1               20      170
AND2x2              12      102
AOI21x1             12      102
NOR2x1              8       68
NOR3x1              8       68
NAND2x1             4       72
AND4x1              4       34
OAI21x1             4       34
BUFx2               0       38
OR2x2               0       38
==================  ======  =====================

The count registers are held by ``spare_arb0a_flop0`` and ``flop1`` (pair 0), ``spare_arb1a_flop0`` and
``flop1`` (pair 1), ``spare_arb2b_flop0`` and ``flop1`` (pair 2), and ``spare_arb3a_flop1`` and ``flop0``
(pair 3), as the record lists. The nets routed again are the cone's own nets, the tie nets that lost pins,
the nets at the data pins of the changed registers, the clock leaves that gained or lost a count flop, and the scan links and
enables of the four chains that the flops joined (11, 14, 15 and 16). No wire above M7 changed, and the
frozen check of sign-off (``--only frozen`` on m1) found the base layers, placement, pins, pin order and
outline unchanged, and four changes of the clock tree's sinks, which its exceptions for the arbiter
clusters' spare flops allow.

Timing of the touched paths, setup at SS and hold at FF, from the script's own timer on the base's
extraction before the change and on extracted wires after it:

===========================================  ==========  ===========================  ==========
Paths                                        Before      Placement wires, no route    Routed
===========================================  ==========  ===========================  ==========
Into the changed data pins, setup            +221.6 ps   n/a                          +104.5 ps
Into the changed data pins, hold             +61.9 ps    n/a                          +49.4 ps
Through the spares used, setup               n/a         +72.6 ps                     +104.5 ps
Through the spares used, hold                n/a         +31.7 ps                     +32.1 ps
===========================================  ==========  ===========================  ==========

The worst touched path runs from ``u_fill.tile[2][1]`` through the merge logic of pair 1 into the
``refused`` register, with three SLVT spares at its end (NOR3, AOI21 and INV, 112 ps with their wires). The
all-layer revision on the same base needed repair of two new cells to reach +27.0 ps on those paths, from
-23.0 ps with its four-level RVT gates. The metal-only change meets timing by its mapping and its choice of
spares alone.

The own checks on m1's layout passed:

* the four-state reset check on the patched RTL and on the netlist,
* the scan shift of 7,047 bits on 32 chains (longest 670), whose broken copy, with the used spare flops'
  scan inputs tied low, fails with 406 bits wrong,
* an SLVT share of 5.4% of 76,746 cells,
* the clock at the port registers, with no fault at SS and FF.

Run s1 repeated m1 exactly, with the same ECO record.

The frozen check's exceptions first named every spare flop of the arbiter clusters (``spare_arb*_flop*``),
so a clock change at any of twelve flops that keep their leaf would have passed. Only four of the eight
used flops change clock leaf, those of pairs 2 and 3 (``spare_arb2b_flop0``, ``spare_arb2b_flop1``,
``spare_arb3a_flop0`` and ``spare_arb3a_flop1``), because the base already clocks the flops of pairs 0 and
1 from the leaf of their pair's ``grant_write``. A list of all eight used flops failed the check on the
four names that match no change, and the exceptions now name the four that move. ``flow/eco_metal.mk``
reads the list from the configuration and passes it to the script, which stops before it moves a spare
flop to another clock leaf unless the list names it. With a copy of the configuration that leaves out
``spare_arb2b_flop1``, passed to ``make eco-metal`` as ``METAL_CONFIG``, the script stopped::

  [ERROR FLW-0986] spare flop spare_arb2b_flop1 of pair 2 would move to clock leaf clknet_leaf_108_clk, which the frozen check's except list does not allow

With the committed list, the change rebuilt on the 1.1 base gave release 1.1's DEF, netlist, constraints,
chain report and ECO record byte for byte, and a GDS that differs only in its time stamps. The frozen
check (``--only frozen``) gave these lines with the eight used flops and then with the four that move::

  FAIL  frozen       6 of 7 items passed, 208 s
          fail listed: 4 frozen.except names that match no change: spare_arb0a_flop0, spare_arb0a_flop1, spare_arb1a_flop0, spare_arb1a_flop1
  PASS  frozen       7 of 7 items passed, 174 s
          note: clock_tree: frozen.except allows 4 changes
