Scan chains and clock tree
==========================

The four-entry netlist was stitched into 32 scan chains after global placement and given its clock
tree. Three tree runs were made on the same flow with small RTL changes in between (18,744 to 19,782
``clk`` flops). Slack is the flow's own report at the tree stage: setup at the slow corner, hold at
the fast one, placement estimates for the wires.

Chains
------

The ``clk`` flops are cut by x into 31 strips of equal count, numbered from west to east like the
``scan_in`` and ``scan_out`` ports. Each chain climbs the western half of its strip and comes back
down the eastern half, so that both ends lie at the south edge. The 104 ring node flops form chain
31. A synchronizer's first stage always travels with its second stage. The enable is rebuilt as a
tree of 32 branch and about 680 leaf buffers, replacing some 1,200 buffers and inverters that
placement had put on it. The chains came out at 638 to 639 flops (604 to 605 on the first netlist).

First tree
----------

The first tree took 12,738 hold buffers (4.3% of cell area) and missed setup by 29.5 ps::

  Startpoint: mem_wr_ready (input port clocked by clk)
  Endpoint: u_writeback.u_out_gate.u_cell
          -29.5   slack (VIOLATED)

The gate drives the 300 output registers along the north edge, so its own clock pin sat about 150 ps
ahead of the registers, and the ready input, timed against the registers' mean arrival, lost that
much. The macros were hung on leaf nets of the tree through one small buffer, which brought the data
macros only 16 to 23 ps ahead of the registers and the tag macros 60 ps behind them.

Fixes
-----

* The tree builder may copy clock gates (``-clone_clock_gates``). Each copy then sits near its own
  registers, and the gating check of the ready inputs met with 32 ps to spare.
* A count of the hold buffers of the second run by the pin they end on gave 5,295 at scan inputs,
  5,043 at data inputs and 1,498 at macro inputs. The chains are now reordered within themselves
  after the tree is built, so that the flops of one leaf follow each other, and the HB delay cells,
  which the platform bars with the rest of its ``xp`` cells, are allowed again.
* Each macro group (a pair's two data macros, the tag column) gets its own branch of BUFx12 cells,
  one every 50 um from a tap on the ungated tree. The eight taps that an estimate ranks best are
  tried and the one nearest 70 ps ahead of the registers is kept. A BUFx4 had taken 99 ps to drive
  the 50 fF of two macro clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - clock gates copied
     - reordered chains, HB cells, macro branches
   * - setup WNS, TNS (ps)
     - -29.5, -54.1
     - +18.4, 0
     - +15.4, 0
   * - hold WNS (ps)
     - +6.6
     - -3.7
     - +3.6
   * - hold buffers
     - 12,738
     - 12,461
     - 2,871
   * - data macros ahead of the registers (ps)
     - 16 to 23
     - -10 to -23
     - 34 to 61
   * - tag macros ahead of the registers (ps)
     - -60
     - -100
     - 33

The register clock arrivals of the third run spread from 369 to 407 ps at the slow corner (5% to 95%
within 20 ps). The trunk nets (those that drive only the tree) carry a rule of double width and
spacing. The router could not keep the double width, which ASAP7's width table does not allow on M2 to
M7, and wrote those 2,500 um as tapers of the normal width.

Not checked here: the shift simulation through the chains, and the tree's figures at sign-off.
