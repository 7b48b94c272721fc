Release 2.2
===========

Release 2.2 puts spare cells into both levels for metal-only ECOs, makes
room for them in the slice's outline, and takes every 1 GHz port input to
10 ps or more of setup and hold in the flat run. Outlines, engine ports,
the engine's LEF and the RTL stay release 2.1's, and no cycle figure
changes. Both levels are built once with ``clk`` at 1.000 ns and signed
off at both grades.

Spare cells
-----------

The islands (Physical design, section Spare cells) are placed after global
placement by ``flow/spares.tcl``. ``make spare-cells`` gives these figures
on the release layouts:

.. list-table:: Spare cells by level
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - tie cells
     - share of placed standard cells
     - farthest cell from a spare of each kind
   * - ``dcoh_slice`` (each of eight)
     - 50
     - 700
     - 50
     - 1.70% of 41,200
     - 19.51 um (``xor2``), reach 20 um
   * - ``dcoh`` (spine)
     - 48
     - 672
     - 48
     - 2.20% of 30,529
     - 41.94 um (``or2``), reach 50 um
   * - engine
     - 448
     - 6,272
     - 448
     -
     -

Each island holds two of ``inv``, ``nand2`` and ``nor2`` and one of
``buf``, ``and2``, ``or2``, ``aoi21``, ``oai21``, ``aoi22``, ``xor2`` and
``dff``, so a level's count of a kind is its islands or twice that. The
top level's three trunk buffers stand in the channels between the rows of
slices, with no logic near, and are left out of the reach.

.. list-table:: Islands within reach of each unit's named cells
   :header-rows: 1

   * - level
     - unit
     - named cells
     - islands in reach
   * - slice (20 um)
     - ``u_tracker``
     - 2,895
     - 27
   * -
     - ``u_flip``
     - 1,807
     - 23
   * -
     - ``u_s1``, ``u_lookup``, ``u_write_buffer``
     - 122, 2,136, 1,401
     - 20, 42, 33
   * -
     - ``u_lanes``, ``u_ord``, ``u_rsp``, ``u_biq``, ``u_regs``
     - 1,866, 610, 503, 809, 216
     - 15, 8, 8, 12, 9
   * - spine (50 um)
     - ``u_ingress``
     - 414
     - 19
   * -
     - ``u_bi_merge``, ``u_rsp_merge``, ``u_mem0_merge``, ``u_mem1_merge``
     - 1,204, 2,094, 1,017, 1,017
     - 34, 14, 13, 13
   * -
     - ``u_spine_regs``, ``u_flip_seq``
     - 112, 845
     - 3, 23

Synthesis keeps unit names on registers, clock gates and macros only, so
these count the islands within reach of any of a unit's registers. The
first layout laid the raster 3 um inside the reach and had 69 islands in
the slice (2.30%) and 50 in the spine, with the slice at 55.33%. Laid 1 um
inside, the slice has 50 and its farthest cell is 19.5 um from a spare.

Room in the slice
-----------------

``make cell-classes`` on release 2.1's layouts (clean clone of 3fe8fbf) and
on release 2.2's:

.. list-table:: Slice cell area by class (um2, one slice)
   :header-rows: 1

   * - class
     - release 2.1
     - release 2.2
   * - synthesized logic
     - 2,414.4
     - 2,421.0
   * - registers
     - 4,175.1
     - 4,172.1
   * - clock tree and gate copies
     - 314.7
     - 310.7
   * - hold buffers
     - 218.3 (3,396 cells)
     - 137.3 (2,033 cells)
   * - repair buffers
     - 301.9 (3,654 cells)
     - 284.8 (3,607 cells)
   * - port buffers
     - 36.9
     - 35.5
   * - tie cells and lockup latches
     - 10.2
     - 10.2
   * - spares
     - 0
     - 83.8 (750 cells)
   * - taps
     - 97.8
     - 97.8
   * - total
     - 7,569.3
     - 7,553.3
   * - utilization (cells, taps and SRAMs over 25,290.5 um2)
     - 54.92%
     - 54.86%

