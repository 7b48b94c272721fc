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

The flat run across both levels (``make flat-timing``, run afterwards on
the same layouts) met 1.176 ns at both corners but missed 1.000 ns at the
slow corner by 8.4 ps at 8 endpoints, all of them device ingress slots
from ``dev_req_data``. The clock figures passed (insertion delay 571.3 ps,
skew 59.8 ps at the slow corner).

So attempt 1 met 1 GHz at each level alone but not flat. What it left was
the tracker's wake as the slice's worst path, which the next attempt
redesigns, and the device ingress at the top level.

Attempt 2: the tracker's wake redesigned
----------------------------------------

The RTL of attempt 2 compares a flip start's page against the flip request
slots at S4 and registers the match, so that the start frees its slots and
wakes their waiters at S5 from a register (Design specification, flip
request slots; design review E1 and G1). In this run the slot that S5
writes in the cycle of the compare was compared as written. The RTL that
landed (commit 63e1230) leaves that term out, since S1 makes every request
of a page with a queued start follow it, which the pipeline model checks. The layouts were built again with
no other change, and ``make signoff SIGNOFF_ARGS=--record`` ran on them in
68 minutes.

.. list-table:: Sign-off of attempt 2
   :header-rows: 1

   * - configuration
     - setup (ps)
     - hold (ps)
     - power (mW)
   * - ``dcoh_slice`` (1.176 ns)
     - +128.2
     - +6.4
     - 30.93
   * - ``dcoh_slice_1ghz``
     - +51.3
     - +6.4
     - 36.18
   * - ``dcoh`` (1.176 ns)
     - +68.2
     - +4.0
     - 255.09
   * - ``dcoh_1ghz``
     - +1.5
     - +4.0
     - 298.22

All four configurations gave SIGNOFF PASS. Two own checks failed. The flat
run missed 1.000 ns by 4.2 ps at two device ingress slots. The insertion
delay was 630.3 ps against 600, at ``u_bi_merge.birsp_valid[3]``, whose
clock passed a pad buffer with 115 ps of delay:

.. code-block:: none

   clk_spine2_late7432/Y (BUFx16f_ASAP7_75t_SL)   1367.9
   clk_pad7974/Y (BUFx2_ASAP7_75t_L)               1483.1
   clkbuf_leaf_9_clk_spine2_late7433/Y             1542.3

The balancing script had put that pad on the group buffer's output net, so
a BUFx2 drove the group's whole tree, where 16 ps a pad had been planned.
Column 2's normal registers then came out 61.7 ps after the slices, and
the slices' taps were padded to follow. In the slice, the worst endpoint
was still ``u_tracker.state`` (45.8 ps in the script's count), now on the
path from S3's valid bit through S1's allocation decision, no longer from
the release of a flip request slot.

Attempt 3: the clock pads, the repair margin and the slice's gate clusters
---------------------------------------------------------------------------

Commit 2fd1432 gathers the fixes of the two failures and of one found on
the way:

- Every balancing pad goes ahead of its group buffer and drives one pin,
  so each adds about the planned 16 ps.
- The top level's repair aims 30 ps beyond zero, since the flow read
  +11.4 ps on ``dev_req_data[75]`` where the flat run read -4.2 ps. The
  flat run takes its port budgets from the mean arrival of all the
  engine's registers, the slices' included, which comes later than the
  spine's.
- A first run with these two fixes put the insertion delay at 611.9 ps in
  ``u_slice1/u_lookup.u_raw``: one clock-gate copy of the S2 read
  registers had a cluster 21.5 um wide across an SRAM pair's channel, and
  its clock net took 220 um of wire and 30 ps more than the rest of the
  tree. Gate clusters now span at most 20 um.
- The same run failed the top level's 1 GHz slack by 14.1 ps from
  ``scan_in[0]`` to ``u_slice0/scan_in[0]``. In the functional mode
  ``scan_en`` is 0 and the slice's first scan flop takes its D input, as
  the flat run's case analysis shows, but the slice's timing view has no
  ``scan_en`` condition on the arc. That path has no setup check at the
  functional period now, like the other scan hops.

On the layouts of commit 2fd1432's flow with the RTL of commit 63e1230 the
clock
figures passed at both corners (insertion delay 559.5 and 404.3 ps, skew
47.4 and 42.9 ps, tap spread 6.0 and 4.9 ps), and the slack checks of all
four configurations passed: slice +140.2 and +44.4 ps, top +136.7 and
+12.2 ps, hold +7.4 ps in the slice and +0.1 ps at the top. The flat run
met 1.176 ns with 131.0 ps and missed 1.000 ns by 3.6 ps at 10 endpoints,
all device ingress slots and the device completion's ready:

.. code-block:: none

   setup  WNS      -3.6 ps  TNS       -16.2 ps  failing endpoints 10
   setup   -3.6  clk  dev_req_data[89] -> u_ingress.g_slot[0].dev_entry[89]$_DFF_P_/D
   setup   -0.8  clk  dev_cpl_ready -> u_rsp_merge.u_dev_port.u_head_gate.u_icg_copy1/ENA

What limits the device ingress
------------------------------

The device fabric's input delay is 640 ps, so 360 ps of the 1.000 ns
period are left for the wire from the top-edge pins to the ingress slots
in the spine, about 180 um, and for the hold that the same path needs at
the fast corner with a minimum input delay of 0. The input delay counts
from the mean clock arrival, so the OCV of the ingress registers' unshared
clock path counts against both checks: their clock arrived 68 ps before
the reference at the slow corner and 51 ps after it at the fast corner in
attempt 1. On the final layouts the path holds a port buffer (67 ps) and
two delay cells (102 ps) at the slow corner, and its hold slack at the fast
corner is 0.1 ps, so the window between the two checks is closed: a faster
path fails hold, a slower one setup. The delay cells and buffers of the kit
are about twice as slow at the slow corner as at the fast one, so trading
one for another does not open the window either. Closing it needs the
ingress registers at the device pins, which the floorplan's plain channels
do not hold, or a register stage on the device request path, which the
specification's cycle figures leave no room for.
