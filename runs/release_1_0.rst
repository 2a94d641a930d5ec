Release 1.0
===========

Release 1.0 is commit 53bcff2. Later commits change documents and records, end a failed bench run with a
non-zero exit status, and add the stand-alone bench case ``merge_forward`` of the revision.

Both revisions from a clean checkout, run rel
---------------------------------------------

Run rel cloned commit 53bcff2 into an empty build folder and ran ``make -j2 -k signoff``, without
``--record``, so that the command's record check compared each revision's figures with ``runs/signoff.csv``.
It built the base from synthesis to GDS, the ECO of the second revision on the base's final database and the
patched synthesis, judged the two revisions side by side with 8 jobs each, and ran the project's own checks
on both. The whole run took 76 minutes, and ``make`` ended without an error::

  SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  XCHECK PASS
  XCHECK PASS
  SCAN SHIFT PASS: 7023 bits checked on 32 chains, longest 669
  ERROR: tb/scan_shift_tb.sv:93: SCAN SHIFT FAIL: 88 of 7023 bits wrong
  vt share: SLVT 4.2% of 76550 cells, limit 32.0%: PASS
  port clocks: slow, 0 faults
  port clocks: fast, 0 faults

  SIGNOFF PASS girvan_zc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  Verdict: EQUIVALENT (exit 0)
  XCHECK PASS
  XCHECK PASS
  SCAN SHIFT PASS: 7047 bits checked on 32 chains, longest 670
  ERROR: tb/scan_shift_tb.sv:93: SCAN SHIFT FAIL: 394 of 7047 bits wrong
  vt share: SLVT 4.2% of 76602 cells, limit 32.0%: PASS
  port clocks: slow, 0 faults
  port clocks: fast, 0 faults

The two scan shift failures are the broken-chain copies, which must fail: the base's with the netlist's
first scan input tied low, the revision's with the eight new scan inputs tied low. The ``XCHECK`` lines are the four-state reset check
on the RTL and on the final netlist of each revision, and ``EQUIVALENT`` is the proof of the ECO netlist
against the patched RTL. The record check passed 30 of 30 figures of the base and 31 of 31 of the revision,
and the checkout stayed clean.

Figures of run rel
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base ``girvan_zc``
     - revision ``girvan_zc_eco``
   * - setup, ``func``, SS
     - +45.5 ps
     - +30.3 ps
   * - setup, ``func``, TT and FF
     - +152.5 and +199.0 ps
     - +152.4 and +199.3 ps
   * - hold, ``func``, SS, TT and FF
     - +27.6, +12.9 and +5.2 ps
     - +27.4, +12.9 and +5.5 ps
   * - static drop, VDD and VSS
     - 1.70% and 2.01% at tag macro way 1
     - the same
   * - standard-cell area
     - 13,178 um2
     - 13,185 um2
   * - power on the workload at TT
     - 110.0 mW
     - 110.0 mW
   * - signal nets, opens, router violations
     - 79,199, 0, 0
     - 79,251, 0, 0
   * - coverage, lines and branches
     - 99.7% and 99.5%
     - 99.7% and 99.6%
   * - mutants caught
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - frozen (clock tree, pins, pin order, outline, placement)
     - not applicable
     - 0 changes in each
   * - cells added plus moved by the ECO
     - not applicable
     - 52, at most 500
   * - SLVT share
     - 4.2% of 76,550 cells
     - 4.2% of 76,602 cells
   * - clock at port registers, worst from the mean
     - 13.7 ps at SS, 10.3 ps at FF
     - the same

The revision's worst setup path ends at a refusal count flop that the ECO added::

  setup/func/SS | 0.030336 ns (at least 0), u_fill.merge_entry_q[1][1]$_DFFE_PP_/QN to g_pair[1].u_pair.merge_refusals[0]$_DFF_P_/D
  hold/func/FF | 0.005515 ns (at least 0), req_wdata[82] to u_request.skid_wdata[82]$_DFF_P_/D

The base's are those of ``runs/signoff_third.rst``::

  setup/func/SS | 0.045475 ns (at least 0), u_tags.s2_update[1]$_DFFE_PP_/QN to u_request.s2_pair_read[2]$_DFFE_PP_/D

Both revisions leave the same three mutants alive: the reset of a bank pair's ``merge_grant``, an address
bit of a write port of the fill engine's ``requested`` memory, and bit 25 of the race-stall counter. The
specification argues them (Verification); they are not proved.

Hand-off views
~~~~~~~~~~~~~~

``make -j3 handoff`` in the same checkout built both revisions' views under ``build/handoff/`` in about a
minute: GDS, abstract LEF, netlist, SPEF, the SDC of both modes without driving cells, and Liberty at SS, TT
and FF, each corner written in a session of its own. The arcs differ by corner as they should; for the base's
``rsp_valid`` the first rising clock-to-output entry is 624.9 ps at SS, 449.0 ps at TT and 349.7 ps at FF.

Release runs
------------

``signoff run CONFIGURATION --release`` then ran on run rel's build for each revision, side by side with 7
jobs each (runs rel-release-base and rel-release-eco, 68 and 76 minutes). Both were judged as release runs,
and neither left a check unrun::

  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed, 377 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS girvan_zc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that are not applicable have nothing to judge in this block: the base freezes nothing, the kit
has no antenna rules, no view is rebuilt, no macro is a hardened block, and no fault is listed. The release
runs found nothing open.

After the release
-----------------

Commit b3ff419 ends a failed bench run with a non-zero exit status, and the merged commits 65f1ea0 to
9c8d4df add the revision's stand-alone case ``merge_forward`` (``runs/eco_function.rst``). Neither changes
a passing run. A CI run on a clean clone of a4b3d93 with an empty HOME passed in 23 minutes (lock, design,
bench, coverage and mutants of the base, the flow through global placement with its checks, and the early
sign-off). Run post, a clean clone of 66527e7, ran the revision's function checks
(``--only lock,design,bench,coverage``)::

  PASS  bench        16 of 16 items passed, 872 s
  PASS  coverage     3 of 3 items passed, 873 s
  SIGNOFF PARTIAL girvan_zc_eco (not signed off): 4 passed; not run: mutants, gatesim, ...

Its figures and coverage (1,104 of 1,107 lines, 446 of 448 branches) equal run rel's. ``make eco-sim
TEST=merge_forward SEED=1`` now stops with status 2 after ``BENCH FAIL 1 failures``. On commit 5c2aeae,
with run rel's netlists, which these commits leave as they were, the revision's mutant and gate-simulation
checks and the base's gate simulation passed again::

  PASS  mutants      2 of 2 items passed (girvan_zc_eco: 28 of 30 and 19 of 20, the same three survivors)
  PASS  gatesim      24 of 24 items passed, 1025 s (girvan_zc_eco)
  PASS  gatesim      24 of 24 items passed, 477 s (girvan_zc)