What was beyond need was hold padding. The layout tool's hold repair
pads ends that meet its margin: on the first layout with spares it found
113 ends short of the 8 ps margin at global route and put 1,530 buffers on
the slice, most of them on scan shift paths that already met hold, and
with a margin of 4 ps it still padded to about 7 ps. Each change was judged
on the first layout's placement, slice alone, on the flow's extraction:

.. list-table:: Slice utilization by change, on the first layout's placement
   :header-rows: 1

   * - change
     - utilization
     - hold buffers
   * - none (69 islands, hold margin 8 ps, padding on)
     - 55.35%
     - 2,838
   * - hold margin 4 ps
     - 55.26%
     - 2,646
   * - repair's slew and load margins 20% and 10% (from 30% and 20%)
     - 55.36%
     -
   * - setup slack beyond the margin given back as area
     - 55.28%
     -
   * - hold padding only at ends that miss, margin 8 ps
     - 54.98%
     - 1,359
   * - the same, margin 3 ps
     - 54.89%
     - 831

The release takes padding at missed ends only and slack given back, at the
8 ps margin, and the raster 1 um inside the reach. The slice's sign-off
read hold 2 ps under the flow's margin (5.8 ps), so 3 ps would have left
about 1 ps. Power recovery at global route stops in the stock flow with two
corners loaded (``report_power`` wants one scene), and in the tree hook it
kept no move. The hold cells left are sized to need: 336 of the 356
``HB4xp67`` stand in chains to the SRAMs' data inputs, which need about
50 ps of hold. The slice is at 54.86%, within 53% to 55% but short of the
54% aimed at: registers and synthesized logic are 87% of its cell area.

Port inputs at 1 GHz
--------------------

The top level takes layout 9's settings of release 2.1 (``HB3xp67`` and
``HB4xp67`` barred, port margins of 25 ps setup and 10 ps hold), and its
tree hook now marks each input's own buffer dont_touch once the buffers
are back after repair, so that the routed design's repair can no longer
take one out (release 2.1's layout 9 lost ``host_bisnp_ready``'s). The
sign-off's ``electrical`` check passed on every port of the release
layouts.

The flow's extraction and the sign-off's were compared on these paths on
the release layouts (``make port-clocks`` on each, flat, at 1.000 ns):

.. list-table:: Port inputs at 1.000 ns, least slack by group, sign-off / flow extraction (ps)
   :header-rows: 1

   * - group
     - ends
     - setup, slow corner
     - hold, fast corner
     - sign-off less flow, each end, setup
     - sign-off less flow, each end, hold
   * - device ingress
     - 209
     - 26.6 / 25.5
     - 16.7 / 17.3
     - -6.8 to +8.7
     - -4.3 to +4.7
   * - ``dev_cpl_ready``
     - 8
     - 40.1 / 39.9
     - 16.2 / 16.7
     - -2.9 to +1.8
     - -1.5 to +1.8
   * - memory readies
     - 22
     - 34.7 / 34.7
     - 35.9 / 35.2
     - -4.2 to +0.9
     - -1.9 to +1.9
   * - host inputs
     - 380
     - 87.5 / 87.9
     - 32.2 / 33.5
     - -9.3 to +22.6
     - -11.0 to +5.5

Every port input has at least 26.6 ps of setup and 16.2 ps of hold on the
sign-off extraction, against the 10 ps aimed at. At each group's worst end
the two extractions agree within 1.3 ps, and at any single end the
sign-off's reads at most 9.3 ps less setup and 11.0 ps less hold than the
flow's, both at host inputs with over 30 ps in hand. On the device ingress
the sign-off's reads at most 6.8 ps less setup and 4.3 ps less hold, inside
the 10 ps that the setup margin keeps for the extraction. No ECO on the
routed top level was needed. The spine's mean clock arrival is 3.8 ps
before the engine's at the slow corner and 6.2 ps at the fast one, and the
device ingress registers 3.3 ps before the engine's mean at the slow
corner (``make port-clocks``).

Slice budgets
-------------

