Release 1.3
===========

Release 1.3 gives each fill entry a retire slot (specification, Fills and Turnaround). Runs rec13b and
rec13c recorded its figures (``runs/retire_slots.rst``), and run rel13 judged commit 2b4b5d4, which holds
them, with all four configurations, by the release bars.

Run rel13
---------

Run rel13 cloned commit 2b4b5d4 into an empty folder and ran, with an empty HOME and a new build folder::

    make signoff SIGNOFF_FLAGS=--release

The make judged the four configurations two at a time, each sign-off on six threads. It built the base and
the grade from the RTL to GDS and both forms of the change on the base's final database, in 161.0
minutes, and make ended with status 0::

    SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS girvan_zc_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS girvan_zc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS girvan_zc_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed in each, against ``runs/signoff.csv``. The final DEFs and netlists of all four
configurations are byte for byte those of runs rec13b and rec13c.

===========================  ===================  ===================  ===================  ===================
Own check                    ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
===========================  ===================  ===================  ===================  ===================
Four-state reset, RTL        pass                 pass                 pass (patched)       pass (patched)
Four-state reset, netlist    pass                 pass                 pass                 pass
Scan shift                   7,013 bits pass      7,013 bits pass      7,069 bits pass      7,069 bits pass
Broken-chain copy            fails, 96 wrong      fails, 105 wrong     fails, 392 wrong     fails, 378 wrong
SLVT share                   4.4% of 75,962       8.7% of 77,476       4.4% of 76,014       4.4% of 75,962
Port register clocks         0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF
Proof against patched RTL    n/a                  n/a                  EQUIVALENT           EQUIVALENT
===========================  ===================  ===================  ===================  ===================

Timing, drop and power, ``func`` mode, from each configuration's ``report.json``:

=============================  ===================  ===================  ===================  ===================
Figure                         ``girvan_zc``        ``girvan_zc_1g25``   ``girvan_zc_eco``    metal-only form
=============================  ===================  ===================  ===================  ===================
Period                         888.889 ps           800 ps               888.889 ps           888.889 ps
Setup at SS (ps)               +35.5                +41.2                +35.5                +35.5
Setup at TT, FF (ps)           +158.5, +209.6       +131.1, +172.7       +160.1, +210.7       +160.2, +209.8
Hold at FF (ps)                +4.7                 +6.6                 +3.8                 +4.6
Static drop, VDD and VSS       1.72%, 2.07%         1.87%, 2.22%         1.72%, 2.07%         1.72%, 2.07%
Workload power at TT           111.62 mW            124.36 mW            111.65 mW            111.64 mW
Leakage at TT                  1.61 mW              1.65 mW              1.61 mW              1.61 mW
Cells synthesized, placed      58,259, 75,962       58,049, 77,476       59,451, 76,014       59,451, 75,962
Standard-cell area             13,038.7 um2         13,132.3 um2         13,046.0 um2         13,038.7 um2
DRC violations                 0                    0                    0                    0
=============================  ===================  ===================  ===================  ===================

Hand-off views
--------------

Run rel13-handoff ran ``make -j4 handoff`` in the same checkout and build, with an empty HOME, in 54
seconds, and make ended with status 0. It wrote the views of all four configurations (GDS, LEF, Liberty at
SS, TT and FF, each corner in a session of its own, netlist, SPEF and both SDC files) under
``build/handoff/``, and no committed file changed. Every view but the GDS equals the one that the same
target wrote in the build of rec13b and rec13c, file for file; the GDS files differ from those in bytes and were not
compared by shape. The arcs differ by corner: the first entry of the clock-to-output table of
``rsp_valid`` in the base's views is 507.5 ps at SS, 365.9 ps at TT and 286.0 ps at FF.
