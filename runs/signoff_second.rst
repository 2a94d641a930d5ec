Second whole sign-off run
=========================

The fill entry change of the second review (a write behind a waiting read takes its own entry) was
synthesized (run synth-5, 58,715 cells) and taken to GDS with the repaired power grid (run route-6).
A whole sign-off run on it (signoff-2, 8 cores) was stopped after 50 minutes, once its electrical
check had failed::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: mem_rd_req_ready, req_tile[2], req_tile[4]

Timing-driven global placement had taken out these three port buffers before the hook that keeps
the port buffers runs. The hook now also inserts a buffer beside the pin of any input left without
one (``flow/port_buffers.tcl``; it found ``test_mode`` as well). Until it was stopped, signoff-2 had
passed every other check that finished, drc and ir among them. The layout was rebuilt from
synthesis on commit ff09363 (run route-7), and ``make signoff SIGNOFF_FLAGS=--record`` ran the whole
command on it (run signoff-3, 10 cores, 72 minutes) and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - group
     - checks that passed
     - checks that failed or were not applicable
   * - function
     - lock, design, bench (16 items), coverage (99.5% lines, 99.1% branches), mutants (27 of 30,
       19 of 20), gatesim
     -
   * - logic
     - size (58,512 cells without buffers and ties), equiv, rtl, structure, crossings
     -
   * - timing
     - corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions
     -
   * - layout
     - placement, macros, grid, routing (0 violations, 0 opens), power (109.7 mW), ir
     - antenna (not applicable, the kit has no rules)
   * - decks
     - lvs, drc (0 judged markers in 103 of 512 windows)
     -
   * - project
     - goals (4,000 hit sectors per 1,000 cycles against 3,960)
     - record (below); frozen, rebuilt, levels and faults not applicable

The verdict was SIGNOFF FAIL on the record check alone. The run wrote ``runs/signoff.csv`` (20
figures), and its record item failed only because the pending row for the missing file was still in
``signoff/pending``. That row was removed and the file committed (commit a0cfa27). A run of the size,
slack and record checks then compared its figures with the file (record 5 of 5), and a second whole run
on the same layout and that commit (run signoff-4, 11 cores, 72 minutes) gave::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS girvan_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff-3 below. The project's own checks were not run again with it.

Worst slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +48.6
     - +25.5
   * - func
     - TT
     - +151.7
     - +16.4
   * - func
     - FF
     - +199.0
     - +9.1
   * - shift
     - SS
     - +3,633.1
     - +25.5
   * - shift
     - TT
     - +3,749.6
     - +16.4
   * - shift
     - FF
     - +3,812.7
     - +9.1

Static drop::

  pass drop/VDD: 1.6924 % (at most 3), 11.8 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)
  pass drop/VSS: 2.0213 % (at most 3), 14.1 mV at u_tags.g_way[1].u_tag_ram.u_macro (30.31, 55.104)

Own checks on the routed netlist, run by the same make target:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check, RTL and routed netlist
     - pass (XCHECK PASS twice)
   * - scan shift through all chains in ``shift`` mode
     - pass, 6,975 bits on 32 chains, longest 639; the broken-chain copy fails with 97 bits wrong
   * - SLVT share
     - 2.0% of 79,245 cells, limit 32%
   * - clock arrival at port registers, SS
     - 0 faults; ``clk`` mean 354.7 ps, worst register 22.5 ps off (``mem_`` group), limit 30 ps
   * - clock arrival at port registers, FF
     - 0 faults; ``clk`` mean 212.0 ps, worst register 17.1 ps off

The two clock gates of the north output registers arrive 105 ps (SS) ahead of the registers' mean,
as their enables need, and are listed but not judged. The macros' clock branches arrive 48 to 74 ps
ahead of the registers' mean at SS, and the tag column's 27 ps ahead.

Not checked: the deck ran on 103 of the die's 512 windows, the default draw of the command. Antenna
rules do not exist in the kit. The macros are black boxes with their LEF pins in DRC and LVS.
