Release 1.1
===========

Release 1.1 changes the clock tree of release 1.0 and nothing else of the
design: the slice's tree is built from SLVT buffers and SLVT clock gates in
place of LVT ones (commit 412edd5, Physical design, section Clocking). The
function, the outline, the slice floorplan and the pins are those of
release 1.0. The release commit is afa8390, which also records the
sign-off figures of the new layouts.

Before and after
----------------

"Before" is release 1.0, rebuilt from commit e32684a, and "after" is
commit afa8390. Both levels were built by the flow, extracted by the
sign-off command (``signoff run ... --only parasitics`` for release 1.0,
the whole runs for release 1.1), and measured by ``make clock-figures`` and
``make flat-timing`` with the 5% OCV derate. The rebuild of release 1.0
gave the figures of its record again (run record Whole sign-off runs), and
the flat run of commit afa8390 ran with the reset-to-port section that
commit aa94fdd added. Figures that pass through the SRAMs rest on their
typical-only model and are estimates.

.. list-table:: Clock figures (ps)
   :header-rows: 1

   * - figure
     - release 1.0, slow
     - release 1.1, slow
     - release 1.0, fast
     - release 1.1, fast
   * - insertion delay (limit 600)
     - 606.0
     - 570.2
     - 434.0
     - 416.2
   * - skew (limit 100)
     - 63.3
     - 59.0
     - 61.9
     - 60.8
   * - spread across the slice taps (limit 25)
     - 4.0
     - 5.9
     - 3.7
     - 4.9
   * - corner pin to the slice taps
     - 310.7 to 314.7
     - 309.8 to 315.7
     - 236.6 to 240.4
     - 235.7 to 240.6
   * - slice ``clk`` pin to its registers, timing view (no derate)
     - 185.2 to 243.1
     - 150.1 to 209.3
     - 113.8 to 158.0
     - 98.1 to 141.1

The latest sink of release 1.1 is ``u_slice0/u_lookup.u_raw.q[232]`` at
the slow corner and ``q[221]`` of the same register at the fast one. In
release 1.0 it was a spine register of ``u_mem0_merge``, clocked late for
hold at the slice edge. The slice's typical-corner range is 116.5 to
165.0 ps (139.9 to 188.4 ps before).

The tap spread grew by 1.9 ps at the slow corner. The trunk and H-tree
are placed as before, but the top level was placed and routed again with
the new slice views, and the left branch's net now carries 28.3 fF against
25.1 fF on the right (``clk_branch_0`` and ``clk_branch_1``), so columns 0
and 1 come 5.9 ps after column 3. The spread stays within its budget of
10 ps.

.. list-table:: Latest slice register, stage by stage, slow corner, late arrivals with the derate (ps)
   :header-rows: 1

   * - stage, release 1.0 (``u_slice0/u_lookup.u_raw.q[185]``)
     - delay
     - arrival
     - stage, release 1.1 (``u_slice0/u_lookup.u_raw.q[221]``)
     - delay
     - arrival
   * - port and three trunk stages
     - 137.5
     - 137.5
     - port and three trunk stages
     - 138.4
     - 138.4
   * - ``clk_root``, ``BUFx24``, 50.4 fF
     - 71.0
     - 208.5
     - ``clk_root``, ``BUFx24``, 52.2 fF
     - 68.7
     - 207.2
   * - ``clk_branch_0``, 28.6 fF
     - 65.1
     - 273.6
     - ``clk_branch_0``, 28.3 fF
     - 67.6
     - 274.7
   * - ``clk_column_0`` and the slice tap
     - 61.3
     - 334.9
     - ``clk_column_0`` and the slice tap
     - 61.3
     - 336.0
   * - ``clkbuf_0_clk``, LVT ``BUFx12f``
     - 36.9
     - 371.8
     - ``clkbuf_0_clk``, SLVT ``BUFx8``
     - 41.9
     - 377.9
   * - two LVT levels, the second a ``BUFx8`` driving 3.3 fF
     - 85.5
     - 457.3
     - three SLVT levels
     - 84.9
     - 462.8
   * - two LVT leaf buffers
     - 61.2
     - 518.5
     - one SLVT leaf buffer, 2.2 fF
     - 20.9
     - 483.7
   * - LVT gate copy, 1.3 fF, after 21 ps of wire
     - 54.4
     - 572.8
     - SLVT gate copy, 2.4 fF
     - 18.4
     - 502.1
   * - LVT ``BUFx6f`` to 24 registers, and the wire
     - 32.3
     - 605.1
     - SLVT ``BUFx12f``, then a ``BUFx6f`` with 1.5 fF at the end of a
       long wire, and the wire
     - 67.7
     - 569.8

