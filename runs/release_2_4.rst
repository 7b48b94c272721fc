Release 2.4
===========

Release 2.4 mends the ``PEAK`` register of the slices, which a reset of
``ring_clk`` alone could clear, and lays both levels out again from the
mended RTL. It also corrects one sentence of Interface specification,
section Bias flips, and runs CI's two engine-level scan shifts side by
side. Outlines, engine ports, the spare-cell scheme and the engine's LEF
stay release 2.3's, and no cycle figure changes.

PEAK through a reset of ring_clk alone
--------------------------------------

A slice's ``PEAK`` holds the highest tracker occupancy since reset or
since the last write to it. A write is carried from ``ring_clk`` to ``clk``
as a change of a 2-bit count of writes, which ``ring_rst_n`` resets, and
the ``clk`` side cleared ``PEAK`` on every change of the count that it
received. At a reset of ``ring_clk`` alone the received count fell from
the number of earlier writes, modulo 4, to 0, because the crossing's
destination takes its reset value while the source is in reset (release
2.3's mend of the crossing). The ``clk`` side took that fall for a write,
so after 1, 2 or 3 earlier writes ``PEAK`` read 0, and after 0 or 4 it
kept its value. Release 2.2, which had no such mend, cleared it at the
release instead, when the source sent its reset count again.

The run ``+test=peak_ring_reset`` of the ring reset bench (Testbench,
section Ring reset bench, commit 8f6415a) was written first. On release
2.3's RTL it fails in the same three rounds at 1.176 and 1.000 ns, in the
simulator and in Verilator::

   BENCH FAIL w=1 K=12 slice 5: PEAK reads 0 after ring_rst_n alone for 100.0 ns, expected K
   BENCH FAIL w=2 K=5 slice 0: PEAK reads 0 after ring_rst_n alone for 55.0 ns, expected K
   BENCH FAIL w=3 K=9 slice 7: PEAK reads 0 after ring_rst_n alone for 83.0 ns, expected K
   BENCH FAIL 3 checks failed

The crossing ``dcoh_cdc_hold`` now flags each cycle in which its
destination takes a value sent by the source (``dst_loaded``), and the
slice clears ``PEAK`` only on a change of the count that comes with that
flag (commit ff40041). The last count seen follows the received count in
every cycle, so the fall to 0 during the reset is taken in silently, and
the count of 0 that the source sends again after the release matches it.
This is the one crossing from ``ring_clk`` to ``clk`` that carries an
event. ``CTRL.quiesce`` crosses as a level and still takes its default
during the reset, as Interface specification, section Resets, states. The
other three uses of the crossing leave the flag unused, and synthesis
removes it there.

With the mend the run passes at both periods in both simulators, also from
random start states, and the other three runs of the bench still pass.
Interface specification, section Resets, now says that ``PEAK`` keeps its
value through ``ring_rst_n`` alone, and the plan's section Clocks, resets
and modes gives the rule for the clear.

Bias flips: the wait when no held request can start
---------------------------------------------------

Interface specification, section Bias flips, promised a grant within 100
cycles of the end of the first flip that lets a held flip request start,
for a host read of an idle bias set made while all eight flip requests of
its slice are held. With eight flips in flight that is false: as flips
end one at a time, the eight held requests start one at a time (a start
and its end every 18 cycles), and the read's own request, received after
them, starts last, 169 cycles after the end of the first flip. Nothing is
lost and no requirement gives a figure for this case, so the sentence now
states the order and gives no figure (commit b05bad8). Only the document
changed.

CI
--

In release 2.3's CI the engine-level scan shift and its bad case ran one
after the other in the flow lane, 1,001 and 956 s, which made CI 44.3
minutes long. Each is a simulation that keeps one core busy: on this
release's placed netlists ``scan-shift-top`` took 13 min 42 s with 4
simulator threads and 14 min 13 s with 2 (106% and 104% of one core). The
flow lane now places both levels and checks the placement, then splits in
three lanes: the scan shift, its bad case, and the other checks (commit
098a564). The steps themselves are unchanged. A CI run of commit 91c2952
from a clean clone then took 20.4 minutes, with the top level's second
layout and its sign-off checks on the machine at the same time, and one
of commit 5acb258 took 19.1 minutes on an idle machine, with the scan
shift and its bad case at 990 and 997 s side by side (Runs).

First top-level layout: one slice budget exceeded
-------------------------------------------------

The first layout of the mended RTL (slice and top level built at 8 threads
from the RTL of commit ff40041) passed all four release runs, but the own
check ``edge-budgets`` failed on one interface::

   interface        dir     pins  budget spine part    left slice slack flat slack  verdict  worst pin
   flip_req_ready   input      8     490      499.1    -9.1       156.6      147.5  FAIL     u_slice4/flip_req_ready
   FAIL slice budgets, 1 faults

The path into ``u_slice4/flip_req_ready`` had 147.5 ps of slack in the flat
run at 1.000 ns, but the spine took 499.1 ps of it, against the 490 ps
that the slice's constraints leave outside (Physical design, section Slice
budgets). A slice built again to its hand-off constraints could then miss
in the engine. The top level's tree hook held paths from slice outputs
within the slice's own slack at the pin, but not paths into slice inputs,
which only had to meet the slice's Liberty setup. The top level's
synthesis came out different (20,112 cells against 20,533), and on this
layout the spine's part of that path grew past the budget. The path's
cells were not examined further.

