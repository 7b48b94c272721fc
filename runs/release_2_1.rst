Release 2.1
===========

Release 2.1 signs off the engine at 1 GHz as well as at 850 MHz, in release
2.0's outlines and with its engine ports, on one pair of layouts built with
``clk`` at 1.000 ns. Release 2.0 met 1.000 ns at each level alone but
missed it flat by 3.6 ps at the device ingress. This record gives the
measurement that found the cause, the layouts that judged each change, and
the sign-off of the release.

Measurement on release 2.0
--------------------------

``make port-clocks`` (``flow/port_clocks.tcl``) loads both levels flat with
the sign-off extraction of each, one corner a session, and reports for
each group of port registers the clock arrival midway between early and
late against the engine's mean (the flat run's reference) and the spine's
mean (the top level's), the spread between early and late arrival, the
clock path of one register of each group stage by stage, and the worst
input paths. These are its figures on release 2.0's layouts (clean clone
of commit ca7c870) at 1.000 ns.

.. list-table:: Port registers against the mean arrivals, release 2.0, slow / fast corner (ps)
   :header-rows: 1

   * - group
     - registers
     - against the engine's mean
     - against the spine's mean
     - earliest against the group
     - late less early
   * - device ingress (``dev_req_*``)
     - 209
     - -14.3 / -19.4
     - +0.8 / +1.4
     - -65.6 / -38.2
     - 70.2 / 47.0
   * - ``dev_cpl_ready`` (gate clock pins and registers)
     - 8
     - -47.8 / -39.1
     - -32.6 / -18.3
     - -54.1 / -30.5
     - 63.3 / 43.5
   * - host ingress (``host_*`` inputs)
     - 387
     - -23.8 / -24.5
     - -8.6 / -3.7
     - -77.9 / -44.6
     - 68.5 / 46.3
   * - memory readies
     - 22
     - -57.2 / -41.6
     - -42.0 / -20.8
     - -36.4 / -20.6
     - 61.3 / 43.1
   * - registers behind ``host_*``, ``dev_*``, ``mem*`` outputs
     - 102, 52, 198
     - -14.0 to -23.0 / -20.0 to -21.7
     - -7.8 to +1.2 / -0.8 to +0.8
     - -6.5 to -3.6 / -3.9 to -3.0
     - 68 to 70 / 46 to 47
   * - slice registers
     - 89,784
     - +1.2 / +1.7
     - +16.4 / +22.5
     - -18.6 / -11.3
     - 72.4 / 50.5

The engine's mean was 506.6 ps at the slow corner and 365.8 ps at the fast
one, the spine's 491.5 and 345.0 ps. The clock path of an ingress register
runs from the pin through the trunk (three SLVT ``BUFx16f``), the root,
a branch and a column buffer and the spine tap, all SLVT and shared in
kind with the slices, then the group buffer (SLVT), two LVT buffers of the
tree builder (``BUFx4f``, ``BUFx12f``), two LVT ``BUFx2`` pads, an LVT
``ICGx4`` and an LVT ``BUFx12f`` behind the gate: 527.1 ps late at the slow
corner. A slice register's path leaves the column buffer at the slice tap
and runs through six SLVT buffers of the slice's tree and an SLVT
``ICGx4``: 545.3 ps. Below the column buffer, the ingress path took
217.4 ps at the slow corner and 132.0 ps at the fast one (ratio 1.65), and
the slice register's path 235.6 and 157.9 ps (ratio 1.49). The script takes
the register nearest its group's mean at each corner, so the fast figures
are those of another register of the same group.

The worst setup path at the slow corner::

   640.0 1182.7 ^ input external delay   (reference u_slice4/...q[6], 542.7 late)
    23.2 1205.9 ^ dev_req_data[89] (in)
    66.9 1283.3 ^ rebuffer989/Y (BUFx2_ASAP7_75t_R)
    60.6 1348.7 ^ hold14301/Y (HB2xp67_ASAP7_75t_R)
    37.4 1386.1 ^ hold11296/Y (HB1xp67_ASAP7_75t_R)
         1455.6 ^ u_ingress.g_slot[0].dev_entry[89]$_DFF_P_/CLK (early)
   -35.0 clock uncertainty, 0.0 clock reconvergence pessimism, -38.0 library setup time
    -3.6 slack (VIOLATED)

