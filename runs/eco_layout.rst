Second revision, layout
=======================

Run eco-1 applied ``flow/eco.tcl`` to the final database of a fresh build of the base (commit f93ac1c,
whose flow figures equal those of run route-7), synthesized the patched sources, proved the changed
layout equal to them and ran the sign-off groups that the frozen table needs. The layout step ran on
four threads.

Change
------

The record of the ECO stage (``eco_record.txt``)::

  cells_added 52
  cells_moved 0
  cells_resized 0
  fill_removed 69
  fill_added 71
  nets_rerouted 90

Each pair got two SDFHx1 count flops and eleven gates. The 90 nets routed again are the 13 new nets
of each pair, the D and enable nets that the new logic taps, the three register inputs that it
drives, the scan links and scan enable leaves that the count flops joined, and two clock leaves
(``clknet_leaf_62_clk`` and ``clknet_leaf_63_clk``, which clock ``grant_write`` of the four pairs).
The detailed router cleared 23 first-pass violations in three passes, and no antenna violation was
found. The touched paths met both margins (+50.0 ps setup at SS and +31.0 ps hold at FF on extracted
wires), so repair did not run.

The base's placer had put the arbiters of all four pairs in the channel of P1, between x 131 and
147 um, so the new cells of every pair stand there, each within about 4 um of its pair's
``grant_write`` and ``merge_grant``. A first version handed the new cells to the legalizer after
removing the fill nearest the arbiters by area. The free sites were then scattered over short runs,
and one count flop of pair 1 landed 10 um away beside pair 0. Each cell now takes its own run of fill
that is wide enough for it.

A first version also tapped ``merge_forward`` at the D pin of ``merge_from_s3``, behind two delay
cells of hold repair (108 ps), and ``refused`` of pair 3 missed setup by 49.3 ps. Every tapped net is
now taken ahead of such cells.

Repair had nothing to do in this run. To try it, the stage was run once more with the margins raised
to 60 ps setup and 40 ps hold (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``). Held to the new cells
and the nets that they drive, repair added eight hold cells, which took the touched paths' hold
slack from 31.0 to 45.4 ps and routed clean, but it sized nothing and left their setup slack at
50.0 ps. The fill that gave way to it, 946 cells in a window of 12 by 6 um around each arbiter, made
that trial's fill figures far larger. The window has since been cut to 8 by 4 um, which was not tried
again. The run of this record used the default margins of 0.

=======================  ==========  ======
Stage                    Wall time   Run
=======================  ==========  ======
ECO script               25 s        eco-1
Final report             16 s        eco-1
GDS merge                24 s        eco-1
Patched synthesis        12 s        eco-1
Equivalence proof        20 s        eco-1
=======================  ==========  ======

Timing
------

The flow's own timing report of the final database, extracted wires, each corner in a session of its
own (``make eco-timing``), against the same report of the base database:

====================  ==============  ==============
Check                 Base (ps)       Revision (ps)
====================  ==============  ==============
func setup, SS        +38.2           +30.0
func hold, SS         +25.6           +25.6
func setup, FF        +196.8          +195.5
func hold, FF         +9.1            +9.1
shift setup, SS       +3,611.0        +3,611.0
shift hold, SS        +25.6           +25.6
shift setup, FF       +3,801.5        +3,801.5
shift hold, FF        +9.1            +9.1
====================  ==============  ==============

The worst setup path is now the enable of pair 1's S3 data gate, whose slack fell from +44.4 to
+30.0 ps because the nets of its enable cone that the new logic reads carry more load::

  Startpoint: u_fill.merge_entry_q[1][1]$_DFFE_PP_
  Endpoint: g_pair[1].u_pair.u_s3_data_gate.u_cell
           30.0   slack (MET)

No TNS appeared in any mode or corner, and no endpoint is unconstrained.

Equivalence
-----------

``make eco-equiv`` proved the layout's netlist equal to the patched RTL, with the scan outputs taken
off both sides and ``scan_en`` held at 0::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
  registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Guided by the revision's own synthesis stages, the same proof ended twice with no answer (exit 2)
after about 15 minutes, once with internal names renamed apart and once with the resets named (40
minutes). The base's final netlist against the base RTL, guided by the base's stages, was proved in
20 seconds, so the layout's names were the cause, and the guide is now the base's stages edited by
the change (see the tools notes). Before that, the new gates were checked against the rule on their
own: a miter of the RTL's next states against the gates, fed by the base's D functions, was proved
by SAT.

Scan
----

The chain report of the final database passes: the 31 ``clk`` chains hold 638 to 641 flops, within
the 1% balance, and the ring chain 104, with 19,913 scan flops in all. The count flops of pairs 0 to
3 joined chains 15, 17, 18 and 16. The shift simulation through every chain of the revision's
netlist passes (``make scan-shift`` on ``build/flow/eco_final``)::

  SCAN SHIFT PASS: 7031 bits checked on 32 chains, longest 641

Sign-off
--------

``signoff run signoff/girvan_zc_eco.toml --only frozen,equiv,rtl,placement,routing`` took 17 minutes
on four jobs::

  PASS  placement    4 of 4 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 232 s
  FAIL  frozen       5 of 6 items passed, 362 s
          fail listed: 1 frozen.except names that match no change: FILLER_*
  PASS  rtl          6 of 6 items passed, 378 s
  PASS  routing      6 of 6 items passed, 1003 s
  figures: cells_added=52 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=112

The frozen check kept the clock tree, pins, pin order, outline and placement, with the eight count
flops allowed as new clock sinks. It failed only on the configuration, which also excepted the fill
cells, whose changes the placement check does not count. Without that entry, ``--only frozen,goals``
gave the result below. Sign-off counts 112 nets with changed wires against the script's 90, because
the detailed router also moved some wires of neighbouring nets.

::

  PASS  frozen       6 of 6 items passed, 213 s
          note: clock_tree: frozen.except allows 8 changes
  ERROR goals        1 of 3 items passed, 0 s
          pass eco_cells_added_moved: 52 (at most 500)

The two other goals (die area and hit throughput) read figures of checks that this run left out.

The equivalence and RTL checks compared every output, register, clock, reset and macro input with
``scan_en`` and ``test_mode`` at 0. The other checks of the revision (bench, structure, crossings,
slack, electrical, grid, drop, DRC, LVS and the rest) were not run, so the revision is not signed off.
