First routed slice
==================

The slice was taken from global placement through its clock tree, routing,
filler cells and GDS (``make route-slice``). The first run kept the placed
outline of 156.6 x 156.624 um. It met setup and routed without DRC errors,
but three things were wrong with it.

* The filter SRAMs were clocked late. With their clock pins off the net
  while the tree was built, and each SRAM then hung on the nearest leaf of
  the ungated tree, the nearest such leaf was 80 to 100 um away, because the
  registers around the SRAMs are all behind clock gates. The SRAMs saw the
  clock up to 100 ps after the mean register arrival at the slow corner, and
  hold repair started from -99.8 ps at ``wd_in``.
* Hold repair inserted 7,913 buffers and stopped at its buffer limit, most of
  them on the scan paths, with a hold margin of 20 ps and only ``BUFx2`` and
  larger buffers allowed.
* After extraction, 31 nets broke the 320 ps slew limit (worst 593 ps), and
  the utilization came out at 57%.

::

    [INFO RSZ-0032] Inserted 7913 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7913 buffers
    rebuffer4344/A                        320.00  593.41 -273.41 (VIOLATED)
    Design area 13635 um^2 57% utilization.

Fixes
-----

Each SRAM now gets its own ``BUFx12f`` clock buffer beside the nearest
ungated leaf buffer, fed from two levels above that leaf, which brought the
filter SRAMs to within about 50 ps of the mean arrival
(``flow/cts_sram.tcl``). The hold delay cells ``HB1xp67`` to ``HB4xp67``
were freed from the platform's bar on ``*xp*`` cells, and the hold margin
was cut to 8 ps. Slew and capacitance are repaired with margins of 30% and
20%. The outline was set again from the routed area at 54%, to 160.92 x
160.416 um, and the top-level die with it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - outline (um)
     - 156.6 x 156.624
     - 160.92 x 160.416
   * - utilization
     - 57%
     - 54.3%
   * - worst setup slack, slow corner (ps)
     - +116.4
     - +26.0
   * - hold endpoints missed, flow's own report
     - 1
     - 1
   * - slew violations
     - 31 (worst 593 ps)
     - 0
   * - hold buffers
     - 7,913 at the tree, stopped at the limit
     - 8,260 in all, 8.07% of cell area
   * - router DRC count
     - 0
     - 0

The figures after the fixes come from the run of commit 10e4234 and the
target checks ``slice-utilization`` and ``hold-buffer-share``. The sign-off
run of that layout is recorded in ``signoff_slice.rst``.