and the worst hold path at the fast corner, ``dev_req_data[2]`` into
``u_ingress.g_slot[1].dev_entry[2]``, had 19.7 ps, with the reference's
early arrival at 341.1 ps and the register's late arrival at 372.5 ps.

What takes the window: the setup check compares the reference's late
arrival with the register's early one, and the hold check the reference's
early arrival with the register's late one. OCV took 36.1 + 35.0 ps at the
slow corner and 24.7 + 23.5 ps at the fast one, about 119 ps in all, since
the timer gives the reference path of an input delay no reconvergence
credit for the trunk, root and branch that both paths share. The
register's own offset from the engine's mean was 15.6 ps early at the slow
corner and 16.8 ps early at the fast one, so it moved the window by that
much without narrowing it. The endpoints that failed setup had 45 to 51 ps
of hold at the fast corner, and no input endpoint had less than 44 ps of
setup and hold slack together. The window was therefore open enough, and
the miss came from the data path: the top level's flow repaired hold
against the spine's mean, which is 20.8 ps earlier than the engine's at
the fast corner, on global-route estimates, where its log shows ingress
endpoints 17.8 ps short of hold, and its setup margin of 30 ps did not reach the
paths that the hold buffers then made slow. The data path of the failing
endpoint took 203.5 ps at the slow corner and 57.8 ps at the fast one.

The same measurement of the slice edges (``make edge-budgets``) gave the
spine's part of each interface's worst path at 1.000 ns: 625 ps on
``flip_cmd_data``, 583 on ``rsp_data``, 574 on ``hreq_data``, 528 on
``dreq_data``, 518 on ``bisnp_data`` and 15 more interfaces above 400 ps
(Physical design, section Slice budgets).

Layouts that judged each change
-------------------------------

Each change was judged on the routed layouts with the flow's own
extraction by ``make port-clocks``, ``make flat-timing-1ghz``, ``make
flat-timing``, ``make clock-figures`` and ``make edge-budgets``. The
flow's extraction read the release 2.0 ingress 0.9 ps worse in setup and
5.9 ps better in hold than the sign-off's. Each layout of both levels took
1.5 to 3.3 minutes on 8 cores.

.. list-table:: Layouts at 1.000 ns, flow extraction (ps)
   :header-rows: 1

   * - layout
     - change
     - spine against engine, slow / fast
     - device ingress setup / hold
     - ``dev_cpl_ready`` setup / hold
     - slice budgets
   * - 1
     - spine trees in SLVT, gates driving their clusters, port margins of
       10 ps, first slice budgets
     - -19.2 / -18.4
     - -7.0 / 27.9
     - -6.1 / 37.9
     -
   * - 2
     - the balance aims at the slices' mean register latency
     - -5.1 / -9.6
     - 7.7 / 28.0
     - 15.4 / 19.4
     -
   * - 3
     - port setup margin 20 ps
     - -6.1 / -10.6
     - 19.9 / 22.7
     - 21.0 / 19.8
     - 6 faults
   * - 4
     - budgets from the parts of layout 3 plus 50 ps
     - -2.5 / -5.5
     - 15.8 / 19.4
     - 18.1 / 21.1
     - 3 faults
   * - 5
     - budgets splitting the flat slack of layout 4 evenly
     - -1.9 / -4.9
     - 18.4 / 18.7
     - 21.9 / 15.7
     - pass
   * - 6
     - slice synthesis against 40% at every interface
     - -4.1 / -4.6
     - 27.7 / 8.5
     - 18.7 / 21.9
     - pass
   * - 7
     - port margins 15 ps of setup and 12 ps of hold
     - -4.6 / -5.0
     - 12.7 / 16.1
     - 13.8 / 29.2
     - pass

