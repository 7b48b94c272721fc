Runs
====

Each row is a run that reached a stage of the flow, with the slow-corner
setup figures (WNS, TNS), the worst hold slack at the fast corner and, once
routed, the global-route overflow and DRC count. Timing before the clock
tree uses ideal clocks and placement parasitics. Records of the runs that
decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, 24, 32 and 48 tracker entries
     - ``dcoh_slice``
     - synthesis
     - 0 at all three
     - 0
     -
     -
     -
     - 30,128 to 37,817 cells
     - Tracker depth
   * - first placements
     - both
     - global placement
     - -905, then 0
     - 0
     -
     -
     -
     -
     - First placements
   * - placement of commit 4b9c133
     - ``dcoh_slice``
     - global placement
     - 0 (worst slack +38.4)
     - 0
     - -4.5, before repair
     - not routed
     - not routed
     - 53.8% of 23,852 um2
     - this table
   * - placement of commit 4b9c133
     - ``dcoh``
     - global placement
     - 0 (worst slack +57.0)
     - 0
     - +17.5
     - not routed
     - not routed
     - die 678.40 x 356.67 um
     - this table
   * - testbench and mutants
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - Testbench on the RTL

The CI target ``make ci`` ran from a clean clone of commit b269fb0 with an
empty ``build/`` and an empty ``HOME`` in 26 minutes on 15 cores: 16 steps
passed and none failed. The slice's function run ended SIGNOFF OPEN on its
listed mutant survivors, the top's function run passed bench and mutants,
and both early runs passed lock, sdc, constrained and exceptions.

Nothing has been routed yet, so no clock tree, overflow, DRC or extracted
timing figure exists.
