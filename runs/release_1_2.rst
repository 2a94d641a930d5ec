Release 1.2
===========

Release 1.2 adds ``girvan_zc_1g25``, the 1.25 GHz grade of the base. Run so1 recorded the grade's figures
(``runs/grade_layout.rst``), and run rel12 judged the commit that holds them, with all four configurations,
by the release bars.

Run rel12
---------

Run rel12 cloned commit 09f9859 into an empty folder and ran, with an empty HOME and a new build folder::

    make signoff SIGNOFF_FLAGS=--release

The make judged the four configurations two at a time, each sign-off on six threads. It built the base and
the grade from the RTL to GDS and both forms of the change on the base's final database, in
165.6 minutes, and make ended with status 0::

    SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS girvan_zc_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS girvan_zc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS girvan_zc_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in each, against ``runs/signoff.csv``. The final DEFs and netlists of the base and
of both forms of the change are byte for byte those of release 1.1, and the grade's are those of runs g1r
and g4.

===========================  ===================  ===================  ===================  ===================
Own check                    ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
===========================  ===================  ===================  ===================  ===================
Four-state reset, RTL        pass                 pass                 pass (patched)       pass (patched)
Four-state reset, netlist    pass                 pass                 pass                 pass
Scan shift                   7,023 bits pass      7,023 bits pass      7,047 bits pass      7,047 bits pass
Broken-chain copy            fails, 88 wrong      fails, 105 wrong     fails, 411 wrong     fails, 406 wrong
SLVT share                   5.4% of 76,746       8.2% of 77,430       5.4% of 76,798       5.4% of 76,746
Port register clocks         0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF
Proof against patched RTL    n/a                  n/a                  EQUIVALENT           EQUIVALENT
===========================  ===================  ===================  ===================  ===================

Timing, drop and power, ``func`` mode, from each configuration's ``report.json``:

=============================  ==================  ==================
Figure                         ``girvan_zc``       ``girvan_zc_1g25``
=============================  ==================  ==================
Period                         888.889 ps          800 ps
Setup at SS, TT, FF (ps)       +63.8, +152.4,      +16.8, +102.6,
                               +200.4              +149.2
Hold at FF (ps)                +7.0                +5.6
Static drop, worst rail        2.01%               2.23%
Workload power at TT           110.13 mW           122.40 mW
Leakage at TT                  1.61 mW             1.64 mW
Placed cells                   76,746              77,430
Standard-cell area             13,223.2 um2        13,308.3 um2
DRC violations                 0                   0
=============================  ==================  ==================

Hand-off views
--------------

Run rel12-handoff ran ``make -j4 handoff`` in the same checkout and build, with an empty HOME. Its first
attempt stopped when the machine's disk filled with older build folders, which were then removed, and the
second ended with status 0. It wrote the views of all four configurations (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and both SDC files) under ``build/handoff/``, and no committed file changed. The base's
and the grade's views equal those built in the working build, file for file.