The hook now gives every path into a slice input the slice's own slack at
the pin, less 10 ps, as a max delay, as it did for slice outputs (commit
8e674b7). The top level was laid out again from the same slices, and
``edge-budgets`` passed with every interface at least 117.7 ps inside its
budget (``flip_req_ready`` 333.3 ps of 490). The release runs of the slices
stand, since their layouts did not change.

Sign-off
--------

The slices and the first top level were built by ``make`` (``route-slice
views-slice final-top views-top``) at 8 threads from an empty ``build/``,
in the checkout with the RTL of commit ff40041 before it was committed. A
clean clone of commit 91c2952 built the same DEFs and netlists (slice
``1cf27071…``, first top level ``7005051b…``), and its GDS files differ
only in their header bytes and are equal under KLayout's ``LayoutDiff``.
The second top level was built from the first one's placement with the
hook of commit 8e674b7, in a copy of that ``build/`` and in the clone,
with the same DEF (``2ed341dc…``) and equal GDS files. The sign-off steps
of ``make signoff`` were run one at a time:

1. ``dcoh_slice`` and ``dcoh_slice_1ghz`` ran with ``--record`` on the
   checks that give the main figures (``bench``, ``size``, ``placement``,
   ``routing``, ``power``, ``slack``, ``exceptions``, ``constrained``) and
   ``electrical``, and the records were committed (a1ca06a).
2. Both slice configurations ran with ``--release`` side by side in 36
   minutes::

      SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS dcoh_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. ``dcoh`` and ``dcoh_1ghz`` of the first top level ran with ``--record``
   on the same checks and ``levels``, the records were committed
   (c3d428b), and both ran with ``--release``: SIGNOFF PASS with 30
   passed in each. The own checks on these layouts then failed
   ``edge-budgets`` as shown above, and passed the other 14.
4. The second top level's records were committed (b051c84), and both
   top-level configurations ran with ``--release`` side by side in 66
   minutes, 3,950 s of it in ``drc`` on 518 windows::

      SIGNOFF PASS dcoh: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS dcoh_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ``lock`` passed in all four release runs (3 of 3 items), and
   ``record`` passed against the committed records.
5. The 15 own checks of ``make signoff`` (``SIGNOFF_CHECKS``) ran on the
   released layouts, and all passed (Project checks, section Results on
   the routed levels). The flat run at 1.000 ns::

      flat timing, corner slow, mode func_1ghz, clocks propagated
      setup  WNS      21.7 ps  TNS         0.0 ps  failing endpoints 0
      hold   WNS      15.1 ps  TNS         0.0 ps  failing endpoints 0
      flat timing, corner fast, mode func_1ghz, clocks propagated
      setup  WNS     137.2 ps  TNS         0.0 ps  failing endpoints 0
      hold   WNS       4.8 ps  TNS         0.0 ps  failing endpoints 0

6. ``make port-clocks`` gave the worst input paths of each group at
   1.000 ns on the sign-off extraction::

      device ingress (dev_req_data, dev_req_valid)   slack    21.7  dev_req_data[15] -> u_ingress.g_slot[0].dev_entry[15]$_DFF_P_/D
      device completion ready (dev_cpl_ready)        slack    23.2  dev_cpl_ready -> u_rsp_merge.u_dev_port.count[1]$_SDFF_PP0_/D
      host ingress (host_* inputs)                   slack    95.4  host_req_data[78] -> u_ingress.g_slot[1].host_entry[78]$_DFF_P_/D
      memory ready (mem*_req_ready)                  slack    31.0  mem1_req_ready -> u_mem1_merge.u_port.count[1]$_SDFF_PP0_/D

   and at the fast corner for hold 16.4, 21.7, 30.2 and 33.0 ps in the
   same order.
7. ``make handoff`` on the same layouts gave 46 view checks passing (26 on
   the views and 20 on the constraints of the four configurations), the
   bad case failing as expected, and the engine's LEF equal to release
   1.2's (698 pins in order, 824 pin shapes).