On the first layout with spares, ``make edge-budgets`` failed at two pins:
``u_slice7/rsp_data[64]``, the one ``rsp_data`` bit that reaches the
back-invalidate merge's count, where the spine took 691.7 ps against its
budget of 670, and ``u_slice2/rsp_valid``, 0.8 ps over. The flat run had
107.1 and 62.7 ps there. The top level's repair had left an ``HB1xp67`` of
86 ps and two ``BUFx2`` on the first path, where release 2.1's layout had
an ``INVx5`` and an ``INVx6``: the top level's own constraints gave the
path 105 ps of slack, and the repair sizes such paths for area. The view
step now writes the slice's own slack at each data pin, and the top
level's tree hook gives each path from a slice output that much less time
and 10 ps more (Physical design, section Slice budgets). On the next
layout every interface passed; on the release layouts every interface's
spine part is at least 50.5 ps inside its budget.

Sign-off
--------

The release layouts were built from a clean clone of commit 9ce703a, with
the lock beside it, by ``make route-slice views-slice
final-top views-top`` (the build step of ``make signoff``) in 163 s on 8
layout threads. The routed DEFs' SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/flow/slice/final/dcoh_slice.def``
     - ``888ade15ce5f7880fb36f320ae6f3e95559d43191c7541526aed40a361352491``
   * - ``build/flow/top/final/dcoh.def``
     - ``900de9a07a90b61baddf73c3e34d452a84372f270d65b9bca33a7d7a493c3f13``

A second build of 9ce703a in another clean clone, at the same thread
count, wrote the same two DEFs (the same sums), so a later metal-only ECO
can start from a database that the commit rebuilds. Its routed netlists
have the same sums as well. Its GDS files differ from the first build's
byte for byte but are equal as layouts at both levels (KLayout's
``LayoutDiff``).

1. ``dcoh_slice`` and ``dcoh_slice_1ghz`` ran with ``--record`` on the
   checks that give the main figures (``bench``, ``size``, ``placement``,
   ``routing``, ``power``, ``slack``, ``exceptions``, ``constrained``), and
   the records were committed (5041615).
