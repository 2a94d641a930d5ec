Runs
====

Each row is one run of the flow on a committed state of the RTL and scripts. Slack is the worst
``func`` setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, read by the flow's own timing report of the stage. Hold is not timed before the clock tree.
Overflow is the global router's estimate at placement. Area is the standard-cell area without macros.
Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-8
     - FILL_ENTRIES 8
     - synthesis
     - -20.9 (no wires)
     - n/a
     - not timed
     - n/a
     - n/a
     - 25,389
     - first_synthesis.rst
   * - synth-4
     - FILL_ENTRIES 4
     - synthesis
     - +25.4 (no wires)
     - 0
     - not timed
     - n/a
     - n/a
     - 20,602
     - first_synthesis.rst
   * - place-1
     - FILL_ENTRIES 4, first RTL
     - detailed placement
     - -147.5
     - -5,080
     - not timed
     - 8 edges
     - not run
     - not recorded
     - first_placement.rst
   * - place-2
     - FILL_ENTRIES 4, current RTL
     - detailed placement
     - -43.1
     - -99.4
     - not timed
     - 13 edges
     - not run
     - 11,891
     - placement_fill4.rst
