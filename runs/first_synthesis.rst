First synthesis and the fill entry count
========================================

The first full synthesis took the whole RTL at the planned eight fill entries, with the slow-corner
libraries in three thresholds and the macros' typical views. The flop count agreed with the plan, but the
cell count did not.

.. list-table::
   :header-rows: 1

   * - FILL_ENTRIES
     - cells
     - registers
     - area (um2)
     - worst slack, no wires (ps)
   * - 8
     - 83,140
     - 28,008
     - 25,389
     - +66 (fill entry state)
   * - 4
     - 57,886
     - 18,852
     - 20,740
     - +2 (synthesis estimate with wires)

An entry costs about 6,310 cells and 2,290 registers, against the plan's 3,600 cells and 2,200 flops.
The difference is structural. Each of the 2,048 line-buffer bits of an entry has a two-way input select
(parked write or memory return) ahead of its gated flop, the merge path reads the buffers through a
select of every entry and half per pair, and most flops need an inverter because the scan flops of the
library have only an inverted output. The earlier run at eight entries with the first RTL gave 81,749
cells, 27,648 registers and 25,208 um2, with the worst path from S1 into the tag compare at -20.9 ps
without wires, and the same RTL at four entries gave 56,255 cells.

A count of 50,000 would need three entries, which is below the accepted range of 4 to 12. FILL_ENTRIES
is therefore 4, the value nearest 50,000, and the count of 57,886 cells stays above the estimate. No
function was cut or added to move the count. With four entries the port refuses new requests once the
free entries no longer cover the requests in flight, so fewer fills are in flight than the plan assumed,
and miss bandwidth is lower (see the workload's ``mem_sectors_per_kcycle``). The hit throughput does not
depend on the entry count.

The Vt mix of the four-entry netlist is 95.0% RVT, 1.8% LVT and 3.2% SLVT by cells.
