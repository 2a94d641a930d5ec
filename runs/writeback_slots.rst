Writeback with four sector slots
================================

The writeback was changed to read and send one sector per cycle, with four sector slots in front of the
port register (see the specification, Writeback). The die was frozen at route-7, so the change had to fit
the floorplan check of 47% to 49% utilization at the start of placement. The plan kept a fallback of three
slots for the case that utilization came out above 48.9%. The netlist was synthesized (run synth-6) and
taken through the floorplan (run floorplan-6) on the frozen core of 309.42 x 155.25 um.

.. list-table::
   :header-rows: 1

   * - figure
     - synth-5 (before)
     - synth-6 and floorplan-6
   * - cells after synthesis
     - 58,715
     - 60,351
   * - registers after synthesis
     - 19,909
     - 20,821
   * - writeback registers
     - 823
     - 1,735
   * - area after synthesis, with macros (um2)
     - 21,162.1
     - 21,525.8
   * - timing estimate of synthesis (ps to spare)
     - 2
     - 4
   * - standard cells at the start of placement, scan flops and taps (um2)
     - 11,501
     - 11,924
   * - utilization at the start of placement
     - 47.9%
     - 48.78%

The floorplan check passes::

  floorplan check: 2_floorplan.def: utilization 48.78%, 20817 scan flops, chains not stitched yet
  floorplan check: PASS

The slots cost 423 um2 at the start of placement, against about 430 um2 in the plan, and leave 0.12 points
below the 48.9% at which the fallback would have been taken, so four slots are kept. The worst path of the
synthesis estimate is still in the fill engine (``u_fill.tile`` to a line-buffer clock gate). No path of the
writeback is among the twenty worst endpoints.

Not run here: placement, clock tree, routing and sign-off of the new netlist. The layout figures of the
README and the specification still belong to run route-7, and the layout must be rebuilt and signed off
again on this netlist.
