Base timed at 800 ps
====================

Run t800 timed the routed database of the 1.125 GHz base, as released in 1.1 (the layout of run s1), against
the 1.25 GHz grade's constraints: an 800 ps main clock and port budgets of 324, 360 and 432 ps on the west,
east and north sides. Nothing in the layout was changed. Parasitics were extracted from the routed wires, and
each corner was timed in a session of its own (``make path-classes CLASS_CONFIG=1g25``, whose script is
``flow/path_classes.tcl``). Each endpoint's worst path is put into the first class that it fits, in the
order of the table.

Setup at SS
-----------

The worst slack is -19.3 ps, and 18 endpoints fail.

==================================  =======  ==========  =========  ========
Class                               Failing  Under 50    Worst      TNS
                                             ps          (ps)       (ps)
==================================  =======  ==========  =========  ========
Port paths                          0        19          +18.2      0
Clock-gate enables                  2        17          -10.5      -11.5
Into the macros (tag compare to     0        5           +45.5      0
bank enables, addresses, data)
Macro reads                         0        17          +9.3       0
Crossbars                           0        1           +30.8      0
Other paths between registers       16       432         -19.3      -107.1
==================================  =======  ==========  =========  ========

The worst paths of the classes:

- Between registers: the tag stage's update flag ``u_tags.s2_update[2]`` to the fill entry's ``active[2]``, 24
  levels of SLVT logic (752 ps) between clock arrivals of 331 and 1,092 ps.
- Clock-gate enable: the merge entry register ``u_fill.merge_entry_q[2][0]`` to the enable of the S3 data
  gate of pair P2. The gate's clock arrives 166 ps after the root, 160 ps ahead of the registers, which the
  enable loses.
- Macro read: the low data macro of P0 to the writeback's ``mem_wr_data[115]``, +9.3 ps.
- Port path: the request port register ``port_wdata[3]`` to ``scan_out[0]``, whose 360 ps budget is the same in
  both grades, +18.2 ps.
- Into the macros: the fill entry's tile register to an address pin of the low macro of P2, +45.5 ps.
- Crossbar: the read crossbar's ``e4_tile[0]`` to ``rsp_data[867]``, +30.8 ps.

Hold at FF
----------

Hold is met, with a worst slack of +8.5 ps. The 800 ps clock leaves hold unchanged, since only the setup edge
moves. 25,089 endpoints between registers, 2,383 input ports, 1,261 crossbar endpoints and 587 macro inputs
lie within 50 ps of failing, most of them scan inputs and port registers that hold repair brought to its
margin.

Reading
-------

The base misses 800 ps by 19 ps on 18 endpoints, all in the fill engine and the pair clock gates. Synthesis
built it for 888.9 ps and left the logic of the miss path deep, and the 89 ps shorter period falls on every
path, while the port paths lose only what their share of the period gives up. The grade's plan therefore
starts from the same floorplan and settings with the RTL synthesized for 800 ps, and looks at the clock-gate
enables and the fill engine's paths first.
