Trial of via stacks in the macro row
====================================

Run signoff-1 found 9.09% of static drop on each rail, in the pair channels and zones of the macro
row, whose core M5 straps reach the upper grid only through the M6 straps of the bands. A trial
(run ir-1) added one line to the core grid of ``flow/pdn.tcl`` and rebuilt the layout from synthesis::

  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078

The layout routed and met timing by the flow's own report (setup +33.1 ps at SS, hold +6.6 ps at
FF). The sign-off command then ran only its power and ir checks on it.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - ir-1
   * - drop on VDD
     - 9.09%
     - 3.24%
   * - drop on VSS
     - 9.09%
     - under 3% (passes)
   * - worst place on VDD
     - clock buffer in P0's channel (82.0, 59.1)
     - tag macros' clock buffer (35.8, 67.2)
   * - power
     - not read
     - 112.2 mW

::

  fail drop/VDD: 3.235 % (at most 3), 22.6 mV at macro_clock_tags_buffer_1 (35.802, 67.23)

The change takes most of the drop away, and what is left sits beside the tag column in the west zone,
where the tag macros' local grid and the clock branch that feeds them meet. The trial is not in the
committed flow, because its stacks give each core M5 strap an M6 landing as tall as the 1.6 um M8
strap, which is the shape that breaks rule M6.W.2 at the data macros in signoff-1. DRC, the timing
groups and the rest of sign-off were not run on it. The next attempt needs stacks whose M6 and M7
landings stay within the width rules, and more supply near the tag column.