Layout 1 moved the spine's mean further from the engine's, because the
balance aimed at the middle of the slice view's shortest and longest clock
paths (163 and 211 ps at the slow corner), while the slice's registers had
a mean late latency of 214 ps in the flat run. The view step now writes the
registers' mean latency beside the views, for clock slews of 5 to 80 ps,
and the balance reads it at the pins' slew (layout 2). The gate that
``dev_cpl_ready`` reaches gained 21.5 ps of setup by driving its cluster
directly. Layout 3's setup margin took the ingress from 7.7 to 19.9 ps.
With the same spine, the spine's part of some slice interfaces moved by up
to 94 ps between layouts 3 and 4 (``hreq_valid``, ``ord_valid``,
``fatal``), on paths with well over 100 ps of flat slack that the top
level's repair sized for area, so budgets of the measured part plus a fixed
margin did not hold. Layout 5 sets each budget to the spine's part plus
half of the flat slack, which left every interface at least 20 ps inside
its budget.

Layout 5 was signed off in a first release attempt: both slice
configurations failed only the utilization goal, 55.075% against at most
55%. The slice's synthesis had read the new budgets and mapped a netlist
whose own estimate missed 1.000 ns by 28 ps (release 2.0's met it with
4 ps), and the repair after the tree then added 0.2% of area where release
2.0's added none. The top level of layout 5 passed ``slack``, ``bench``,
``power``, ``routing``, ``structure``, ``crossings``, ``grid``,
``parasitics``, ``electrical``, ``corners``, ``macros`` and ``lvs`` of the
1 GHz configuration, with 17.4 ps of setup and 7.4 ps of hold. Synthesis now
maps against 40% of the period at every interface
(``constraints/dcoh_slice_synth.sdc``), and the layout is repaired against
the true budgets: synthesis gives release 2.0's cell count and estimate
(34,037 cells, 4 ps to spare), and the slice comes to 54.92% (layout 6). In layout 6 the router's repair on the
routed top level stopped 6.1 ps short of the hold margin on
``dev_req_data[0]``, the port nearest its ingress registers, where one more
hold buffer would have broken the 20 ps setup margin, and the flat run had
8.5 ps of hold there. The sign-off's extraction read 0.9 ps more setup and
5.9 ps less hold than the flow's on release 2.0, so the setup margin of
20 ps had 5 ps that the extraction did not need. With 15 ps of setup and
12 ps of hold the repair met both (layout 7).

