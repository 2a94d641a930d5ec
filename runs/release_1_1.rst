Release 1.1
===========

Release 1.1 adds spare cells to the base and the change order as a metal-only ECO built from them. Two
whole sign-offs from clean checkouts made it: run s1 recorded the figures, and run rel11 judged the commit
that holds them by the release bars.

Run s1
------

Run s1 cloned commit 486992b into an empty folder and ran, with an empty HOME and a new build folder::

    make -j3 -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5

It built the base from the RTL to GDS, both forms of the change on the base's final database, and judged
all three side by side in 105.5 minutes::

    SIGNOFF PASS girvan_zc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS girvan_zc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check has nothing to judge in a run that writes the record. Every own check passed, and make
ended with status 0:

===========================  ===================  ===================  ========================
Own check                    ``girvan_zc``        ``girvan_zc_eco``    ``girvan_zc_eco_metal``
===========================  ===================  ===================  ========================
Four-state reset, RTL        pass                 pass (patched)       pass (patched)
Four-state reset, netlist    pass                 pass                 pass
Scan shift                   7,023 bits pass      7,047 bits pass      7,047 bits pass
Broken-chain copy            fails, 88 wrong      fails, 411 wrong     fails, 406 wrong
SLVT share                   5.4% of 76,746       5.4% of 76,798       5.4% of 76,746
Port register clocks         0 faults, SS, FF     0 faults, SS, FF     0 faults, SS, FF
Proof against patched RTL    n/a                  EQUIVALENT           EQUIVALENT
===========================  ===================  ===================  ========================

The base's layout is byte for byte the one of run spare-3 (the same final DEF), and the ECO records of
both forms equal those of the working build's runs (``runs/eco_metal.rst``).

Timing and IR drop, ``func`` mode, from each configuration's ``report.json``::

  girvan_zc
    setup/func/SS    0.063849 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/SS     0.029314 ns (at least 0), u_request.s2_wdata[354]$_DFF_P_/QN to u_fill.g_entry[2].g_pair[2].g_half[1].data[61]$_DFF_P_/SI
    setup/func/TT    0.15238 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/TT     0.015982 ns (at least 0), ring_in_flit[37] to u_ring_node.in_flit[37]$_DFFE_PP_/D
    setup/func/FF    0.20036 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/FF     0.006998 ns (at least 0), req_wdata[1020] to u_request.skid_wdata[1020]$_DFF_P_/D
    drop/VDD         1.6966 % (at most 3), 11.9 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
    drop/VSS         2.011 % (at most 3), 14.1 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
  girvan_zc_eco
    setup/func/SS    0.046454 ns (at least 0), u_fill.tile[2][1]$_DFFE_PP_/QN to g_pair[1].u_pair.merge_refusals[1]$_DFF_P_/D
    hold/func/SS     0.029315 ns (at least 0), u_request.s2_wdata[354]$_DFF_P_/QN to u_fill.g_entry[2].g_pair[2].g_half[1].data[61]$_DFF_P_/SI
    setup/func/TT    0.15127 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/TT     0.015982 ns (at least 0), ring_in_flit[37] to u_ring_node.in_flit[37]$_DFFE_PP_/D
    setup/func/FF    0.19986 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/FF     0.006526 ns (at least 0), req_wdata[1020] to u_request.skid_wdata[1020]$_DFF_P_/D
    drop/VDD         1.6967 % (at most 3), 11.9 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
    drop/VSS         2.0111 % (at most 3), 14.1 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
  girvan_zc_eco_metal
    setup/func/SS    0.063813 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/SS     0.029313 ns (at least 0), u_request.s2_wdata[354]$_DFF_P_/QN to u_fill.g_entry[2].g_pair[2].g_half[1].data[61]$_DFF_P_/SI
    setup/func/TT    0.15093 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/TT     0.015982 ns (at least 0), ring_in_flit[37] to u_ring_node.in_flit[37]$_DFFE_PP_/D
    setup/func/FF    0.19932 ns (at least 0), mem_wr_ready to u_writeback.u_out_gate.u_cell/ENA
    hold/func/FF     0.005975 ns (at least 0), req_wdata[1020] to u_request.skid_wdata[1020]$_DFF_P_/D
    drop/VDD         1.6967 % (at most 3), 11.9 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
    drop/VSS         2.0111 % (at most 3), 14.1 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)

