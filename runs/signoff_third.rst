Sign-off of both revisions
==========================

The base was rebuilt after three changes: the writeback's sector slots (run synth-6, 60,351 cells), the
frozen outline of 311.58 x 157.41 um, and the hold repair of ``runs/growth.rst``. The first routed runs of
the new netlist (g3 on the earlier netlist, b1 on this one) met timing at sign-off, but with only 2.5 and
2.2 ps of hold at FF, where the flow's own report read 4.5 and 4.8 ps. The last repair's hold margin was
therefore raised from 5 to 8 ps (commit 90b5b9e).

Base, run b2
------------

Run b2 cloned commit 90b5b9e into an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record``
(10 cores, 66 minutes for the command). It built the layout from synthesis, judged it, wrote
``runs/signoff.csv`` and ran the project's own checks::

  SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  XCHECK PASS
  XCHECK PASS
  SCAN SHIFT PASS: 7023 bits checked on 32 chains, longest 669
  ERROR: tb/scan_shift_tb.sv:93: SCAN SHIFT FAIL: 88 of 7023 bits wrong
  vt share: SLVT 4.2% of 76550 cells, limit 32.0%: PASS
  port clocks: slow, 0 faults
  port clocks: fast, 0 faults

The scan shift failure is the broken-chain copy, which must fail. The record check is not applicable in a
run that writes the record.

.. list-table:: Worst slack of run b2 (ps)
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - +45.5
     - +27.6
     - +152.5
     - +12.9
     - +199.0
     - +5.2
   * - shift
     - +3,632.6
     - +27.6
     - +3,743.6
     - +12.9
     - +3,805.9
     - +5.2

The worst setup path runs from ``u_tags.s2_update[1]`` to ``u_request.s2_pair_read[2]``, and the worst hold
path from ``req_wdata[230]`` to ``u_request.skid_wdata[230]``. Lines of the reports::

  setup/func/SS | 0.045475 ns (at least 0), u_tags.s2_update[1]$_DFFE_PP_/QN to u_request.s2_pair_read[2]$_DFFE_PP_/D
  output_setup/func/SS | 0.096812 ns (at least 0), u_writeback.mem_wr_data[46]$_DFF_P_/QN to mem_wr_data[46]
  hold/func/SS | 0.027623 ns (at least 0), req_wdata[230] to u_request.skid_wdata[230]$_DFF_P_/D
  setup/func/TT | 0.15245 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
  drop/VDD | 1.6953 % (at most 3), 11.9 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
  drop/VSS | 2.0083 % (at most 3), 14.1 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
  rules | 0 violations
  opens | 0 of 79199 signal nets open

Other figures: 13,178 um2 of standard cells (51.8% of the core routed), 1,129.8 mm of wire, 110.0 mW on the
workload at TT, 99.7% of lines and 99.5% of branches covered, 28 of 30 and 19 of 20 mutants caught, and no
judged DRC marker in the 103 of 512 windows that the command draws.

Against run signoff-4, on the earlier RTL, setup moved from +48.6 to +45.5 ps at SS and hold from +9.1 to
+5.2 ps at FF, with 3,320 hold buffers instead of 7,247.

Both revisions from a clean checkout, run r1
--------------------------------------------

Run r1 cloned commit 4050b74 into an empty build folder and ran ``make -j2 -k signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, which built the base from synthesis to GDS, the ECO of the second
revision on the base's final database and the patched synthesis, and then judged the two revisions side by
side. A whole sign-off run of the base without the command's record step (b2's release attempt, below) shared
the machine for its first 50 minutes.

The base rebuilt the layout of run b2 exactly, and its sign-off gave the same figures::

  SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=60339 ... cell_area_um2=13178 ... power_mw=110 ... setup_slack_ns=0.045475 hold_slack_ns=0.005161

``runs/signoff.csv`` came out unchanged for the base.

The revision's run failed one check, whose tool was killed by the kernel for lack of memory while three
whole sign-off runs and a CI run shared the machine's 47 GB::

  ERROR routing      5 of 6 items passed, 2515 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 64 STEP 2428 ;; ...
  SIGNOFF FAIL girvan_zc_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Its other 28 checks passed, frozen (6 of 6) and the goal of at most 500 cells added or moved (52) among
them. The base's release attempt was stopped, and no more than two whole runs have shared the machine since.
The ECO proof passed::

  Verdict: EQUIVALENT (exit 0)

The own checks of both halves stopped at the broken-chain copy, whose sed script did not build: inside a make
function its parentheses ended the function early. With the script chosen by a conditional (commit
4291c64), the base's copy fails the shift with 88 bits wrong and the revision's, with the eight new scan
inputs tied low, with 394 of 7,047. The shifts themselves passed on both netlists (7,023 and 7,047 bits), as
did the four-state reset check on the patched RTL and the ECO netlist. The revision's half was then run again
in the same checkout on commit 4291c64 (``make signoff-eco SIGNOFF_FLAGS=--record``), whose ECO rebuilt the
same database, followed by the base's own checks.

In that second run the routing check passed (6 of 6 items). So had lock, placement, size, structure, grid,
design, crossings, frozen, lvs, parasitics, electrical, slack, corners, equiv, rtl, coverage, bench, macros,
gatesim and power, and the run ended with::

  SIGNOFF PASS girvan_zc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=60522 ... cell_area_um2=13185 ... power_mw=110.02 ... setup_slack_ns=0.030336 hold_slack_ns=0.005515 ... eco_cells_added_moved=52

Its frozen check found no change to the clock tree, pins, pin order, outline or placement, with the eight
count flops listed as new sinks. The drop is the base's, 1.70% and 2.01% at tag macro way 1, and coverage is
99.7% of lines and 99.6% of branches. ``runs/signoff.csv`` now holds the revision's figures too.

Release run of the base
-----------------------

``signoff run signoff/girvan_zc.toml --release`` ran on run r1's build of the base, with the checkout on
commit 4291c64 (6 cores, 66 minutes, beside the revision's second run)::

  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release attempt on run b2's build had been stopped after 50 minutes, to free memory for run r1.
