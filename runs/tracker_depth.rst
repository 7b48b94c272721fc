Tracker depth
=============

The specification sets ``TRACKER_ENTRIES`` once the first synthesis has
counted the cells: the value from 24 to 48 that brings the engine nearest
224,000 cells, no lower than the workload's peak occupancy with a margin,
and no deeper than S1 meets timing at.

The slice was synthesized at the slow corner with 24, 32 and 48 entries
(commit 9aad0a4 with only the depth changed, ``tools/synth.tcl``). S1's
slack is the worst setup slack into the tracker's registers, timed on each
netlist with ideal clocks and no wires, 5% derates and 35 ps of
uncertainty.

.. list-table::
   :header-rows: 1

   * - entries
     - slice cells
     - registers
     - engine cells (spine 17,398)
     - S1 slack (ps)
   * - 24
     - 30,128
     - 9,993
     - 258,422
     - 152
   * - 32
     - 32,745
     - 10,853
     - 279,358
     - 129
   * - 48
     - 37,817
     - 12,624
     - 320,934
     - 125

Each entry costs about 330 cells. Even at 24 entries the engine is about
15% over the planned total, so 24 is the depth nearest it, and S1 meets
timing at every depth. The depth was set to 24 in commit 946e9a6. The
workload's peak occupancy, printed by the testbench as
``FIGURE tracker_peak``, is recorded in ``runs/bench.rst``.

Since then the lanes went from 4 to 8 entries and the spine grew to about
20,300 cells, so the engine stands at 273,713 cells (``make count-cells``
at commit 4b9c133).
