Release 1.2
===========

Release 1.2 fixes design review finding Q1 by a functional ECO on release
1.1's routed slice. A request that finds all eight flip request slots of
its slice held now waits for the next start of any slot and asks again,
where release 1.1 waited for the start of slot 0 (Design specification and
Interface specification; Physical design, section Functional ECO). The
RTL and testbench of release 1.1 stay as they were, and the change is
``eco/rtl.patch`` with its test in ``eco/tb.patch``. The top level keeps
release 1.1's layout. The release commit is 5afd593.

The Q1 test
-----------

The Q1 case of ``+test=latency`` (``eco/tb.patch``) fails on release 1.1's
RTL and passes on release 1.2's (run record Q1 test). In CI both runs are
checks of their own, ``make q1-fails-on-release`` and
``make q1-passes-on-eco``.

.. list-table::
   :header-rows: 1

   * - RTL
     - host read of an idle set with all eight slots held (limit 100)
     - result
   * - release 1.1 (``rtl/``)
     - 241 cycles
     - fails, the one failed check of the run
   * - release 1.2 (``rtl/`` with ``eco/rtl.patch``)
     - 88 cycles
     - passes

The pipeline model checks the rule with two slots (``pipeline_slots``,
588,444 states, 49 s), and with the wait for slot 0 it gives the
counterexample (``pipeline_any_start``), as Protocol models describes.

The ECO
-------

The release run below ran the stages of ``eco.mk`` on release 1.1's routed
slice as it rebuilt it from a clean clone. The router took on the new
logic and reported::

   [INFO ECO-0020] Of 47940 inputs of registers, blocks and output ports 3 get another signal. 491 gates of the new netlist come, 1 signals are mended by a few gates, 105 inputs of gates move. The solver proved 3997 nets equal and gave up on 0.
   [INFO ECO-0023] Of 44093 cells 155 go and 623 come; 52 pins of cells that stay change nets; 1137 nets have other pins.
   [INFO ECO-0033] 43938 of 44093 cells keep their places, 40715 of 41566 nets their wires, and 1002 nets go on from parts of theirs. Run detailed_route.
   ECO start cells moved: 0, resized: 0

Detailed routing ended with no violation. On the router's own extraction
the routed edit missed setup by 4.7 ps, and one round of repair on the
routed layout (two cells sized) left 11.4 ps of setup slack and 6.0 ps of
hold slack, with no hold buffer added. The stock final report then read a
worst setup slack of 5.55 ps at the slow corner.

.. list-table:: The ECO's size, planned and measured
   :header-rows: 1

   * - figure
     - planned (goal)
     - measured (sign-off ``frozen``)
   * - cells added
     - at most 1,030
     - 1,006
   * - cells removed
     - at most 162
     - 155
   * - start cells resized
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 2,708
     - 2,306
   * - registers added
     - 0
     - 0
   * - top level: cells added, removed, moved; nets rerouted
     - 0
     - 0, 0, 0; 0

The 155 removed gates are listed under ``except`` in
``signoff/dcoh_slice_eco.frozen.toml``, written by ``make eco-frozen`` and
checked by ``make eco-frozen-check`` in the release run. The slice's LEF
equals release 1.1's in size, class, pins, their order and their shapes
(``make eco-views``). The top level's final stage, run again on its routed
database with the patched slice's views, wrote a DEF equal to release
1.1's.

.. image:: slice_eco.png

