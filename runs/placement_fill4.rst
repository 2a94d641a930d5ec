Placement of the four-entry netlist
===================================

With the acceptance of a writeback registered and the protocol models' fixes in the RTL, the four-entry
netlist (57,886 cells) was placed again on the same floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - func WNS at global placement (ps)
     - -161.3
     - -118.5
   * - func WNS at detailed placement (ps)
     - -147.5
     - -43.1
   * - func TNS at detailed placement (ps)
     - -5,080
     - -99.4
   * - die, core (um)
     - 307.6 x 155.0, 305.4 x 152.8
     - 308.6 x 155.5, 306.45 x 153.36
   * - shift WNS (ps)
     - +7,647
     - +7,668
   * - utilization at start of placement, after repair
     - 47.9%, 49.8%
     - 47.9%, 49.8%
   * - congestion estimate
     - 8 edges
     - 13 edges, each over by one track

The worst slack is within 5% of the period (44.4 ps). The worst paths at detailed placement are::

  u_fill.merge_entry_q[2][1] -> merge data select -> g_pair[2].u_pair.u_ram_low.u_macro/wd_in   -43.1 ps
  u_rst_sync.second_stage -> reset AND -> rsp_valid                                             -20.0 ps
  u_writeback.mem_wr_data[31] -> inverter -> mem_wr_data[31]                                     -14.5 ps

The first path selects a line-buffer sector by the merge entry register and drives the macro's write
data from the north band without a register in the pair channel. The second comes from the synchronized
reset, which drives the synchronous resets of the whole block as well as the port AND gates. The third is
the inverter after a QN-only scan flop at a port. The density map shows the north band at 41% and a peak
bin of 65%, with the east zone almost empty. The layout picture is ``doc/layout.png``.

Not run here: clock tree, routing, hold, and sign-off beyond the early checks.
