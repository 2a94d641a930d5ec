Spare cells in the base
=======================

Release 1.1 lays the base out again with 38 clusters of spare cells, added by ``flow/spares.tcl`` right
after global placement (specification, Spare cells). Runs spare-1 to spare-3 were made in one working
build on commits between 73d64d5 and 486992b. The flow is deterministic at its eight threads, so each run
repeats exactly from the same inputs.

spare-1: a cluster over a macro
-------------------------------

The first insertion put each arbiter cluster at the midpoint of its pair's ``grant_write`` and
``merge_grant`` registers in the global placement. For pair 3 these registers stood at (118.5, 35.0) and
(114.8, 25.7) um, both over ``g_pair[1].u_ram_high``, which global placement allows. The detailed placer
then moved the registers out to opposite sides of the macro and the clusters after them. The floorplan
check failed at detailed placement::

    floorplan check: FAIL spare cluster arb3a lies 11.6 um from the arbiter of pair 3
    floorplan check: FAIL spare spare_arb3b_inv2 lies 25.2 um from its cluster
    floorplan check: FAIL spare cluster arb3b lies 10.5 um from the arbiter of pair 3

The review found the same case (finding S3). A cluster point within 4 um of a macro now moves out past
the macro's nearest free edge, which for pair 3 is the south band at y 17.6 um. The check's reach for an
arbiter cluster became 15 um from the nearer of the two registers, since the detailed placer can move
them apart.

spare-2 and spare-3: the clock of a spare flop
----------------------------------------------

In spare-2 every input of a spare flop, its clock too, was tied low, and the checks at global and
detailed placement passed. The review then showed that a register with its clock tied is unclocked, which
the sign-off check of constrained endpoints fails (finding S2). In spare-3 a spare flop's clock joins
``clk`` before the tree is built, and the scan stitch leaves spare flops out by name (finding S4). The
tree builder gave each a leaf near its cluster.

==========================================  ==================  ==================
Figure (flow's own reports)                 1.0 base, run rel   spare-3
==========================================  ==================  ==================
Spare cells, with their 38 tie cells        0                   912 (100.8 um2)
Setup slack, ``func``, SS                   +33.0 ps            +61.8 ps
Hold slack, ``func``, FF                    +7.6 ps             +8.5 ps
Scan chains ``clk``                         668 to 669 flops    668 to 669 flops
Unused spare flops in the chain report      n/a                 76
==========================================  ==================  ==================

The spares change the placement from global placement on, so the two layouts differ everywhere and the
slack moves with it. On spare-3 the sign-off groups ``structure``, ``equiv`` and ``rtl`` passed with no
entry for the spares, and the equivalence tool proved the placed netlist with its 76 spare flops equal
to the RTL in 27 s (``make ci-equiv``). The cell classes count the spares as a class of their own
(``spare cells and their ties``, 912 cells and 100.8 um2 at every stage from detailed placement on).

The floorplan check's spare part was seen to fail on two bad copies of spare-3's placed DEF: one spare
NOR3 changed from SLVT to RVT (``spare cluster grid05 holds 1 NOR3x1_ASAP7_75t_SL, not 2``), and one
spare input taken off its tie net (``spare input spare_grid05_nand20/A is not tied``). In both the check
exited with status 1, and make with status 2.

The routed floorplan check of spare-3 also showed that the chain search of the check stopped at a
``CKINVDCx20`` that setup repair had put on the last link of chains 12 and 15. The chain report, which
already follows CKINV cells, traced them. The check now follows them too, and passes on spare-3's final
database.
