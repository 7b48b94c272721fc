Trial synthesis
===============

Both levels were synthesized with ``TRACKER_ENTRIES`` at 24, at the slow
corner (SS, 0.63 V, 100 C) and a period of 1.176 ns, with all three
threshold voltages, registers kept under their RTL names and clock gates
inferred. The top level takes the slice as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - clock gates
     - LVT
     - RVT
     - SLVT
     - area (um2)
     - run time
   * - ``dcoh_slice``
     - 30,423
     - 9,993
     - 112
     - 3,962
     - 26,164
     - 297 (1.0%)
     - 11,298, of which 6,320 SRAM
     - 53 s
   * - ``dcoh``, spine only
     - 22,973
     - 8,578
     - 105
     - 1,154
     - 21,657
     - 162 (0.7%)
     - 3,787
     - 31 s

The engine then holds 8 x 30,423 + 22,973 = 266,357 cells against the
planned 224,000. At 32 entries the slice had 32,745 cells.

.. list-table::
   :header-rows: 1

   * - slice unit
     - flip-flops
     - spine unit
     - flip-flops
   * - ``u_tracker``
     - 2,642
     - ``u_rsp_merge``
     - 2,680
   * - ``u_lookup``
     - 1,935
     - ``u_bi_merge``
     - 1,742
   * - ``u_flip``
     - 1,488
     - ``u_mem0_merge``, ``u_mem1_merge``
     - 977 each
   * - ``u_write_buffer``
     - 1,204
     - ``u_flip_seq``
     - 825
   * - ``u_lanes``
     - 987
     - ``u_ingress``
     - 398
   * - ``u_biq``
     - 735
     - ``g_lane[0]`` to ``g_lane[3]``
     - 210 each
   * - ``u_ord``, ``u_rsp``
     - 392, 268
     - ``u_spine_regs``
     - 112
   * - ``u_regs``, ``u_s1``
     - 212, 114
     -
     -

The slice's synthesis estimate met the clock by 6 ps, on the path from
``u_tracker.pointer`` through a select with 92 loads into
``u_s1.u_request``. The spine's estimate missed it by 49 ps.
