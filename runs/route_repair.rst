Port buffers, clock gates and repair after routing
==================================================

The first routed layout (``first_route.rst``) passed sign-off's slack and routing groups, but two
ready inputs had lost their port buffers. The runs that followed kept the port buffers, and the
timing they lost was won back elsewhere. All figures are the flow's own reports of the final
database, with extracted wires and each corner in its own session.

Port buffers
------------

Kept from repair (``set_dont_touch`` before the first repair), the port buffers turned out to be
HB1xp67 delay cells, since freeing the HB cells for hold had made them the smallest buffer, which
is what the port buffering picks by default. The port buffer is now named (BUFx3 in LVT). With fast
buffers on the inputs, the hold of the input registers rests on repair alone, and the worst miss
before the last repair was the write data port::

  Startpoint: req_wdata[210] (input port clocked by clk)
  Endpoint: u_request.skid_wdata[210]$_DFF_P_
          -19.1   slack (VIOLATED)

Clock gates
-----------

With its port buffer back, ``mem_wr_ready`` missed the gating check of ``u_writeback.u_out_gate``
by 13.9 ps at the slow corner. The gate drives 256 registers spread over most of the die, so its own
clock pin is at level three of the tree, about 230 ps ahead of its registers, and the RVT gate asks
for 71 ps of enable setup::

   480.0  844.3 ^ input external delay
     5.2  849.5 ^ mem_wr_ready (in)
    17.4  866.8 ^ input266/Y (BUFx6f_ASAP7_75t_SL)
   ...
     5.2  940.0 ^ u_writeback.u_out_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   -70.8  926.2   library setup time
           -13.9   slack (VIOLATED)

All 47 clock gates are now SLVT, whose enable setup is 34 to 49 ps at the slow corner against 57 to
69 ps in RVT. Copies of the gate placed near each group of registers would lose the gain again on
the enable net, which then has to reach all of them from the port.

Repair after routing
--------------------

The last repair now runs on extracted wires after detailed routing (the router's own command, in
``tools/route_repair.tcl``), after the constraints are read again so that the port budgets count
from the routed tree. In the run with the clock gates still in RVT, it took hold from 2.9 to 9.1 ps
with 1,791 delay cells and routed them clean in three passes. In the last run it found both
margins met and changed nothing.

Global route reserve
--------------------

About 70 gcell edges stayed one track over the adjusted capacity (48 on M6, 21 on M4), each with
free tracks. Easing the reserve for the global route alone (M4 0.2, M6 0.05) took the count only
from 75 to 67. Of the 67, 44 lie on the pin edges of the data macros, where a gcell has one to nine
horizontal tracks, so a reserve of a quarter or a twentieth rounds to the same capacity, and 20 lie
in the north band just above the west macros of P0 and P1 (x 60 and 120 um, y 104 to 123 um). The
detailed router cleared its 9,400 first-pass violations in five passes either way.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - port buffers kept
     - gates in SLVT, repair after routing
     - reserve eased
   * - setup WNS at SS (ps)
     - +30.8 (sign-off)
     - -13.9
     - +33.9
     - +40.4 (+36.0 at sign-off)
   * - hold WNS at FF (ps)
     - +5.5 (sign-off)
     - -19.5 (before the last repair)
     - +9.1
     - +6.9 (+5.3 at sign-off)
   * - hold buffers (tree, global route, after routing)
     - 2,556, 0, none
     - 3,345, 2,700, none
     - 2,645, 2,611, 1,791
     - 2,645, 2,597, 0
   * - global route edges over the reserve
     - 36
     - 89
     - 75
     - 67
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - cell area (um2)
     - 12,888
     - not recorded
     - 12,860
     - 12,749

Clock tree of the last run
--------------------------

On extracted wires the ``clk`` registers see their clock between 352.5 and 396.6 ps at the slow
corner (mean 372.6 ps) and between 212.3 and 236.4 ps at the fast corner (mean 223.1 ps), so every
register lies within 25 ps of the mean. The data macros are clocked 55 to 67 ps ahead of that mean
at the slow corner and 31 to 41 ps at the fast one, the tag macros 32 to 36 and 18 to 22 ps. The
``ring_clk`` registers see 97.7 to 100.0 ps. The worst clock-pin slew at the slow corner is 42.6 ps.

Sign-off's slack, electrical and routing groups passed on this layout. Its clocks group was still in
its audit of the ports when this record was written, so the figures above are the flow's own.
