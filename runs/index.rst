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
   * - first routed slice, outline 156.6 x 156.624 um
     - ``dcoh_slice``
     - GDS
     - 0 (worst slack +116.4)
     - 0
     - 1 endpoint, flow's report
     - 536 at the first global route
     - 0
     - 57% of 23,852 um2
     - First routed slice
   * - routed slice, commit 1f991a2
     - ``dcoh_slice``
     - GDS, whole sign-off
     - 0 (worst slack +36.7)
     - 0
     - -8.3 at one SRAM input
     - 25 before detailed routing
     - 0
     - 54.31% of 25,290.5 um2
     - Whole sign-off of the routed slice
   * - routed top, commit 1d69cd5
     - ``dcoh``
     - GDS
     - 0 (worst slack +33.5)
     - 0
     - +6.1
     - 771 tracks, 102% at the tightest spot
     - 0
     - die 695.68 x 364.77 um
     - Top-level clock tree and routing
   * - new clock tree, commit 7ccd1b1
     - both
     - GDS, sign-off slack and electrical (top: slew on 12 clock pins)
     - 0 (sign-off slack met at every corner and mode)
     - 0
     - met
     - not recorded
     - slice 2, top 0
     - unchanged outlines
     - Clock tree of both levels
   * - routed slice, commit 393453d
     - ``dcoh_slice``
     - GDS, whole sign-off, SIGNOFF OPEN
     - 0 (worst slack +89.0)
     - 0
     - +6.8
     - 25 before detailed routing
     - 0
     - 54.37% of 25,290.5 um2
     - Whole sign-off of the routed slice
   * - routed top, commit e1c3b59
     - ``dcoh``
     - GDS, whole sign-off
     - 0 (worst slack +38.4, flow's report)
     - 0
     - met at every corner
     - not recorded
     - 0
     - die 695.68 x 364.77 um
     - Whole sign-off of the routed top level
   * - routed top, commit 6abf567
     - ``dcoh``
     - GDS; ir, slack, routing, grid and macros
     - 0 (worst slack +62.5)
     - 0
     - +7.7
     - 34 gcell edges over their adjusted capacity, all with free tracks
     - 0
     - die 695.68 x 364.77 um
     - Top-level static drop
   * - rebuild of commit 0642355, reset bypass and chain order
     - ``dcoh_slice``
     - GDS, crossings, equiv and rtl
     - -147.3, flow's report
     - -12,111
     - +1.3, flow's report
     - not recorded
     - 0
     - not recorded
     - Reset bypass and top-level chain order
   * - rebuild of commit 0642355, reset bypass and chain order
     - ``dcoh``
     - GDS, crossings, equiv and rtl
     - 0 (worst slack +26.6, flow's report)
     - 0
     - +8.0, flow's report
     - not recorded
     - 0
     - not recorded
     - Reset bypass and top-level chain order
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
   * - clean rebuild of commit 7edff60
     - ``dcoh_slice``
     - GDS, whole sign-off, SIGNOFF PASS
     - 0 (worst slack +98.1)
     - 0
     - +7.6
     - 7 tracks after the last incremental global route
     - 0
     - 54.11% of 25,290.5 um2
     - Whole sign-off runs
   * - clean rebuild of commit 7edff60
     - ``dcoh``
     - GDS, whole sign-off, mutants and levels failed, flat timing
     - 0 (worst slack +62.3; flat +46.6)
     - 0
     - +8.0 (flat +7.6)
     - 877 tracks on 873 gcell edges over adjusted capacity, none short of tracks
     - 0
     - die 695.68 x 364.77 um
     - Whole sign-off runs
   * - release 1.0, ``make signoff`` from a clean clone of 2b9d364, release runs of e32684a
     - both
     - GDS, SIGNOFF PASS at both levels, own checks but the clock insertion delay
     - 0 (flat +46.6)
     - 0
     - +7.6 (flat)
     - as the rebuild of 7edff60 (identical DEFs)
     - 0
     - as above
     - Release 1.0
   * - tree trials on the placements of commit faab634: SLVT slice tree,
       gates driving their clusters alone, one H-tree level fewer, 0.16 um
       trunk and H-tree wires, SLVT spine trees
     - both
     - routed, clock figures and flat timing on the flow's extraction
     - 0 (flat +64.6 with the SLVT slice tree)
     - 0
     - flat +6.7
     - as below
     - 0, also with the wide wires
     - as below
     - Release 1.1; Physical design, section Clocking
   * - release 1.1, whole runs at commit 412edd5 with ``--record``, then
       ``make signoff`` from a clean clone of afa8390 with the release bars
     - both
     - GDS, SIGNOFF PASS at both levels, every own check
     - 0 (slice +75.5, top +92.7; flat +67.2)
     - 0
     - slice +6.7, top +8.2 (flat +6.7)
     - slice 27 and top 213 tracks on gcell edges over adjusted capacity,
       none short of tracks
     - 0
     - 53.97% of 25,290.5 um2
     - Release 1.1
   * - release 1.2's testbench patch on release 1.1's RTL,
       ``make q1-fails-on-release`` at commit 31163fb
     - both
     - RTL, ``+test=latency`` failed at the Q1 case alone, as required
     -
     -
     -
     -
     -
     -
     - Q1 test
   * - release 1.2's ECO on release 1.1's routed slice, ``make eco`` in the
       release run of commit 5afd593
     - ``dcoh_slice``
     - GDS, 1,006 cells added, 155 removed, no start cell moved or resized
     - 0 (flow +5.6; sign-off +26.5)
     - 0
     - +6.7
     - as release 1.1
     - 0
     - 54.25% of 25,290.5 um2
     - Release 1.2; Physical design, section Functional ECO
   * - release 1.2, ``make signoff SIGNOFF_ARGS=--record`` from a clean
       clone of 5afd593, then ``--release`` on both ECO configurations
     - both
     - GDS, SIGNOFF PASS at both levels, every own check
     - 0 (slice +26.5, top +92.7; flat +19.9)
     - 0
     - slice +6.7, top +8.2 (flat +6.7)
     - as release 1.1
     - 0
     - 54.25% of 25,290.5 um2
     - Release 1.2
   * - release 1.2's testbench patch on release 1.2's RTL,
       ``make q1-passes-on-eco``
     - both
     - RTL, ``+test=latency`` passed, the Q1 read granted in 88 cycles
     -
     -
     -
     -
     -
     -
     - Q1 test
   * - release 1.2's layouts timed at 1.000 ns, sign-off ``slack`` alone
     - both
     - timing only
     - slice -149.5, top -59.0
     - slice -13,430, top -4,026
     - slice +6.7, top +8.2
     - as release 1.2
     - as release 1.2
     - as release 1.2
     - Speed grade
   * - attempt 1, release 1.2's RTL built at 1.000 ns (commit 91df49d),
       the four configurations
     - both
     - GDS, every check but ``record`` and ``levels``
     - 0 (slice +54.6 and top +3.0 at 1.000 ns; +143.0 and +58.9 at
       1.176 ns)
     - 0
     - slice +8.1, top +4.5
     - not read
     - sign-off ``drc`` passed
     - slice cells 7,386.6 um2
     - Speed grade
   * - attempt 2, the wake redesigned, ``make signoff SIGNOFF_ARGS=--record``
     - both
     - GDS, SIGNOFF PASS in all four, flat at 1.000 ns and clock figures
       failed
     - 0 (slice +51.3, top +1.5 at 1.000 ns; flat -4.2)
     - flat -4.5
     - slice +6.4, top +4.0
     - not read
     - sign-off ``drc`` passed
     - slice cells 7,413.8 um2
     - Speed grade
   * - attempt 3, clock pads, repair margin, gate clusters, scan-input
       exception (commit 2fd1432 with the RTL of 63e1230)
     - both
     - GDS, sign-off ``slack`` of all four, own timing and clock checks
     - 0 at each level (slice +44.4, top +12.2 at 1.000 ns); flat -3.6
     - flat -16.2
     - slice +7.4, top +0.1
     - not read
     - not run
     - slice cells 7,482.6 um2
     - Speed grade
   * - release 2.0, layouts from a clean clone, release runs of the four
       configurations and the own checks
     - both
     - GDS, SIGNOFF PASS in all four release runs, every own check but
       flat timing at 1.000 ns
     - as attempt 3, the layouts being equal
     - flat -16.2 at 1.000 ns
     - slice +7.4, top +0.1
     - not read
     - sign-off ``drc`` passed
     - 54.96% of 25,290.5 um2
     - Release 2.0
   * - release 2.1 layouts 1 to 5 (spine trees, balance, port margins,
       slice budgets), flow extraction
     - both
     - GDS; layout 5 through the slices' release runs, which failed the
       utilization goal (55.075%)
     - flat at 1.000 ns -7.0, then +7.7 to +19.9 at the ports
     - 0 from layout 2 on
     - flat +4.9 to +7.8
     - not read
     - not read
     - slice 55.08% for layout 5
     - Release 2.1
   * - release 2.1, layout 7 from a clean clone, release runs of the four
       configurations and the own checks
     - both
     - GDS, SIGNOFF PASS in all four release runs, every own check
     - slice +143.7 / +51.3, top +124.0 / +6.6, flat +127.5 / +2.5
     - 0
     - slice +7.7, top +7.6, flat +7.6
     - not read
     - sign-off ``drc`` passed
     - 54.92% of 25,290.5 um2
     - Release 2.1
   * - release 2.1, layout 9 (hold buffers to ``HB2xp67`` at the top level,
       port setup margin 25 ps), top level's release runs
     - top
     - GDS, ``electrical`` failed in both top-level release runs
       (``host_bisnp_ready`` without a port buffer)
     - top +23.0 at 1 GHz, flat +18.8 at 1.000 ns
     - 0
     - top +5.6
     - not read
     - not read
     -
     - Release 2.1
   * - release 2.2 first layout (69 spare islands in the slice, 50 in the
       spine), flow extraction
     - both
     - GDS; slice utilization over its bound, ``edge-budgets`` failed at
       ``rsp_data[64]`` and ``rsp_valid``
     - flat +19.7 at 1.000 ns
     - 0
     - flat +7.3
     - not read
     - not read
     - slice 55.33% of 25,290.5 um2
     - Release 2.2
   * - release 2.2 slice trials on the first layout's placement (hold
       margin, hold padding, repair margins, slack for area, power
       recovery), slice alone, flow extraction
     - slice
     - GDS, but power recovery at global route, which stopped
     - not read
     - 0
     - not read
     - not read
     - not read
     - slice 54.89% to 55.36%
     - Release 2.2
   * - release 2.2, layouts from a clean clone of 9ce703a, release runs of
       the four configurations and the own checks
     - both
     - GDS, SIGNOFF PASS in all four release runs with ``lock``, every own
       check
     - slice +142.3 / +44.9, top +147.9 / +29.4, flat +144.5 / +26.6
     - 0
     - slice +5.8, top +6.2, flat +5.8
     - not read
     - sign-off ``drc`` passed
     - 54.86% of 25,290.5 um2
     - Release 2.2
   * - release 2.3 first layout (held-data crossing mended), clean clone
       of ec00dac, slice release runs and records
     - both
     - GDS; ``electrical`` failed in both slice release runs at
       ``rebuffer2079/Y`` (25.8 fF, 0.62 ns); every other check of the
       1 GHz run passed, and the 850 MHz run was stopped once it had
       failed
     - slice +155.9 / +47.9
     - 0
     - slice +5.0
     - not read
     - sign-off ``drc`` passed (1 GHz slice run)
     - 54.91% of 25,290.5 um2
     - Release 2.3
   * - release 2.3, layouts of 8d3117b (slews and loads repaired after
       global route), release runs of the four configurations and the own
       checks
     - both
     - GDS, SIGNOFF PASS in all four release runs with ``lock``, every own
       check
     - slice +156.5 / +48.9, top +150.6 / +15.9, flat +149.7 / +10.5
     - 0
     - slice +5.1, top +7.3, flat +6.6
     - not read
     - sign-off ``drc`` passed
     - 54.91% of 25,290.5 um2
     - Release 2.3
   * - release 2.4 first layout (``PEAK`` mend), built at 8 threads from
       the RTL of ff40041, release runs of the four configurations and the
       own checks
     - both
     - GDS, SIGNOFF PASS in all four release runs with ``lock``; own check
       ``edge-budgets`` failed (``flip_req_ready``, spine's part 499.1 ps
       of a 490 ps budget), every other own check passed
     - slice +153.6 / +54.3, top +144.0 / +21.2, flat +151.1 / +17.9
     - 0
     - slice +4.8, top +5.2, flat +4.8
     - not read
     - sign-off ``drc`` passed
     - 54.82% of 25,290.5 um2
     - Release 2.4
   * - release 2.4, top level laid out again with paths into slice inputs
       held within the slice budgets (8e674b7), same slices; release runs
       of both top-level configurations and the own checks
     - ``dcoh``
     - GDS, SIGNOFF PASS in all four release runs with ``lock`` (slices
       from the row above), every own check
     - slice +153.6 / +54.3, top +129.4 / +25.5, flat +136.8 / +21.7
     - 0
     - slice +4.8, top +5.0, flat +4.8
     - not read
     - sign-off ``drc`` passed
     - 54.82% of 25,290.5 um2
     - Release 2.4

The CI of commit 5acb258 (release 2.4's record and documents) ran from a
clean clone with an empty ``build/`` and an empty ``HOME`` in 19.1 minutes,
with no other run on the machine: 35 steps passed and none failed. The
flow lane took 1,144 s, in which the engine-level scan shift and its bad
case ran side by side in 990 and 997 s; the function lanes took 871 s
(top) and 701 s (slice). The mutant draws left the same survivors as the
run below (slice 14; engine 0, 29, 104 and 106).
The CI of commit 91c2952 (release 2.4's RTL, test and split flow lane) ran
from a clean clone with an empty ``build/`` and an empty ``HOME`` in 20.4
minutes: 35 steps passed and none failed. The top level's second layout,
its sign-off checks and its records ran on the machine at the same time.
The flow lane took 1,226 s, in which the engine-level scan shift and its
bad case ran side by side in 1,087 and 1,051 s; the function lanes took
1,002 s (top) and 777 s (slice). In the slice's mutant draw the extra
benches caught 10, 23 (``+test=peak_ring_reset``), 24 and 107, and only 14
survived; the engine's draw left 0, 29, 104 and 106.
The CI of commit 89bc27f (release 2.3's record and documents) ran from a
clean clone with an empty ``build/`` and an empty ``HOME`` in 44.3 minutes:
35 steps passed and none failed. The flow lane was the longest, with the
top level's scan shift and its bad case taking 1,001 and 956 s, against
407 and 392 s in release 2.2's CI on another machine; the function lanes
took 906 s (top) and 800 s (slice), and the slice's mutant draw caught 107
with ``+test=release_parity``. The 20 minutes aimed at were not met.
The CI of commit 33dc31f (release 2.2's record and documents) ran from a
clean clone with an empty ``build/`` and an empty ``HOME`` in 17.8 minutes:
33 steps passed and none failed. The flow lane was the longest, with the
top level's scan shift and its bad case taking 407 and 392 s.
The CI of commit c493a7d (release 2.1's record) ran from a clean clone
with an empty ``build/`` and an empty ``HOME`` in 9.4 minutes: 32 steps
passed and none failed.
The CI of commit 9b752c5 (release 2.1's flow, constraints and checks) ran
from a clean clone with an empty ``build/`` and an empty ``HOME`` in 10.6
minutes while a sign-off run shared the machine: 32 steps passed and none
failed.
The CI of commit 05beb24 (release 2.0's record) ran from a clean clone
with an empty ``build/`` and an empty ``HOME`` in 9.8 minutes: 31 steps
passed and none failed.
The CI of commit ab9cdcd (the wake redesign, its bench and the release's
flow) ran from a clean clone with an empty ``build/`` and an empty
``HOME`` in 10.3 minutes: 31 steps passed and none failed.
The CI of commit ba87455 (the 1 GHz configurations and their early
checks) ran from a clean clone with an empty ``build/`` and an empty
``HOME`` in 15.8 minutes while sign-off runs shared the machine: 31 steps
passed and none failed.
The CI of commit d6b4b72 (release 1.2's record) ran from a clean clone with
an empty ``build/`` and an empty ``HOME`` in 9.9 minutes: 30 steps passed
and none failed. These included both function runs on the patched RTL and
testbench, the Q1 case on both RTLs, and the LEF comparison's bad case.
The CI target ``make ci`` ran from a clean clone of commit c29142d with an
empty ``build/`` and an empty ``HOME`` in 9.6 minutes on 15 cores, in its
three lanes side by side (``scripts/run_lanes.sh``): 27 steps passed and
none failed. Both function runs passed lock, design, bench, mutants and
coverage, and both early runs passed. The CI of commit 810e14a took 15.0
minutes while a sign-off run shared the machine, and the earlier
single-lane CI of commit b269fb0 took 26 minutes.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run
of each level and is written by the sign-off command's ``--record``
option, which later runs compare against. Overflow is that of global
routing after repair, and DRC the detailed
router's count at its end.

The layout pictures here are drawn from the routed DEFs. ``make pictures``
draws ``slice_routed.png`` and ``top_routed.png``, the whole layout of each
level. ``make readme-picture`` draws ``engine_units.png``, which the README
shows: the slices placed into the top level with their cells coloured by
unit, the SRAMs and the clock trees of both levels. The copies here come
from the routed slice of commit 393453d and the routed top level of commit
e1c3b59.
