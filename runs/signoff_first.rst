First whole sign-off run
========================

The routed layout of run route-5 went through the whole sign-off command (run signoff-1, 6 cores,
``build/signoff/full1``). Timing, function, logic, routing and LVS pass. The static drop and two DRC
rules fail, and the clock check had not finished when the run was read.

.. list-table::
   :header-rows: 1

   * - group
     - checks that passed
     - checks that failed or did not finish
   * - function
     - design, bench (16 runs), coverage (99.5% lines, 99.3% branches), mutants (28 of 30, 19 of 20),
       gatesim
     -
   * - logic
     - size, equiv, rtl, structure, crossings
     -
   * - timing
     - corners, parasitics, slack (worst setup +36.0 ps at SS, hold +5.3 ps at FF, both modes),
       electrical, clocks, sdc
     - constrained and exceptions, on shift constraints that changed during the run (below)
   * - layout
     - placement, macros, grid, routing (no marker), antenna (the kit has no rules), power (112.0 mW)
     - ir
   * - project
     - lock, goals (4,000 hit sectors per 1,000 cycles against 3,960)
     - record (no ``runs/signoff.csv`` yet)
   * - decks
     - lvs
     - drc

Worst slack by mode and corner, from the run's own timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +36.0
     - +23.9
   * - func
     - TT
     - +122.3
     - +11.8
   * - func
     - FF
     - +170.7
     - +5.3
   * - shift
     - SS
     - +5,594.8
     - +23.9
   * - shift
     - TT
     - +5,699.2
     - +11.8
   * - shift
     - FF
     - +5,761.1
     - +5.3

The shift figures were timed with the shift constraints of that time, which cut the hold of the reset
ports. The constraints now keep that hold and cut only the reset synchronizers' removal; the flow's own
shift report on the same layout then gives +6.9 ps of hold at FF.

Static drop
-----------

Both rails drop 9.09% against 3%, 63.7 mV at a clock buffer of pair P0's channel and at a buffer of
the tag macros' clock branch::

  fail drop/VDD: 9.0931 % (at most 3), 63.7 mV at clkbuf_6_4_0_clk (82.026, 59.13)
  fail drop/VSS: 9.0944 % (at most 3), 63.7 mV at macro_clock_tags_buffer_2 (35.802, 67.5)

A map of the worst drop in 10 um bins, read from ``ir/VDD.voltage.csv``, shows the cause. Above and
below the macro row the drop stays at 0.4 to 1.5%, but in the row it rises to 6 to 9% in the pair
channels, 7% in the west zone and 5 to 6% in the east zone, and it is worst halfway up the row. The
core M5 straps in the channels and zones meet M7 and M8 only through the M6 straps, which the grid
keeps out of the macro row to leave M6 to the data buses, so the row's current runs up to 40 um along
0.12 um M5 straps to the bands. The fix to try next is a via stack from the core M5 straps to the M8
straps inside the row. A trial of it was started at the end of this run and is not recorded.

DRC
---

The deck ran on 103 of 512 windows. 94,653 markers lie in 13 rules that stock blocks also break and
are not judged. Two rules fail::

  rule/M6.W.2: 61 of 'Max. vertical width of M6 : 640nm' at (56.49, 23.08), (56.30, 27.08), (243.73, 99.08) and 58 more
  rule/V7.M7.EN.1: 11 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (56.49, 39.86) and 10 more

The M6 markers lie at the edges of the data macros, where the macro grid climbs from its M5 straps to
the 1.6 um M8 straps. The M6 landing of each stack is as tall as the M8 strap, 1.6 um, against the
rule's 640 nm. Via arrays of fewer rows there, or M6 landings of their own, are the fix to try.

Constraints
-----------

The shift constraints were changed while this run was going, and its constrained and exceptions checks
read a state with a hold false path on the reset ports::

  fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): ring_rst_n, rst_n
  fail paths: 6 of 21 exceptions match no path in any mode: set_max_delay at constraints/girvan_zc_shift.sdc:74, ...

The committed shift constraints give the reset ports an input delay, keep their hold check and cut
only the removal of the reset synchronizers. The early run on the placed design with these constraints
passes constrained (19 of 19) and exceptions (3 of 3). A whole run on them is still to be made.

The project's own checks ran separately on the same layout (see the specification's own checks).
