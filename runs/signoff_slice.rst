Whole sign-off of the routed slice
==================================

First run
---------

``signoff run signoff/dcoh_slice.toml --record`` on the routed slice of
commit 1f991a2 (all groups, both modes, slow, typical and fast corners).
25 checks passed and two failed. The figures of this run were written to
``runs/signoff.csv`` by the command's ``--record`` option.

::

    FAIL  slack        37 of 39 items passed
        fail hold/func/FF: -0.008304 ns (at least 0), u_write_buffer.g_slot[0].u_rows.q[330]$_DFF_P_/QN
             to u_filter_sram2.u_macro/wd_in[74]; 1 of 22581 endpoints miss
    FAIL  crossings    9 of 10 items passed
        fail reset/rst_n: ring_rst_n to u_regs.ring_clears[0]: stage 1 of 2 (u_regs.ring_clears[0])
             must feed one flip-flop of its own clock and nothing else
    PASS  ir           drop/VDD 0.367 %, drop/VSS 0.414 % (at most 1)
    PASS  power        29.6 mW on the run test=workload, mode func, corner TT
    PASS  mutants      26 of 30 caught, 15 of 20 in control logic
    PASS  coverage     lines 99.791 %, branches 99.756 %
    PASS  clocks       port_skew/func/SS/clk 0.024856 ns (at most 0.0588)
    PASS  drc          ran 258 rules

Hold
----

One SRAM data input missed hold by 8.3 ps at the fast corner. The flow
repairs hold with an 8 ps margin on its own parasitic estimate, and at the
SRAM inputs the extracted hold slack came out about 16 ps lower. The clock
tree hook now adds 20 ps of hold uncertainty at the SRAM clock pins for the
repair alone, so that those inputs keep the margin after extraction.

Reset crossing
--------------

The scan bypass of the ring reset synchronizer (``scan_mode ?
async_rst_n : stage[1]``) was mapped to an ``OA222x2`` whose consensus term
still reads ``ring_rst_n``. With ``scan_mode`` at 0 that input cannot change
the output, but the crossing search still finds a path from the raw reset to
the registers reset by the synchronized one. The item stays listed in
``signoff/pending`` until the bypass is written so that synthesis keeps a
plain multiplexer.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization
     - 54.31% of 25,290.5 um2
   * - cells placed, cell area
     - 44,480, 7,317.8 um2
   * - worst setup slack, slow corner
     - +36.7 ps
   * - worst hold slack, fast corner
     - -8.3 ps
   * - clock latency, skew (the command's figures)
     - 328 ps, 51 ps
   * - power, workload at the typical corner
     - 29.6 mW, 25.9 mW of it in the SRAMs
   * - static drop
     - 0.414% (VSS), 0.367% (VDD)

Second run
----------

The slice was routed again with the extra hold margin at the SRAMs (commit
393453d), and the feed points of the drop analysis were set from the
top-level floorplan of the grown slice. ``signoff run
signoff/dcoh_slice.toml --record`` then gave SIGNOFF OPEN: 27 checks passed,
and the only failure is the reset crossing listed in ``signoff/pending``.
These figures are the ones in ``runs/signoff.csv``.

::

    PASS  slack        39 of 39 items passed
    PASS  ir           drop/VDD 0.33043 %, drop/VSS 0.39786 % (at most 1)
    PASS  goals        die_area_um2 25814 (at most 25814), utilisation_pct 54.367
    SIGNOFF OPEN dcoh_slice (not signed off): 27 passed; open: crossings

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - worst setup slack, slow corner
     - +36.7 ps
     - +89.0 ps
   * - worst hold slack, fast corner
     - -8.3 ps
     - +6.8 ps
   * - cells placed, cell area
     - 44,480, 7,317.8 um2
     - 44,642, 7,331.7 um2
   * - utilization
     - 54.31%
     - 54.37%
   * - static drop, worst rail
     - 0.414%, at feed points of the old floorplan
     - 0.398%
   * - power, workload at the typical corner
     - 29.6 mW
     - 29.6 mW
   * - clock latency, skew, port skew
     - 328, 51, 26 ps
     - 329, 51, 25 ps