The shift mode gives the same hold figures and more than 3.6 ns of setup slack. The frozen check of
``girvan_zc_eco_metal`` passed with no change of base layers, placement, pins, pin order or outline, and
with four changes of the clock tree's sinks that its exceptions allow. That of ``girvan_zc_eco`` allowed
eight, the eight new flops.

Power on the workload run at TT, with activity from 2,178 to 11,759 ns of a run without cell delays, so
glitch power is left out. The macros' power comes from their models and the specification's figures, so
every total is an estimate.

=========================  ==============  ==================  ========================
Part (mW)                  ``girvan_zc``   ``girvan_zc_eco``   ``girvan_zc_eco_metal``
=========================  ==============  ==================  ========================
Macros                     76.87           76.87               76.87
Registers                  13.82           13.83               13.82
Logic                      14.28           14.29               14.30
Clock network              5.16            5.17                5.16
Total                      110.13          110.15              110.15
of which leakage           1.61            1.61                1.61
=========================  ==============  ==================  ========================

The 76 spare flops of the base are clocked and hold 0, so their cost is the power of their clock pins.

Run rel11
---------

Run rel11 cloned commit 5ac4dc7, which holds run s1's record, and ran with an empty HOME::

    make -j3 -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5

The base was judged by the release bars, with nothing left unrun and the record check comparing every
figure with ``runs/signoff.csv``::

    SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run s1's (setup +63.8 ps at SS, hold +7.0 ps at FF, 110.1 mW, 13,223.2 um2, 2.01% of
drop on VSS). The own checks and both proofs passed on all three configurations, with the same counts as
in run s1.

About 40 minutes in, with all three sign-off runs at their largest, the machine ran out of memory. The
kernel killed the sign-off process of ``girvan_zc_eco`` and one router process of the routing check of
``girvan_zc_eco_metal``::

    Out of memory: Killed process 15383 (python3) total-vm:14016120kB, anon-rss:9456660kB
    Out of memory: Killed process 26444 (openroad.bin) total-vm:9233496kB, anon-rss:8749868kB
    ERROR routing      5 of 6 items passed, 2080 s
            error rules: openroad exited with -9

The first run therefore gave no verdict and the second an error that says nothing of the layout, which
was stopped then. Make ended with status 2. Both were run again on rel11's build, by the release bars and
with an empty HOME, ``girvan_zc_eco`` from the 47th minute and ``girvan_zc_eco_metal`` from the 64th with
four jobs, while the base's run ended::

    signoff run signoff/girvan_zc_eco.toml --out build/signoff/girvan_zc_eco --release -j 5
    signoff run signoff/girvan_zc_eco_metal.toml --out build/signoff/girvan_zc_eco_metal --release -j 4

The run of ``girvan_zc_eco`` took 90.8 minutes and passed by the release bars, with the record check
matching, and with its figures equal to run s1's (setup +46.5 ps at SS, hold +6.5 ps at FF)::

    SIGNOFF PASS girvan_zc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run of ``girvan_zc_eco_metal`` took 116.4 minutes at four jobs and passed by the release bars, with
the record check matching and its figures equal to run s1's (setup +63.8 ps at SS, hold +6.0 ps at FF)::

    SIGNOFF PASS girvan_zc_eco_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run s1 had three runs side by side at the same job count and peaked at 39 GB of the machine's 47. A
release run of three should run two at a time (``make -j2``), as run rel of release 1.0 did.

Rebuild after the release
-------------------------

Commit 0d1c37d makes the spare and ECO scripts stop on cases that this design does not meet. The working
build rebuilt the base from global placement and both forms of the change from it on that commit (run
rebuild-1). The final DEF and netlist of each configuration are byte for byte those of run s1, and the GDS
files differ in 2,400 bytes, the dates of their records.