The rows above the slice tap come from the unchanged trunk and H-tree,
which take 335 ps, 59% of the insertion delay. Its slowest stages are
``clk_root`` and ``clk_branch_0``, each driving 172.8 um of the least
width, which only wider wires would speed up (Physical design, section Top
level). Inside the slice the LVT tree had two stages slow for their load: a
``BUFx8`` driving 3.3 fF in 47.9 ps at the end of a long wire, and the gate
copy that took 54.4 ps for 1.3 fF behind 21 ps of wire. In the SLVT tree the
gate copy hangs from a leaf buffer next to it, and the slowest stage for its
load is the last ``BUFx6f``, 49.0 ps for 1.5 fF, most of it the wire from
the buffer behind the gate. That stage is where a further change to the
gated branches would start.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - item
     - release 1.0, slow
     - release 1.1, slow
     - release 1.0, fast
     - release 1.1, fast
   * - setup, ``func``
     - 46.6
     - 67.2
     - 154.6
     - 169.8
   * - setup, ``shift``
     - 2,559.9
     - 2,591.2
     - 2,744.7
     - 2,760.7
   * - hold, ``func`` and ``shift``
     - 18.5
     - 28.7
     - 7.6
     - 6.7

.. list-table:: Worst hold across each slice edge, ``func``, fast corner (ps)
   :header-rows: 1

   * - slice
     - into, 1.0
     - into, 1.1
     - out of, 1.0
     - out of, 1.1
   * - ``u_slice0``
     - 25.8
     - 28.1
     - 51.6
     - 59.6
   * - ``u_slice1``
     - 27.7
     - 27.8
     - 41.0
     - 44.6
   * - ``u_slice2``
     - 30.1
     - 28.4
     - 43.0
     - 53.6
   * - ``u_slice3``
     - 47.3
     - 39.2
     - 68.3
     - 75.6
   * - ``u_slice4``
     - 27.6
     - 23.3
     - 97.6
     - 98.4
   * - ``u_slice5``
     - 28.8
     - 28.7
     - 37.2
     - 43.0
   * - ``u_slice6``
     - 39.0
     - 35.1
     - 50.8
     - 59.8
   * - ``u_slice7``
     - 46.9
     - 36.0
     - 35.8
     - 47.7

.. list-table:: Worst hold on the ring segments, ``func``, fast corner (ps)
   :header-rows: 1

   * - segment
     - release 1.0
     - release 1.1
   * - spine to ``u_slice0``
     - 92.6
     - 89.2
   * - ``u_slice0`` to ``u_slice1``
     - 118.0
     - 120.4
   * - ``u_slice1`` to ``u_slice2``
     - 113.5
     - 113.8
   * - ``u_slice2`` to ``u_slice3``
     - 118.9
     - 122.5
   * - ``u_slice3`` to ``u_slice7``
     - 136.6
     - 152.0
   * - ``u_slice7`` to ``u_slice6``
     - 125.4
     - 119.9
   * - ``u_slice6`` to ``u_slice5``
     - 115.9
     - 118.1
   * - ``u_slice5`` to ``u_slice4``
     - 125.3
     - 126.0
   * - ``u_slice4`` to ``ring_out``
     - 97.3
     - 99.4

At the fast corner hold into six of the slices fell, by up to 10.9 ps
(``u_slice7``), and the worst input, into ``u_slice4``, fell from 27.6 to
23.3 ps, 2.5 ps under the worst edge of release 1.0 (25.8 ps into
``u_slice0``). Hold out of every slice rose. The slice's tree in SLVT
shrinks from the slow to the fast corner by a smaller factor than the
spine's LVT trees, so at the fast corner the slices' registers stand later
against the spine's than at the slow corner, which delays the capture of
every path into a slice and the launch of every path out of one. The
boundary groups are padded in steps of about 16 ps against 32 ps of hold
on the global routes, and the routed paths keep at least 23.3 ps, after the
10 ps of hold uncertainty. The ring segments moved by -5.5 to +15.4 ps, the
worst from 92.6 to 89.2 ps, since the slices' ``ring_clk`` trees are now
SLVT as well (59.4 to 66.9 ps at the slow corner, 66.1 to 74.7 ps before)
and the top level's ``ring_clk`` tree was routed again. These losses were
accepted. A higher boundary target would add pads and hold buffers at the
top level to win back a few picoseconds that no check needs.