2. Both slice configurations ran with ``--release`` side by side in 19
   minutes::

      SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS dcoh_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. ``dcoh`` and ``dcoh_1ghz`` ran with ``--record`` on the same checks and
   ``levels``, and the records were committed (2318ae7). A first record
   run of the top level, before the slices' release runs, failed
   ``levels`` (no run of the slice's own had judged its GDS) and gave the
   engine's power without the slices (7.69 mW); its records were not
   committed.
4. Both top-level configurations ran with ``--release`` side by side in 35
   minutes::

      SIGNOFF PASS dcoh: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS dcoh_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   ``lock`` passed in all four (3 of 3 items), since the clone has the
   lock beside it, and ``record`` passed against the committed records.
5. The own checks of ``make signoff`` (``SIGNOFF_CHECKS``) ran on the same
   layouts in 12 minutes: 15 passed and none failed, ``flat-timing-1ghz``,
   ``edge-budgets`` and ``spare-cells`` among them. The flat run at
   1.000 ns::

      flat timing, corner slow, mode func_1ghz, clocks propagated
      setup  WNS      26.6 ps  TNS         0.0 ps  failing endpoints 0
      hold   WNS      20.6 ps  TNS         0.0 ps  failing endpoints 0
      flat timing, corner fast, mode func_1ghz, clocks propagated
      setup  WNS     139.4 ps  TNS         0.0 ps  failing endpoints 0
      hold   WNS       5.8 ps  TNS         0.0 ps  failing endpoints 0
6. ``make port-clocks`` ran on the sign-off extraction and on the flow's.
7. ``make handoff`` in the clone, on the same layouts, gave 26 view checks
   passing, the bad case failing as expected, and the engine's LEF equal
   to release 1.2's (698 pins in order, 824 pin shapes).

Release 2.2 is commit 2318ae7: 9ce703a with both levels' records and the
layout tool's notes, and no change to a file that the layout reads.

Before and after
----------------

.. list-table:: Release 2.1 (commit 3fe8fbf) against release 2.2, 850 MHz / 1 GHz
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - spare cells, slice / spine
     - none
     - 50 islands, 700 cells (1.70%) / 48 islands, 672 cells (2.20%)
   * - slice setup / hold (sign-off)
     - +143.7 / +51.3 ps, hold +7.7 ps
     - +142.3 / +44.9 ps, hold +5.8 ps
   * - top setup / hold (sign-off)
     - +124.0 / +6.6 ps, hold +7.6 ps
     - +147.9 / +29.4 ps, hold +6.2 ps
   * - flat setup, slow corner, functional mode
     - +127.5 / +2.5 ps
     - +144.5 / +26.6 ps
   * - flat hold, fast corner
     - +7.6 ps
     - +5.8 ps
   * - port inputs at 1.000 ns, flat, setup / hold: device ingress,
       ``dev_cpl_ready``, memory readies, host inputs
     - 2.5 / 15.1, 13.5 / 28.5, 4.7 / 28.5, 36.5 / 33.7 ps
     - 26.6 / 16.7, 40.1 / 16.2, 34.7 / 35.9, 87.5 / 32.2 ps
   * - spine's mean against the engine's, slow / fast
     - -3.9 / -4.4 ps
     - -3.8 / -6.2 ps
   * - slice edges and ring segments, hold at the fast corner
     - +29.3 / +89.3 ps
     - +27.6 / +88.0 ps
   * - slice budgets (spine's part within the budget)
     - every interface, at least 62.2 ps inside
     - every interface, at least 50.5 ps inside (``flip_req_ready``)
   * - insertion delay (slow / fast)
     - 561.0 / 403.3 ps
     - 568.9 / 413.8 ps
   * - skew (slow / fast)
     - 44.6 / 33.3 ps
     - 52.0 / 42.8 ps
   * - tap spread (slow / fast)
     - 9.1 / 8.7 ps
     - 7.7 / 7.3 ps
   * - hold-buffer share, slice / top
     - 2.92% / 2.44%
     - 1.84% / 2.52%
   * - SLVT share of the engine
     - 6.9%
     - 8.7% (slice 8.0%, spine 15.5%)
   * - cells synthesized, slice / spine
     - 34,032 / 20,184
     - 34,032 / 20,184
   * - cells after routing, engine
     - 370,114
     - 366,849
   * - slice utilization
     - 54.92%
     - 54.86%
   * - IR sum VDD / VSS at 850 MHz power
     - 0.903% / 0.897%
     - 0.911% / 0.881% (slice 0.337% and 0.354%, top 0.574% and 0.528%)
   * - IR sum VDD / VSS at 1 GHz power
     - 1.051% / 1.047%
     - 1.065% / 1.035% (slice 0.397% and 0.416%, top 0.668% and 0.619%)
   * - power, slice / engine (estimate)
     - 31.78 / 262.07 mW and 37.17 / 306.40 mW
     - 31.77 / 261.87 mW and 37.16 / 306.16 mW
   * - reset to the readies and valids, slow corner
     - at most 846.3 ps
     - at most 982.7 ps (``mem0_req_valid``, 839.3 ps inside)

The figures of both releases come from the sign-off extraction of their
release layouts. The slices' figures at 850 MHz and at 1 GHz are given in
that order where two stand in one cell. The slice's 1 GHz setup slack fell
by 6.4 ps, since its setup repair now gives slack beyond its margin back
as area, and its hold slack by 1.9 ps, since hold repair no longer pads
ends that meet the 8 ps margin.

Not met, and not checked
------------------------

- The slice is at 54.86%, within 53% to 55% but not at the 54% aimed at.
  A further 217 um2 would be needed, more than all the hold buffers left
  (137.3 um2), and registers and synthesized logic are 87% of the cell
  area. Repair buffers (284.8 um2) were not taken apart one by one.
- Spares serve fixes of tens of gates. Neither release 1.2's Q1 fix as
  synthesized (623 cells) nor design review E2's fix (96 flops or more)
  would fit; E2 is not made, and no test covers it. The hand mapping of
  Q1 onto spares (about 70 cells) is an estimate that was not run through
  an ECO, and no metal-only ECO has been run on these layouts.
- The slice's hold slack is 5.8 ps in its own sign-off and in the flat
  run, 1.9 ps less than release 2.1's.
- The second build's GDS files were compared as layouts, not byte for
  byte, since their bytes differ.
- The spare flops are not on any scan chain until an ECO clocks them, and
  the chain checks leave out unclocked spare flops by name and clock.
- The slice bench ``tests/bench/dcoh_wake_tb.sv`` is an extra bench, which
  the sign-off command does not count in a release run. It ran in CI's
  function run of the slice.
