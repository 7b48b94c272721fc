Speed grade
===========

These runs decided how the engine reaches 1 GHz (Physical design, section
Speed grade). Each was judged by the sign-off command with the
configurations of both grades, and its failing or near-failing endpoints
were grouped by ``flow/slack_groups.tcl`` at the slow corner.

Release 1.2 at 1.000 ns
-----------------------

Release 1.2's routed layouts (``make signoff`` from a clean clone of commit
5afd593, built for 1.176 ns) were timed at 1.000 ns by the sign-off
command's ``slack`` check alone, with the 1 GHz limits, the functional
constraints at 1.000 ns and the slice's port budgets at 40% of that period.
These configurations were scratch copies of release 1.2's and are not in
the project.

.. code-block:: none

   probe of the slice   fail setup/func/SS: -0.14952 ns (at least 0),
     u_biq.state[18]$_SDFFE_PP0P_/QN to u_tracker.state[30]$_SDFFE_PP0P_/D;
     481 of 23651 endpoints miss, by 13.43 ns in all
   probe of the top     fail setup/func/SS: -0.059032 ns (at least 0),
     dev_req_data[17] to u_ingress.g_slot[0].dev_entry[17]$_DFF_P_/D;
     268 of 17096 endpoints miss, by 4.026 ns in all
                        fail min_period/func/SS: -0.17045 ns (at least 0), u_slice0/clk

The groups, with the script's own count of 522 and 303 endpoints, are the
tables of the Speed grade section. The slice's worst paths were the
tracker's wakes (the back-invalidate queue's release and the S5 decision
into the state of every waiting entry), the write buffer's rows from S5,
and S1's request register from the lanes' order. At the top level they
were the flip sequencer's flights, the response merges, and the device
ingress, whose input path carries hold buffers. The slice's timing view
gave a least period of 1.170 ns, so the top level could not take the slice
at 1 GHz either.

Diagnosis: each path had been mapped and repaired for 1.176 ns and left
where it first met that period. Only the tracker's wake had a cause in the
logic's structure, the same one that design review E1 found at 850 MHz.

Attempt 1: the same RTL built at 1.000 ns
-----------------------------------------

Commit 91df49d builds both levels with ``clk`` at 1.000 ns in the flow's
constraints and the slice's ports at 40% of that period, with the RTL of
release 1.2 and no other change. Both levels were laid out in 3 minutes 13
seconds on 8 cores, and the four configurations ran on the same layouts,
the slices side by side and then the tops.

.. list-table:: Sign-off of attempt 1 (commit 91df49d)
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW)
     - checks
   * - ``dcoh_slice`` (1.176 ns)
     - +143.0
     - +8.1
     - 30.93
     - 27 passed, ``record`` failed (figures moved from release 1.1's row)
   * - ``dcoh_slice_1ghz``
     - +54.6
     - +8.1
     - 36.17
     - 27 passed, ``record`` failed (no row yet)
   * - ``dcoh`` (1.176 ns)
     - +58.9
     - +4.5
     - 296.78
     - 27 passed, ``levels`` and ``record`` failed
   * - ``dcoh_1ghz``
     - +3.0
     - +4.5
     - 297.88
     - 27 passed, ``levels`` and ``record`` failed

Every check of the design passed at both grades: timing at every corner
and mode, port budgets, clocks, the drop at each grade's power, DRC on the
deck's windows, LVS of the wiring, bench, coverage and mutants. ``levels``
failed only because the slices' runs had failed ``record``. The synthesized
slice has 33,755 cells (release 1.2: 33,834) and the spine 20,184 (release
1.2: 20,597). The engine's LEF equals release 1.2's
(``scripts/compare_lef.py``: 698 pins and 824 pin shapes). The top level's
850 MHz run counted each slice at the 1 GHz run's 36.17 mW, which led to
each top configuration naming its own grade's slice run.

The slice's worst endpoint at 1.000 ns was still the tracker's wake,
54.4 ps from S4's valid bit through S5's decision into ``u_tracker.state``,
then the back-invalidate queue's send order from ``bisnp_ready`` (62.4 ps).
The top level's worst were the device ingress slots from ``dev_req_data``
(2.7 ps) and, at 1.176 ns, the scan inputs of ``u_slice0`` in the
functional mode (58.9 ps). Both are input paths whose external part is
fixed: 640 ps of the device fabric, and 40% of half the period for scan.

So attempt 1 met 1 GHz at both levels. What it left was the tracker's wake
as the slice's worst path, which the next attempt redesigns, and the thin
margin of the device ingress at the top level.