``runs/slice_eco.png`` (``make eco-picture``) shows the patched slice: the
added cells in red, grown by 0.5 um so that single gates show, and the
sites of the removed ones in blue, around the tracker in the middle of the
slice.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
5afd593 with an empty ``build/`` and an empty ``HOME``, on 15 cores with 8
layout threads, in 79.5 minutes. It synthesized and laid out release 1.1's
levels again, ran the ECO on the routed slice and the top level's final
stage, ran the sign-off command on both ECO configurations, the slice first,
and then the project's own checks on the patched layouts. The routed slice
of release 1.1 came out identical to the one that earlier runs of this
release built, and so did the ECO's slice. The sign-off command then ran
with the release bars on the same layouts in the same clone, the slice
first (``signoff run signoff/dcoh_slice_eco.toml --release``, 29.0
minutes, beside the top level's whole run) and then the top level
(``signoff run signoff/dcoh_eco.toml --release``, 46.6 minutes, beside
``make handoff``)::

    SIGNOFF PASS dcoh_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    === signoff-slice-eco passed in 1557 s
    SIGNOFF PASS dcoh_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    === signoff-top-eco passed in 2985 s
    13 passed, 0 failed

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dcoh_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dcoh_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check of the release runs compared each level with the figures
that the whole runs wrote into ``runs/signoff.csv`` (rows
``dcoh_slice_eco`` and ``dcoh_eco``). The lock check had nothing to compare
in the clone, which stands outside the project's folder, as in release
1.1's run; CI runs it in the project's checkout.

Before and after
----------------

"Before" is release 1.1, commit afa8390 (run record Release 1.1), and
"after" is the release run of commit 5afd593 above. Figures that pass
through the SRAMs rest on their typical-only model and are estimates.

.. list-table:: Sign-off figures of each level
   :header-rows: 1

   * - figure
     - slice, 1.1
     - slice, 1.2
     - top, 1.1
     - top, 1.2
   * - setup slack, worst corner and mode (ps)
     - 75.5
     - 26.5
     - 92.7
     - 92.7
   * - hold slack, worst corner and mode (ps)
     - 6.7
     - 6.7
     - 8.2
     - 8.2
   * - power (mW)
     - 30.81
     - 30.77
     - 253.73
     - 253.33
   * - cell area (um2)
     - 7,230.8
     - 7,302.0
     - 4,801.0
     - 4,801.0
   * - cells after synthesis
     - 32,844
     - 33,834
     - 20,597
     - 20,597
   * - wire length (um)
     - 346,225
     - 350,886
     - 755,284
     - 755,284

The top level's power includes the slices, and fell by 0.40 mW with the
slice's new views. Its timing is that of release 1.1, since every slice
port is registered and the ECO changed no port's path.

.. list-table:: Flat timing across both levels, worst slack (ps)
   :header-rows: 1

   * - item
     - 1.1, slow
     - 1.2, slow
     - 1.1, fast
     - 1.2, fast
   * - setup, ``func``
     - 67.2
     - 19.9
     - 169.8
     - 166.7
   * - setup, ``shift``
     - 2,591.2
     - 2,593.6
     - 2,760.7
     - 2,767.6
   * - hold, ``func`` and ``shift``
     - 28.7
     - 28.7
     - 6.7
     - 6.7
   * - hold across every slice edge, ``func``
     - 79.1
     - 79.1
     - 23.3
     - 23.3
   * - hold of every ring segment, ``func``
     - 216.2
     - 216.2
     - 89.2
     - 89.2
   * - reset's path to the data ports, slack
     - 894.3
     - 894.3
     -
     -

The worst flat setup path is the slice's new wake path, from
``u_slice*/u_biq.state[18]`` into ``u_tracker.state[30]``, 19.9 ps as in
the slice alone (``make wake-path`` on the release run's sign-off
extraction; 96.3 ps into ``u_tracker.state[22]`` in release 1.1). The
worst slice edge and ring segment kept release 1.1's figures at both
corners, and edge by edge the fast corner's figures moved by at most
0.4 ps, since the ECO touched no port register and no clock net.

.. list-table:: Clock figures from the corner pin (ps)
   :header-rows: 1

   * - figure (limit)
     - 1.1, slow
     - 1.2, slow
     - 1.1, fast
     - 1.2, fast
   * - insertion delay (600)
     - 570.2
     - 570.2
     - 416.2
     - 416.3
   * - skew (100)
     - 59.0
     - 59.0
     - 60.8
     - 60.8
   * - spread across the slice taps (25)
     - 5.9
     - 5.9
     - 4.9
     - 4.9

.. list-table:: The project's own checks
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - ``make hold-buffer-share``
     - slice 3.07%, top 1.97%
     - slice 3.04% (the same 3,411 cells in more area), top 1.97%
   * - ``make slvt-share``
     - engine 3.7% (slice 3.8%, spine 2.9%)
     - engine 4.2% (slice 4.3%, spine 2.9%)
   * - ``make scan-shift-top``
     - nine chains of 12,112 to 12,120 and 860 flops
     - the same chains, 200 of 200 bits on each
   * - ``make xcheck``
     - pass
     - pass, on the patched RTL and its synthesis
   * - ``make count-cells``
     - 356,028 cells, 40 macros
     - 362,836 cells, 40 macros
   * - ``make slice-utilization``
     - 53.97%
     - 54.25%
   * - ``make channel-widths``
     - 11.880 um
     - 11.880 um
   * - ``make ir-drop-sum``
     - ``VDD`` 0.701%, ``VSS`` 0.881%
     - ``VDD`` 0.697% (slice 0.344%, top 0.353%), ``VSS`` 0.880% (slice
       0.359%, top 0.522%)
   * - ``make eco-frozen-check``
     -
     - pass, the 155 listed cells

Every own check passed. The ECO's new repair cells are SLVT in part, so the
slice's SLVT share rose from 3.8% to 4.3%, far under its limit of 35%.

Hand-off
--------

``make handoff`` ran in the same clone after the whole runs and wrote the
views from the patched layouts: the slice's views, netlist, GDS and
parasitics from the ECO, and the engine's views written again against them
from release 1.1's routed top database. Its 26 view checks passed in
25.7 s, and its bad case failed as expected. The slice's abstract has
release 1.1's size (160.920 x 160.416 um) and 601 pins, and its timing
views carry the routed slice's clock latency, 150.1 to 209.3 ps at the
slow corner and 98.1 to 141.2 ps at the fast one, as in release 1.1.

Open
----

- Design review E1: the slice's setup slack fell from 75.5 to 26.5 ps with
  the new wake path. It meets timing at every corner and mode, and the
  change that would win the slack back costs a cycle for each flip start.
- Design review E2: each flip start wakes every request that waits for any
  slot, up to 17 lookups for one start, and the freed slot goes to the
  first request to reach S5, not the oldest. In a case with 40 waiting
  reads the mean grant took 604 cycles against 493 in release 1.1. No
  test of the project covers it.
- The plan's random patterns found 8 of the changed register inputs; the
  rest of the change is read from the RTL (Physical design, section
  Functional ECO). The sign-off command's ``equiv`` proves the ECO's netlist
  equal to the patched synthesis, and ``rtl`` compares it with the patched
  RTL, 2,177 of 34,862 points resting on random cycles.
- The pipeline model's slot runs leave out device requests and evictions
  (Protocol models).