At a release the extra benches do not count, so the slice's draw leaves
10, 14, 23, 24 and 107 (26 of 30 and 19 of 20 caught, the bars), and the
engine's leaves 0, 29, 104 and 106 (28 of 30 and 18 of 20). The engine's
29 is release 2.3's 28, the inverter input of a reset bypass, numbered one
higher in this draw. In CI's draw, which counts the extra benches, the
new run catches the slice's 23, which the testbench listed as a survivor
before, and only 14 survives.

Before and after
----------------

.. list-table:: Release 2.3 (commit 08cbb87) against release 2.4, 850 MHz / 1 GHz
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.4
   * - ``PEAK`` after ``ring_rst_n`` alone, 1 to 3 earlier writes
     - 0
     - the value of before the reset
   * - cells synthesized, slice / spine
     - 34,102 / 20,533
     - 34,707 / 20,112
   * - slice setup / hold (sign-off)
     - +156.5 / +48.9 ps, hold +5.1 ps
     - +153.6 / +54.3 ps, hold +4.8 ps
   * - top setup / hold (sign-off)
     - +150.6 / +15.9 ps, hold +7.3 ps
     - +129.4 / +25.5 ps, hold +5.0 ps
   * - flat setup, slow corner, functional mode
     - +149.7 / +10.5 ps
     - +136.8 / +21.7 ps
   * - flat hold, fast corner
     - +6.6 ps
     - +4.8 ps
   * - port inputs at 1.000 ns, flat, setup / hold: device ingress,
       ``dev_cpl_ready``, memory readies, host inputs
     - 10.5 / 15.1, 17.4 / 25.1, 26.2 / 43.9, 44.4 / 36.2 ps
     - 21.7 / 16.4, 23.2 / 21.7, 31.0 / 33.0, 95.4 / 30.2 ps
   * - spine's mean against the engine's, slow / fast
     - -5.5 / -7.7 ps
     - -3.4 / -4.8 ps
   * - slice edges and ring segments, hold at the fast corner
     - +25.8 / +99.2 ps
     - +28.2 / +95.5 ps
   * - slice budgets (spine's part within the budget)
     - every interface, at least 25.8 ps inside (``birsp_valid``)
     - every interface, at least 117.7 ps inside (``bisnp_valid``)
   * - insertion delay (slow / fast)
     - 561.6 / 407.7 ps
     - 563.6 / 407.9 ps
   * - skew (slow / fast)
     - 49.4 / 41.2 ps
     - 53.6 / 40.7 ps
   * - tap spread (slow / fast)
     - 5.1 / 4.7 ps
     - 8.8 / 7.5 ps
   * - spare cells, slice / spine
     - 55 islands, 770 cells (1.87%) / 60 islands, 840 cells (2.74%)
     - 53 islands, 742 cells (1.79%) / 51 islands, 714 cells (2.39%)
   * - hold-buffer share, slice / top
     - 1.73% / 2.73%
     - 1.60% / 2.21%
   * - SLVT share of the engine
     - 8.7% (slice 8.5%, spine 11.2%)
     - 8.9% (slice 7.9%, spine 20.0%)
   * - cells after routing, engine
     - 367,317
     - 369,067
   * - slice utilization
     - 54.91%
     - 54.82%
   * - IR sum VDD / VSS at 850 MHz power
     - 0.832% / 0.884%
     - 0.862% / 0.898% (slice 0.340% and 0.355%, top 0.522% and 0.543%)
   * - IR sum VDD / VSS at 1 GHz power
     - 0.973% / 1.038%
     - 1.005% / 1.047% (slice 0.399% and 0.418%, top 0.606% and 0.629%)
   * - power, slice / engine (estimate)
     - 31.78 / 261.49 mW and 37.17 / 305.70 mW
     - 31.56 / 260.25 mW and 36.92 / 304.25 mW
   * - reset to the readies and valids, slow corner
     - at most 642.5 ps
     - at most 848.2 ps (``mem1_req_valid``, 973.8 ps inside)

The figures of both releases come from the sign-off extraction of their
release layouts. The mend adds one register to the slice, yet synthesis
came out 605 cells larger, with more SLVT cells, and the spine's
synthesis, whose logic did not change, 421 cells smaller: the synthesis
result moves with small changes of its input, and every later figure moves
with the new placement and tree. The reset's path to the ports stays
within the 930 ps that Interface specification, section Resets, gives.

Not met, and not checked
------------------------

- The slice is at 54.82%, within 53% to 55% but not at the 54% aimed at
  (Physical design, section Room in the slice).
- No metal-only ECO has been run on the spare cells. The mend was made by
  a new layout of both levels, not by ECO, so no ECO script or patch was
  written for it.
- Design review E2 is not made, and no test covers it.
- Spare flops stay off the scan chains until used.
- The extra bench runs count for coverage and mutants outside a release
  only; at a release the slice's draw leaves five survivors, the bar.
- ``make signoff`` was not run as one command: its build, its lanes and
  its own checks were run step by step on the same layouts, as listed
  above.
