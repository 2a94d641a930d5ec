Runs
====

Each row is one run of the flow on a committed state of the RTL and scripts. Slack is the worst
``func`` setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, read by the flow's own timing report of the stage, or by sign-off where the row says so.
Hold is the worst hold slack at the fast corner and is not timed before the clock tree. Overflow is
the global router's count of gcell edges over their adjusted capacity, estimated at placement up to
the first routed run. DRC is the detailed router's count of violations. Area is the standard-cell
area without macros and fill. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-8
     - FILL_ENTRIES 8
     - synthesis
     - +66 (no wires)
     - n/a
     - not timed
     - n/a
     - n/a
     - 25,389
     - first_synthesis.rst
   * - synth-4
     - FILL_ENTRIES 4
     - synthesis
     - +2 (estimate with wires)
     - n/a
     - not timed
     - n/a
     - n/a
     - 20,740
     - first_synthesis.rst
   * - place-1
     - FILL_ENTRIES 4, first RTL
     - detailed placement
     - -147.5
     - -5,080
     - not timed
     - 8 edges
     - not run
     - not recorded
     - first_placement.rst
   * - place-2
     - FILL_ENTRIES 4, current RTL
     - detailed placement
     - -43.1
     - -99.4
     - not timed
     - 13 edges
     - not run
     - 11,891
     - placement_fill4.rst
   * - cts-1
     - FILL_ENTRIES 4, scan stitched
     - clock tree
     - -29.5
     - -54.1
     - +6.6 ps (12,738 hold buffers)
     - not run
     - not run
     - not recorded
     - scan_and_clock_tree.rst
   * - cts-3
     - FILL_ENTRIES 4, scan stitched
     - clock tree
     - +15.4
     - 0
     - +3.6 ps (2,871 hold buffers)
     - not run
     - not run
     - 12,808
     - scan_and_clock_tree.rst
   * - route-1
     - FILL_ENTRIES 4, 58,016 cells
     - GDS
     - +30.8 (sign-off)
     - 0
     - +5.5 ps (sign-off)
     - 36 edges, none over the physical tracks
     - 0
     - 12,888
     - first_route.rst
   * - route-4
     - FILL_ENTRIES 4, 58,016 cells
     - GDS
     - +33.9
     - 0
     - +9.1 ps
     - 75 edges, none over the physical tracks
     - 0
     - 12,860
     - route_repair.rst
   * - route-5
     - FILL_ENTRIES 4, 58,016 cells
     - GDS
     - +36.0 (sign-off)
     - 0
     - +5.3 ps (sign-off)
     - 67 edges, none over the physical tracks
     - 0
     - 12,749
     - route_repair.rst
   * - signoff-1
     - route-5 layout
     - whole sign-off
     - +36.0 (sign-off)
     - 0
     - +5.3 ps (sign-off)
     - n/a
     - 72 markers in 2 rules (103 of 512 windows)
     - 12,749
     - signoff_first.rst
   * - ir-1
     - route-5 netlist, trial grid
     - GDS, power and ir only
     - +33.1 (flow report)
     - 0
     - +6.6 ps (flow report)
     - not recorded
     - not run
     - not recorded
     - ir_trial.rst
   * - ir-2
     - FILL_ENTRIES 4, 58,016 cells, repaired grid
     - GDS, slack, power, ir and drc only
     - +36.1 (sign-off)
     - 0
     - +4.4 ps (sign-off)
     - 51 edges, none over the physical tracks
     - 0 judged markers (103 of 512 windows)
     - not recorded
     - grid_repair.rst
   * - synth-5
     - FILL_ENTRIES 4, fill entry change
     - synthesis
     - +2 (estimate with wires)
     - n/a
     - not timed
     - n/a
     - n/a
     - 21,162 with macros
     - signoff_second.rst
   * - route-6
     - synth-5 netlist
     - GDS
     - +38.5 (flow report)
     - 0
     - +5.9 ps (flow report)
     - 25 edges, none over the physical tracks
     - 0
     - not recorded
     - signoff_second.rst
   * - signoff-2
     - route-6 layout
     - whole sign-off, stopped after 50 minutes
     - not read
     - n/a
     - not read
     - n/a
     - 0 judged markers (103 of 512 windows)
     - not recorded
     - signoff_second.rst
   * - route-7
     - synth-5 netlist, port buffers restored
     - GDS
     - +38.2 (flow report)
     - 0
     - +9.1 ps (flow report)
     - 32 edges, none over the physical tracks
     - 0
     - 13,140
     - signoff_second.rst
   * - signoff-3
     - route-7 layout
     - whole sign-off and own checks
     - +48.6 (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - n/a
     - 0 judged markers (103 of 512 windows)
     - 12,947 (sign-off)
     - signoff_second.rst
   * - signoff-4
     - route-7 layout, committed record
     - whole sign-off, SIGNOFF PASS
     - +48.6 (sign-off)
     - 0
     - +9.1 ps (sign-off)
     - n/a
     - 0 judged markers (103 of 512 windows)
     - 12,947 (sign-off)
     - signoff_second.rst
   * - route-8
     - FILL_ENTRIES 4, 58,715 cells, commit f93ac1c
     - GDS
     - +38.2 (flow report)
     - 0
     - +9.1 ps (7,247 hold buffers)
     - 52 edges, none over the physical tracks
     - 0
     - 13,140
     - growth.rst
   * - growth-1
     - route-8 placement, 4 threads
     - global route
     - +24.9
     - 0
     - +6.2 ps (5,343 hold buffers)
     - 52 edges, none over the physical tracks
     - not run
     - 13,029
     - growth.rst
   * - growth-2
     - route-8 placement, no hold repair after global route
     - global route
     - +25.7
     - 0
     - -18.7 ps, +5.4 ps on the placement estimate (2,529 hold buffers)
     - 58 edges, none over the physical tracks
     - not run
     - 12,863
     - growth.rst
   * - synth-6
     - FILL_ENTRIES 4, writeback at full rate
     - synthesis
     - +4 (estimate with wires)
     - n/a
     - not timed
     - n/a
     - n/a
     - 21,526 with macros
     - writeback_slots.rst
   * - floorplan-6
     - synth-6 netlist
     - floorplan, check at the start of placement
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - 11,924 with scan flops and taps
     - writeback_slots.rst
   * - eco-1
     - base database at f93ac1c, ECO script of the second revision
     - GDS of the second revision
     - +30.0 (flow report)
     - 0
     - +9.1 ps (flow report)
     - n/a (incremental route)
     - 0
     - not recorded
     - eco_layout.rst
   * - g3
     - synth-5, no hold repair after global route, no padding in the last repair
     - GDS, sign-off slack and electrical
     - +44.6 (sign-off)
     - 0
     - +2.5 ps (sign-off), 2,558 hold buffers
     - not recorded
     - 0
     - 12,865
     - growth.rst
   * - b1
     - synth-6, commit 4511751
     - GDS, sign-off slack and electrical
     - +45.5 (sign-off)
     - 0
     - +2.2 ps (sign-off), 3,296 hold buffers
     - not recorded
     - 0
     - 13,370
     - growth.rst
   * - b2
     - synth-6, commit 90b5b9e, last repair at an 8 ps hold margin, clean clone
     - GDS, whole sign-off with --record, own checks
     - +45.5 (sign-off)
     - 0
     - +5.2 ps (sign-off), 3,320 hold buffers
     - 76 edges, none over the physical tracks
     - 0 (0 judged markers, 103 of 512 windows)
     - 13,178 (sign-off)
     - signoff_third.rst
   * - e2
     - b2 database, ECO with 20 ps setup and 8 ps hold margins on the new paths
     - GDS of the second revision
     - +16.6 (flow report)
     - 0
     - +7.4 ps (flow report)
     - n/a (incremental route)
     - 0
     - not recorded
     - signoff_third.rst
   * - r1
     - commit 4050b74, clean clone, both revisions with make -j2 -k signoff
     - GDS of both revisions, whole sign-off of both with --record
     - +45.5 base, +30.3 revision (sign-off)
     - 0
     - +5.2 ps base, +5.5 ps revision (sign-off)
     - 76 edges, none over the physical tracks (base)
     - 0 (0 judged markers, 103 of 512 windows)
     - 13,178 base, 13,185 revision (sign-off)
     - signoff_third.rst
   * - rel
     - commit 53bcff2 (release 1.0), clean clone, both revisions with make -j2 -k signoff, record checked
     - GDS of both revisions, whole sign-off of both, own checks of both, hand-off views
     - +45.5 base, +30.3 revision (sign-off)
     - 0
     - +5.2 ps base, +5.5 ps revision (sign-off)
     - as r1 (the same global route log, base)
     - 0 (0 judged markers, 103 of 512 windows)
     - 13,178 base, 13,185 revision (sign-off)
     - release_1_0.rst
   * - rel-release-base, rel-release-eco
     - run rel's build, signoff run --release on each configuration
     - release verdict of each revision
     - as rel
     - 0
     - as rel
     - as rel
     - as rel
     - as rel
     - release_1_0.rst
   * - post
     - commit 66527e7, clean clone, the revision's function checks after the release; then commit 5c2aeae
       on run rel's netlists
     - bench and coverage of the revision, then its mutants and both revisions' gate simulation (sign-off --only)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_0.rst
   * - spare-1
     - synth-6, spare clusters at the arbiters' midpoints in the global placement
     - detailed placement, floorplan check failed (pair 3's clusters displaced)
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - not recorded
     - spares.rst
   * - spare-2
     - synth-6, cluster points moved out of the macros, spare flops with their clocks tied
     - GDS, floorplan checks passed
     - not recorded
     - n/a
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - spares.rst
   * - spare-3
     - synth-6, spare flops clocked from clk, commit 486992b
     - GDS, sign-off structure, equiv and rtl groups
     - +61.8 (flow report)
     - 0
     - +8.5 ps (flow report), 2,907 hold buffers
     - 44 edges, none over the physical tracks
     - 0
     - 13,416.4 with taps
     - spares.rst, growth.rst
   * - m1
     - spare-3 database, metal-only ECO
     - GDS of ``girvan_zc_eco_metal``, frozen and structure groups
     - +56.5 (flow report), touched paths +104.5
     - 0
     - +8.5 ps (flow report), touched paths +32.1 ps
     - n/a (incremental route)
     - 0
     - unchanged
     - eco_metal.rst
   * - s1
     - commit 486992b, clean clone, all three configurations with make -j3 -k signoff SIGNOFF_JOBS=5
     - GDS of all three, whole sign-off of all three with --record, own checks, proofs
     - +63.8 base, +46.5 ``girvan_zc_eco``, +63.8 ``girvan_zc_eco_metal`` (sign-off)
     - 0
     - +7.0, +6.5 and +6.0 ps (sign-off)
     - 44 edges, none over the physical tracks (base)
     - 0 (0 judged markers, 103 of 512 windows)
     - 13,223.2 base, 13,230.4 ``girvan_zc_eco``, 13,223.2 ``girvan_zc_eco_metal`` (sign-off)
     - release_1_1.rst
   * - rel11
     - commit 5ac4dc7 (release 1.1), clean clone, make -j3 -k signoff SIGNOFF_FLAGS=--release, record checked
     - GDS of all three, release verdict of the base, own checks and proofs of all three; the sign-off
       runs of both forms of the change killed by the out-of-memory killer
     - +63.8 base (sign-off)
     - 0
     - +7.0 ps base (sign-off)
     - as s1
     - 0 (base)
     - 13,223.2 base (sign-off)
     - release_1_1.rst
   * - rel11-eco, rel11-metal
     - rel11's build, signoff run --release on each form of the change
     - release verdict of ``girvan_zc_eco`` and ``girvan_zc_eco_metal``
     - +46.5 ``girvan_zc_eco``, +63.8 ``girvan_zc_eco_metal`` (sign-off)
     - 0
     - +6.5 ps ``girvan_zc_eco``, +6.0 ps ``girvan_zc_eco_metal`` (sign-off)
     - as s1
     - 0
     - as s1
     - release_1_1.rst
   * - rebuild-1
     - commit 0d1c37d, working build, base from global placement and both forms of the change
     - GDS of all three
     - as s1 (the same DEFs)
     - 0
     - as s1
     - as s1
     - 0
     - as s1
     - release_1_1.rst
   * - t800
     - 1.1 base's routed database, timed at 800 ps with the grade's budgets
     - timing only
     - -19.3 (18 endpoints)
     - -107.1
     - +8.5
     - as s1
     - as s1
     - as s1
     - grade_timing.rst
   * - g1
     - grade: RTL synthesized for 800 ps, 60,312 cells, base's settings
     - global route
     - -43.0 (placement wires)
     - -260.0
     - +2.2 (placement wires)
     - not routed
     - not routed
     - n/a
     - grade_layout.rst
   * - g2, g3
     - g1 with the north output registers held near their pins (g3 also with a higher repair price)
     - GDS
     - -1.3
     - -1.3
     - +8.0
     - n/a
     - 0
     - n/a
     - grade_layout.rst
   * - g1r, g4
     - g1's settings through routing with the split arbiter spare clusters (g4 in the working build, the same DEF)
     - GDS
     - +16.4
     - 0
     - +8.1
     - n/a
     - 0
     - 13,308.3
     - grade_layout.rst
   * - so1
     - commit e75ae56 on the layout of run g4, ``make signoff-1g25 SIGNOFF_FLAGS=--record``
     - whole sign-off of ``girvan_zc_1g25``, own checks
     - +16.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - n/a
     - 0 (0 judged markers)
     - 13,308.3 (sign-off)
     - grade_layout.rst
   * - ci12, ci13
     - commits fb6e4e0 and 2359bc2, clean clones, ``.ci/run`` with the checks side by side
     - global placement of both configurations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_time.rst
   * - rel12
     - commit 09f9859, clean clone, ``make signoff SIGNOFF_FLAGS=--release``, four configurations two at a time
     - GDS of all four, whole sign-off of all four by the release bars, own checks, proofs
     - +63.8 base, +16.8 ``girvan_zc_1g25``, +46.5 ``girvan_zc_eco``, +63.8 ``girvan_zc_eco_metal`` (sign-off)
     - 0
     - +7.0, +5.6, +6.5 and +6.0 ps (sign-off)
     - as s1 and g4
     - 0 (0 judged markers)
     - 13,223.2 base, 13,308.3 grade (sign-off)
     - release_1_2.rst
   * - e1
     - commit ca65654, ``make ZC_CONFIG=1g25 route``, the grade's global-route database timed on placement
       wires, on global routes and routed without the repair after routing
     - routed
     - -43.0 placement wires, -5.2 global routes, +18.7 routed (port paths)
     - -260.0 and -5.2 at global route
     - -7.1 ps at global route on global routes, before hold repair
     - 0
     - not run
     - as g4
     - grade_estimate.rst
   * - b3
     - commit 3dcfbab, the frozen bench's ``test=miss_bandwidth`` at round trips of 16 to 128 cycles, and every
       entry of the bench list
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - retire_slots.rst, specification (Miss bandwidth)
   * - synth-7, synth-7g
     - commit 3dcfbab at 888.9 ps and at 800 ps, flat and by unit (``make unit-cells``)
     - synthesis
     - 0 and -47 by synthesis's estimate of the layout
     - n/a
     - not timed
     - n/a
     - n/a
     - 21,165.5 and 21,157.2 (with macros)
     - retire_slots.rst
   * - l1, l2
     - commit 3dcfbab, base and grade through the final stage in the working build
     - routed
     - +43.0 base, +6.3 grade
     - 0
     - +8.1 and +8.0 ps
     - 25 and 100 gcell edges by one track, free tracks left
     - 0
     - see sign-off
     - retire_slots.rst
   * - l3, l4
     - commit 84641ba, the change with new cells and from spare cells on the base of l1
     - routed
     - +43.4 with new cells, touched paths +124.7 from spares
     - 0
     - +7.8 ps with new cells, touched paths +30.5 ps from spares
     - as l1
     - 0
     - see sign-off
     - retire_slots.rst
   * - rec13a
     - commit 2aea7ba, clean clone, ``make signoff SIGNOFF_FLAGS=--record``, stopped after its first checks
     - RTL check of base and grade fails on the slot registers (``$mem_v2``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - retire_slots.rst
   * - rec13
     - commit f6dbdf2, clean clone, ``make signoff SIGNOFF_FLAGS=--record``, cut off with its machine
     - lost with its build folder
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - retire_slots.rst
   * - rec13b
     - commit f6dbdf2, clean clone, ``make signoff SIGNOFF_FLAGS=--record``, four configurations two at a time
     - GDS and whole sign-off of base, grade and ``girvan_zc_eco``; the metal-only form stops in its script
       (FLW-0986)
     - +35.5 base, +41.2 ``girvan_zc_1g25``, +35.5 ``girvan_zc_eco`` (sign-off)
     - 0
     - +4.7, +6.6 and +3.8 ps (sign-off)
     - as l1 and l2
     - 0 (0 judged markers)
     - 13,038.7 base, 13,132.3 grade (sign-off)
     - retire_slots.rst
   * - rec13c
     - commit 4895543 in rec13b's clone, ``make signoff-eco-metal SIGNOFF_FLAGS=--record``
     - metal-only form on rec13b's base, whole sign-off, own checks, proof
     - +35.5 ps ``girvan_zc_eco_metal`` (sign-off)
     - 0
     - +4.6 ps (sign-off)
     - n/a
     - 0 (0 judged markers)
     - the base's cells
     - retire_slots.rst
   * - ci15
     - commit f6dbdf2, clean clone, ``.ci/run`` with the checks side by side, the fill engine's bench among them
     - global placement of both configurations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_time.rst
   * - rel13
     - commit 2b4b5d4, clean clone, ``make signoff SIGNOFF_FLAGS=--release``, four configurations two at a time
     - GDS of all four, whole sign-off of all four by the release bars, own checks, proofs
     - +35.5 base, +41.2 ``girvan_zc_1g25``, +35.5 ``girvan_zc_eco``, +35.5 ``girvan_zc_eco_metal`` (sign-off)
     - 0
     - +4.7, +6.6, +3.8 and +4.6 ps (sign-off)
     - as rec13b
     - 0 (0 judged markers)
     - 13,038.7 base, 13,132.3 grade (sign-off)
     - release_1_3.rst
   * - w1
     - commit d1b30e2 and its flow, working build, 8 threads
     - routed base and grade, ``girvan_zc_eco``; the metal-only form first stops in its script (FLW-0983)
     - +42.0 base, -7.5 grade (flow), +33.5 ``girvan_zc_eco`` touched paths
     - 0 base
     - +7.8 base, +8.1 grade (flow)
     - n/a
     - n/a
     - n/a
     - repairs.rst
   * - w2
     - commit 47b7d90, working build, the grade's output gate behind an LVT BUFx2
     - routed grade, sign-off slack group alone
     - +3.4 (flow), +5.9 (sign-off)
     - 0
     - +8.1 (flow), +6.3 (sign-off)
     - n/a
     - n/a
     - n/a
     - repairs.rst
   * - w3
     - commit fb84187, working build, the buffer in SLVT
     - routed grade, sign-off slack group alone, port clocks
     - +9.9 (flow), +18.2 (sign-off)
     - 0
     - +7.7 (flow), +2.7 (sign-off)
     - n/a
     - n/a
     - n/a
     - repairs.rst
   * - rec14
     - commit 2529913, clean clone, ``make signoff SIGNOFF_FLAGS=--record``
     - GDS and whole sign-off of base, ``girvan_zc_eco`` and ``girvan_zc_eco_metal``; the grade fails its
       slack group and is stopped
     - +57.3 base, +54.5 ``girvan_zc_eco``, +56.0 ``girvan_zc_eco_metal`` (sign-off)
     - 0
     - +3.1, +2.3 and +2.3 ps (sign-off)
     - n/a
     - 0 (0 judged markers)
     - 12,946.6 base (sign-off)
     - repairs.rst
   * - rec14g
     - commit 47b7d90, clean clone, ``make signoff-1g25 SIGNOFF_FLAGS=--record``
     - GDS and whole sign-off of the grade; the own check of the port clocks fails at SS (33.1 ps)
     - +5.9 (sign-off)
     - 0
     - +6.3 ps (sign-off)
     - n/a
     - 0 (0 judged markers)
     - 13,188.6 (sign-off)
     - repairs.rst
   * - rec14h
     - commit fb84187, clean clone, ``make signoff-1g25 SIGNOFF_FLAGS=--record``
     - GDS and whole sign-off of the grade, own checks
     - +18.2 (sign-off)
     - 0
     - +2.7 ps (sign-off)
     - n/a
     - 0 (0 judged markers)
     - 13,205.9 (sign-off)
     - repairs.rst
   * - ci17
     - commit 47b7d90, clean clone, ``.ci/run``, with ``make bench-sizes`` among the parts
     - global placement of both configurations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_time.rst
   * - l2
     - commit bf92946, working build, ``make layout``, ``make ZC_CONFIG=1g25 layout``, ``make eco eco-metal``
     - GDS of base and grade, ``girvan_zc_eco``; the metal-only form stops in its script (FLW-0983)
     - +37.9 base, +14.2 grade (sign-off slack group), -33.8 touched paths of the metal-only form
     - 0
     - +6.5 and +7.1 ps (sign-off slack group)
     - 0
     - 0
     - n/a
     - narrowing_repairs.rst
   * - l4
     - commit 22620cc, working build, the same targets
     - GDS of all four configurations
     - +33.8 base, ``girvan_zc_eco`` and metal-only form, +30.4 grade (sign-off slack group)
     - 0
     - +6.7, +6.8, +6.8 and +6.1 ps (sign-off slack group)
     - 0
     - 0
     - n/a
     - narrowing_repairs.rst
   * - rec15
     - commit 7eb93eb, clean clone, ``make signoff SIGNOFF_FLAGS=--record``
     - GDS and whole sign-off of all four configurations, own checks, ECO proofs
     - +33.8 base, +30.4 grade, +33.8 ``girvan_zc_eco``, +33.8 metal-only form (sign-off)
     - 0
     - +6.7, +6.1, +6.8 and +6.8 ps (sign-off)
     - n/a
     - 0 (0 judged markers)
     - 13,090.8 base (sign-off)
     - narrowing_repairs.rst
   * - ci18
     - commit 7eb93eb, clean clone, ``.ci/run``
     - global placement of both configurations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_time.rst
   * - rec16
     - commit bf90b29, clean clone, ``make signoff SIGNOFF_FLAGS=--record``
     - GDS and whole sign-off of all four configurations, own checks, ECO proofs
     - +47.1 base, +19.3 grade, +43.7 ``girvan_zc_eco``, +46.9 metal-only form (sign-off)
     - 0
     - +5.7, +5.6, +5.0 and +5.9 ps (sign-off)
     - n/a
     - 0 (0 judged markers)
     - 13,198.9 base (sign-off)
     - chained_narrowing.rst
   * - ci19
     - commit 7c5f7ed, clean clone, ``.ci/run``
     - global placement of both configurations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_time.rst

``runs/signoff.csv`` holds the main figures of the last recorded run of each revision and is written by
the sign-off command itself (``make signoff SIGNOFF_FLAGS=--record``). Its record check compares every later run with it.

``eco_function.rst`` records the bench and coverage runs of the second revision, with the runs of its
cases on the unpatched RTL and on changed rules.

``release_1_2.rst`` records the release run of release 1.2, and ``release_1_3.rst`` those of release 1.3.
``repairs.rst`` records the runs of the repairs after release 1.3: the bench cases of both faults of the RTL,
the layouts and the choice of spare clusters of the metal-only change, the hand-off constraints and the
record runs rec14, rec14g and rec14h. ``narrowing_repairs.rst`` records the repairs of the writeback's narrowing: the bench
cases and random runs on the RTL before and after, the layouts, the placement of the merge grants and the
inputs of the metal-only change, and the record run rec15. ``chained_narrowing.rst`` records the narrowing
by the sectors that reads behind another fill entry take from the memory: the bench case on the RTL before
and after, the random and round-trip runs, and the record run rec16. ``retire_slots.rst`` records the synthesis and
layout of the retire slots of release 1.3, and ``fill_turnaround.rst`` traces the turnaround of a fill entry in
both releases. ``grade_estimate.rst`` traces the gap between the
placement estimate and the routed timing of the grade's north nets (run e1). ``grade_timing.rst`` records the base's layout timed at the 1.25 GHz grade's period, and
``grade_layout.rst`` the grade's layout runs and its sign-off. ``ci_time.rst`` records the time of each part of
the checks of every landing.

``eco_layout.rst`` records the ECO layout of the second revision on the base's final database, its
equivalence proof and the sign-off groups that its frozen table needs. ``spares.rst`` records the spare
cells of the 1.1 base, and ``eco_metal.rst`` the metal-only layout of the change built from them.