At the slow corner the worst edge is 79.1 ps out of ``u_slice5`` (85.3 ps
out of the same slice before) and the worst ring segment 216.2 ps (198.4).

.. list-table:: Hold buffers, ``make hold-buffer-share``
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
   * - slice
     - 3,485 cells, 227.3 um2, 3.13%
     - 3,411 cells, 221.9 um2, 3.07%
   * - top
     - 1,891 cells, 112.9 um2, 2.32%
     - 1,582 cells, 94.4 um2, 1.97%

Sign-off figures
----------------

The whole runs at commit 412edd5, whose design and layouts are those of
afa8390, ran at each level with ``--record``, the slice first. They gave
SIGNOFF PASS dcoh_slice (28 passed) and SIGNOFF PASS dcoh (29 passed), and
commit afa8390 records their figures. Against release
1.0 the slice's setup slack is 75.5 ps (98.1), its hold slack 6.7 ps (7.6)
and its power 30.81 mW (30.74). The top level's setup slack is 92.7 ps
(62.3), its hold slack 8.2 ps (8.0) and the engine's power 253.73 mW
(253.66). Both levels' cell areas fell, the slice's from 7,265.8 to
7,230.8 um2 and the top's from 4,862.9 to 4,801.0 um2.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
afa8390 with an empty ``build/``, on 15 cores with 8 layout threads, in
67.6 minutes. It synthesized and laid out both levels, ran the sign-off
command with the release bars on the slice and then on the top, and ran
the project's own checks. The routed DEFs of both levels came out identical
to those of the whole runs above, so every figure of this record holds for
the release run's layouts.

::

    SIGNOFF PASS dcoh_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    === signoff-slice passed in 1607 s
    SIGNOFF PASS dcoh: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    === signoff-top passed in 2365 s
    insertion delay      570.2 ps  limit  600 ps  PASS  u_slice0/u_lookup.u_raw.q[232]$_DFF_P_/CLK
    insertion delay      416.2 ps  limit  600 ps  PASS  u_slice0/u_lookup.u_raw.q[221]$_DFF_P_/CLK
    12 passed, 0 failed

The record check passed at both levels against the figures of commit
afa8390. The lock check had nothing to compare in the clone, which stands
outside the project's folder; the whole runs at commit 412edd5 in the
project's own checkout passed it at both levels.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass; setup WNS +67.2 ps slow and +169.8 ps fast, hold WNS +28.7 ps
       and +6.7 ps, both modes; the reset's path to the data ports at most
       927.7 ps (``mem1_req_valid``), 894.3 ps inside its bound
   * - ``make clock-figures``
     - pass; insertion delay 570.2 ps, skew 59.0 ps, tap spread 5.9 ps at
       the slow corner, and 416.2, 60.8 and 4.9 ps at the fast one
   * - ``make scan-shift-top``
     - pass, nine chains of 12,112 to 12,120 and 860 flops
   * - ``make slice-utilization``
     - pass, 53.97%
   * - ``make channel-widths``
     - pass, 11.880 um
   * - ``make hold-buffer-share``
     - pass, slice 3.07%, top 1.97%
   * - ``make slvt-share``
     - pass, 3.7% of the engine (slice 3.8%, spine 2.9%)
   * - ``make count-cells``
     - pass, 356,028 cells, 40 macros
   * - ``make ir-drop-sum``
     - pass, ``VDD`` 0.701% (slice 0.344%, top 0.357%), ``VSS`` 0.881%
       (slice 0.359%, top 0.522%)
   * - ``make xcheck``
     - pass

``make handoff`` on the layouts of commit afa8390 passed its 26 view
checks, and its bad case failed as expected. ``clock_insertion`` is gone
from ``signoff/pending``, which now holds no open item.