Layout 7 went through the whole sign-off from a clean clone of commit
9b752c5 (below): all four configurations gave SIGNOFF PASS with
``--release`` and every own check passed, but on the sign-off extraction
the flat run met 1.000 ns by only 2.5 ps, at ``dev_req_data[59]``, and five
ingress endpoints kept less than 10 ps. That path held a ``BUFx2`` port
buffer (71.7 ps at the slow corner) and one ``HB4xp67`` of 117.2 ps, with
35.0 ps of hold at the fast corner, where the repair had needed about
15 ps. The sign-off's extraction read 10.2 ps less setup there than the
flow's. Two more top-level layouts were judged on the sign-off extraction
(its ``slack`` check alone, and ``make port-clocks`` with its parasitics
and the release's slice):

.. list-table:: Top-level layouts at 1.000 ns, sign-off extraction (ps)
   :header-rows: 1

   * - layout
     - change
     - device ingress setup / hold
     - ``dev_cpl_ready`` setup / hold
     - memory readies setup / hold
     - host inputs setup / hold
   * - 7
     - as above (release)
     - 2.5 / 15.1
     - 13.5 / 28.5
     - 4.7 / 28.5
     - 36.5 / 33.7
   * - 8
     - ``HB3xp67`` and ``HB4xp67`` barred at the top level
     - 6.9 / 19.5
     - 6.0 / 24.5
     - 18.2 / 36.6
     - 36.0 / 33.9
   * - 9
     - and port margins of 25 ps of setup and 10 ps of hold
     - 18.8 / 13.9
     - 21.9 / 30.0
     - 27.5 / 27.5
     - 46.6 / 30.4

Layout 9 passed the flat run, the clock figures and the slice budgets on
the sign-off extraction, and went through the top level's records and
release runs (commit 3415824). Both release runs failed one item::

   FAIL  electrical   12 of 13 items passed, 257 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: host_bisnp_ready

The router's repair had taken out that port's buffer after the tree, where
the flow puts port buffers back. The top level went back to layout 7's
settings (commit 3fe8fbf), whose release runs had passed, and layout 7 is
the release. Keeping the top level's port buffers from repair, as the
slice does, with layout 9's settings is left for the next release.

Sign-off
--------

The release layouts were built from a clean clone of commit 9b752c5 with
``make route-slice views-slice final-top views-top`` in 222 s on 8 cores.
Later commits up to the release commit 3fe8fbf changed records, documents
and, in between, the top level's settings of layout 9, which 3fe8fbf puts
back, so the clone built layout 7 again from 3fe8fbf with the same DEF
files (checked by their checksums).

1. ``dcoh_slice`` and ``dcoh_slice_1ghz`` ran with ``--record`` on the
   checks that give the main figures (``bench``, ``size``, ``placement``,
   ``routing``, ``power``, ``slack``, ``exceptions``, ``constrained``), and
   the records were committed (f94c45b).
2. Both slice configurations ran with ``--release`` side by side in
   22 minutes::

      SIGNOFF PASS dcoh_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS dcoh_slice_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

3. ``dcoh`` and ``dcoh_1ghz`` ran with ``--record`` on the same checks and
   ``levels``, and the records were committed (fc34246).
4. Both top-level configurations ran with ``--release`` in 43 minutes::

      SIGNOFF PASS dcoh: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
      SIGNOFF PASS dcoh_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

5. The own checks of ``make signoff`` ran on the same layouts: 14 passed,
   ``make flat-timing-1ghz`` and ``make edge-budgets`` among them.
6. After layout 9's runs had used the clone, layout 7 was built there again
   from 3fe8fbf, the top level's ``slack``, ``ir``, ``power``, ``levels``,
   ``placement`` and ``routing`` ran again without ``--release`` beside the
   slices' release runs, and the own checks ran again for the figures
   below, since layout 9's run had replaced their logs: 14 passed, with the figures
   below and in the README.
7. ``make handoff`` in the working checkout, on the same layouts, gave 26
   view checks passing, the bad case failing as expected, and the engine's
   LEF equal to release 1.2's (698 pins, 824 pin shapes).

The first release attempt, on layout 5 from a clean clone of commit
a989b0b, gave both slice configurations ``SIGNOFF FAIL`` on the
utilization goal alone (section Layouts)::

   FAIL  goals        2 of 3 items passed, 0 s
           fail utilisation_pct/max: 55.075 (at most 55)

Before and after
----------------

.. list-table:: Release 2.0 (commit 457865f) against release 2.1, 850 MHz / 1 GHz
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - slice setup / hold (sign-off)
     - +140.2 / +44.4 ps, hold +7.4 ps
     - +143.7 / +51.3 ps, hold +7.7 ps
   * - top setup / hold (sign-off)
     - +136.7 / +12.2 ps, hold +0.1 ps
     - +124.0 / +6.6 ps, hold +7.6 ps
   * - flat setup, slow corner, functional mode
     - +131.0 / -3.6 ps (10 endpoints)
     - +127.5 / +2.5 ps
   * - flat hold, fast corner
     - +7.4 ps
     - +7.6 ps
   * - port inputs at 1.000 ns, flat, setup / hold: device ingress,
       ``dev_cpl_ready``, memory readies, host inputs
     - -3.6 / 19.7, -0.8 / 50.6, 6.0 / 48.2, 31.4 / 41.1 ps
     - 2.5 / 15.1, 13.5 / 28.5, 4.7 / 28.5, 36.5 / 33.7 ps
   * - spine's mean against the engine's, slow / fast
     - -15.2 / -20.8 ps
     - -3.9 / -4.4 ps
   * - device ingress registers against the engine's mean, slow / fast
     - -14.3 / -19.4 ps
     - -1.0 / -0.6 ps
   * - slice edges and ring segments, hold at the fast corner
     - +19.7 / +72.4 ps
     - +29.3 / +89.3 ps
   * - slice budgets (spine's part within the budget)
     - not checked; 19 interfaces above 400 ps
     - every interface, at least 62.2 ps inside
   * - insertion delay (slow / fast)
     - 559.5 / 404.3 ps
     - 561.0 / 403.3 ps
   * - skew (slow / fast)
     - 47.4 / 42.9 ps
     - 44.6 / 33.3 ps
   * - tap spread (slow / fast)
     - 6.0 / 4.9 ps
     - 9.1 / 8.7 ps
   * - hold-buffer share, slice / top
     - 2.86% / 2.46%
     - 2.92% / 2.44%
   * - SLVT share of the engine
     - 4.6%
     - 6.9% (spine 18.7%, with its clock trees)
   * - cells synthesized, slice / spine
     - 34,032 / 20,184
     - 34,032 / 20,184
   * - cells after routing, engine
     - 368,920
     - 370,114
   * - slice utilization
     - 54.96%
     - 54.92%
   * - IR sum VDD / VSS at 850 MHz power
     - 0.816% / 0.946%
     - 0.903% / 0.897% (slice 0.334% and 0.350%, top 0.569% and 0.547%)
   * - IR sum VDD / VSS at 1 GHz power
     - 0.952% / 1.102%
     - 1.051% / 1.047% (slice 0.393% and 0.411%, top 0.658% and 0.635%)
   * - power, slice / engine (estimate)
     - 31.77 / 261.54 mW and 37.16 / 305.78 mW
     - 31.78 / 262.07 mW and 37.17 / 306.40 mW
   * - reset to the readies and valids, slow corner
     - at most 855.7 ps
     - at most 846.3 ps (``mem0_req_valid``)

The figures of both releases come from the sign-off extraction of their
release layouts. The slices' figures at 850 MHz and at 1 GHz are given in
that order where two stand in one cell.

Not met, and not checked
------------------------

- Every port input meets 1.000 ns in the flat run, but the 10 ps aimed at
  is not reached at five endpoints: four device ingress slots from
  ``dev_req_data[59]`` and ``dev_req_data[46]`` (2.5 to 8.5 ps of setup,
  with 32 to 35 ps of hold) and ``mem1_req_ready`` (4.7 ps of setup, 75 ps
  of hold). Layout 9 reached 13.9 ps or more on every port input, but its
  release runs failed the port-buffer rule at ``host_bisnp_ready``.
- The top level's setup slack at 1 GHz in its own sign-off is 6.6 ps, and
  the flat run's hold at the fast corner is 7.6 ps, inside a level.
- The sign-off's extraction and the flow's differ by up to 10 ps on the
  ingress paths, in either direction between layouts, so the flow's port
  margins rest on the layouts measured here.
- Design review E2 (each flip start wakes every request that waits for any
  slot) is not made, and no test covers it.
- The slice bench ``tests/bench/dcoh_wake_tb.sv`` is an extra bench, which
  the sign-off command does not count in a release run. It ran in CI's
  function run of the slice, with the four cases of the seventh review.
- The lock check is N/A in the clean clone, which has no lock folder beside
  it. CI runs it in the checkout, where it passes.
- The own-check figures come from a second run on layout 7, built again in
  the clone with the same DEF files, after layout 9's run had replaced the
  logs of the first. The top level's ``ir`` and ``power`` of that second
  run were not release runs, but ran beside the slices' release runs with
  ``levels`` passing, as the release run does.
