First routed layout
===================

The four-entry netlist of 58,016 cells went from the clock tree through global and detailed routing,
fill cells, the final report and the GDS merge, and the result was judged by sign-off's slack,
electrical, clocks and routing groups.

Global route
------------

The global route ended with 36 gcell edges one track above the adjusted capacity, all of them with
free tracks left, so none above the tracks that exist. They lie at the macro pins on the edges of the
pair channels of P0 and P1, where the horizontal capacity is one to six tracks. The tightest area, at
the west end of the macro row, needed 116% of what detailed routing can fill::

  Total          6184081       1956820           31.64%             3 /  1 / 40
  [INFO GRT-9011] Tightest area (55.9, 23.9) (58.1, 26.2) um: 116% of what detailed routing can fill; 1.8% of the die is above 100%.

The demand across each column boundary of the macro row (``5_1_grt.columns.txt``) stayed well under
the 1,312 M6 tracks there, since most of the bus nets cross in the north band:

.. list-table::
   :header-rows: 1

   * - boundary x (um)
     - M6 over the macro row
     - share of tracks
     - all layers in the north band
   * - 55.3 (field west edge)
     - 529
     - 40%
     - 2,732
   * - 110.7
     - 420
     - 32%
     - 3,319
   * - 168.2
     - 478
     - 36%
     - 2,473
   * - 225.6
     - 447
     - 34%
     - 2,006
   * - 281.1 (field east edge)
     - 642
     - 49%
     - 186

Timing repair at global route took setup from -50.7 ps to +12.6 ps (the worst end being the gating
check of ``u_writeback.u_out_gate`` from ``mem_wr_ready``) and hold to +5.5 ps.

Detailed route
--------------

The router met its rules after five passes (9,625, 2,080, 703, 272, 139, then 0 violations) in 27 s,
with 1,123 mm of wire and 952,227 vias. It could not keep the trunk rule's double width, which ASAP7's
width tables do not allow on M2 to M7, and wrote 2,498 um of trunk as tapers of the normal width.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passes at SS, TT and FF in both modes; worst func setup +30.8 ps at SS
       (``mem_wr_ready`` to the gating check of ``u_writeback.u_hold_gate``), worst hold +5.5 ps at FF
       (``req_wdata[1010]`` to ``u_request.skid_wdata[1010]``)
   * - routing
     - passes: no router violation, open or short
   * - electrical
     - fails ``port_buffers``: ``mem_rd_req_ready`` and ``mem_wr_ready`` meet logic with no buffer,
       because timing repair had taken their port buffers out

The flow's own report of the final database showed hold at -34.3 ps on the write data inputs and
setup 76 ps better than sign-off. Its extraction had never reached the timer, which sees extracted
wires only through a SPEF file, so it timed the routed design without wires. The flow's timing
reports now write and read the SPEF, time each corner in a session of its own as sign-off does, and
read the constraints after the parasitics, so that the port budgets count from the routed clock tree.

Fix that followed: the buffers that placement puts at the ports are kept from repair
(``flow/port_buffers.tcl``).

Not checked: the clocks group of this sign-off run was stopped after 70 minutes in its audit of the
ports, once the layout had been replaced by the next run, and gave no result.
