First placement
===============

The first layout ran the four-entry netlist of the first RTL through floorplan, global placement and
detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (um)
     - 307.6 x 155.0, 305.4 x 152.8
   * - utilization at the start of placement
     - 47.9%
   * - func WNS, TNS at global placement
     - -161.3 ps, -8.27 ns
   * - func WNS, TNS at detailed placement
     - -147.5 ps, -5.08 ns
   * - peak density bin, north band density
     - 64.1%, 42.4%
   * - congestion estimate
     - 8 edges over by one track, 1.5% of the die above 100%

The worst path ran from the ``mem_wr_ready`` input through 59 ps of wire from its pin and about 370 ps of
buffers and logic into the state of a fill entry. The ready input fed more than the enables of its own
output registers, against the plan. In the RTL that followed, a writeback's acceptance is registered a
cycle after its last transfer, and the ready inputs now only load their output registers.

Moving the north handshake pins to the middle of the edge improved global placement to -114 ps, but
detailed placement became worse (-167 ps, 75 overflowing edges), so the pins stay where the pin script
puts them.

The power grid could not join M5 and M7 straps over the data macros as the plan describes, because both
layers run north to south and the grid tool dropped the resulting 2,154-cut arrays, which left all eight
data macros unconnected. The straps over each data macro now climb from M5 to the M8 mesh through via
stacks, and no M6 strap crosses the macro row. The tag macros get local M6 and M7 straps in the west zone.
