Integration notes
=================

The engine ``dcoh`` is delivered to chip integration as one hard macro for
the ASAP7 kit. The accelerator places two copies, one for each coherent
host link. Each copy sits between its host link at the left edge, the
device fabric at the top edge and two memory ports at the bottom edge. Its
function at the ports is specified in Interface specification, and its
layout in Physical design. Inside, the slice ``dcoh_slice`` is hardened
once and placed eight times about the spine, and its own views are handed
over beside the engine's for integration work that looks into the macro.

The engine is sold at two speed grades from the same views: 850 MHz and
1 GHz. The sign-off state of release 2.4 is given in the README and in
section Status.

Hand-off views
--------------

``make handoff`` writes the files below into ``build/handoff/``, from the
routed databases of both levels that the sign-off runs also read, and then
runs the view check (``make check-views``, Project checks), which also
requires every mode file of the four sign-off configurations in ``sdc/``. It rebuilds any
level whose inputs have changed. Every Liberty view is written in a layout
session that has its corner alone, from the functional constraints without
the port drivers, so that no driving cell is counted into the arcs of the
clock pins. The corners are SS at 0.63 V and 100 C (slow), TT at 0.70 V and
25 C (typical) and FF at 0.77 V and 0 C (fast).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - make target
   * - ``gds/dcoh.gds``
     - layout of the engine with the eight slices merged in
     -
     - ``final-top``
   * - ``gds/dcoh_slice.gds``
     - layout of the slice
     -
     - ``route-slice``
   * - ``lef/dcoh.lef``
     - abstract of the engine: signal pins on M6 and M7, supply pins on M9,
       M1 to M9 blocked over the whole die
     -
     - ``views-top``
   * - ``lef/dcoh_slice.lef``
     - abstract of the slice: signal pins on M5 and M4, supply pins on M5,
       M1 to M5 blocked over the whole outline
     -
     - ``views-slice``
   * - ``lib/dcoh_slow.lib``, ``lib/dcoh_typical.lib``,
       ``lib/dcoh_fast.lib``
     - timing model of the engine, with the slices' views inside
     - one corner each, mode ``func``
     - ``views-top``
   * - ``lib/dcoh_slice_slow.lib``, ``lib/dcoh_slice_typical.lib``,
       ``lib/dcoh_slice_fast.lib``
     - timing model of the slice, the one that the top level was placed,
       built and timed with
     - one corner each, mode ``func``
     - ``views-slice``
   * - ``netlist/dcoh.v``
     - routed netlist of the top level with its scan chains and lockup
       latches, with eight instances of ``dcoh_slice``
     -
     - ``final-top``
   * - ``netlist/dcoh_slice.v``
     - routed netlist of the slice with its scan chains and lockup latches
     -
     - ``route-slice``
   * - ``spef/dcoh_typical.spef``, ``spef/dcoh_slice_typical.spef``
     - parasitics written by the layout flow's final report
     - typical
     - ``final-top``, ``route-slice``
   * - ``spef/dcoh_slow.spef``, ``spef/dcoh_fast.spef``,
       ``spef/dcoh_slice_slow.spef``, ``spef/dcoh_slice_fast.spef``
     - parasitics written by the sign-off command's extraction (OpenROAD)
     - slow, fast
     - ``signoff-top``, ``signoff-slice``
   * - ``sdc/dcoh_func.sdc``, ``sdc/dcoh_1ghz_func.sdc``
     - functional constraints of the engine at 850 MHz and at 1 GHz
     - ``func``
     - ``handoff``
   * - ``sdc/dcoh_shift.sdc``
     - scan shift constraints of the engine, both grades
     - ``shift``
     - ``handoff``
   * - ``sdc/dcoh_slice_func.sdc``, ``sdc/dcoh_slice_1ghz_func.sdc``
     - functional constraints of the slice at 850 MHz and at 1 GHz
     - ``func``
     - ``handoff``
   * - ``sdc/dcoh_slice_shift.sdc``
     - scan shift constraints of the slice, both grades
     - ``shift``
     - ``handoff``
   * - ``sdc/dcoh.sdc``, ``sdc/dcoh_slice.sdc``
     - the body that each mode file sources
     - both modes
     - ``handoff``

The kit has one set of extraction rules. The sign-off command extracts
each level once with them and its own via resistances, and writes that
extraction for every corner, so the slow and fast files of a level hold
the same parasitics. The flow's own extraction gives the typical file. When
no whole sign-off run has left the slow and fast files in
``build/signoff/NAME/parasitics``, or they are older than the layout,
``make handoff`` runs the sign-off command's parasitics check alone to
write them (``SLICE_EXTRACTION`` and ``TOP_EXTRACTION`` name other
folders).

The SDC files are the committed constraints. A mode file sets the period
and the held test controls and sources its body, which takes every port
budget from the mean clock arrival at the port registers through the
procedure ``at_mean_arrival`` of the sign-off command's ``sdc.tcl``. That
arrival is found only on a built tree, so the layout and its parasitics are
loaded and ``::clock_tree_built`` is set to 1 before the file is read.
Without them the budgets count from the ideal clock edge.

The least period of each clock pin (``minimum_period``) in a timing view is
the figure of the longest path that the same session times
(``report_clock_min_period``, through ``flow/least_period.tcl``). The
timing model wrote 1,206 ps for the slice's ``clk`` at the slow corner,
where every path of the slice meets 1,094 ps, and the engine's period
check at the slice pins failed on it.

Slice
-----

The slice is 160.92 x 160.416 um. Slices 0 to 3 form the top row in R0
with their pin edge down, and slices 4 to 7 the bottom row in R180 with
their pin edge up, so that every slice faces the spine. Slice ``i`` stands
in column ``i mod 4``, at the column positions of Physical design, section
Outline, which keep its pins on the top level's tracks in both
orientations. ``slice_id`` is tied to the slice's number at the top level.

Every port is registered next to its pin. The budgets below count from the
mean clock arrival at the slice's registers. An input may not change until
30 ps after that arrival, and an output has no hold requirement of its
own. The spine meets the 30 ps with registers clocked up to 10 ps after
the slices' latest register (launch) or before their earliest (capture),
and with hold buffers where that is not enough (Physical design, section
Budget). Places are along the edge from the left end in R0,
and every lower-edge pin is 0.144 um from its neighbours.

.. list-table:: Slice ports, budgets and pins
   :header-rows: 1

   * - group
     - ports, direction
     - clock
     - input or output delay, max (ps)
     - hold budget (ps)
     - edge, layer
     - place (um)
   * - ``hreq_``
     - ``valid``, ``data[95:0]`` in, ``credit`` out
     - ``clk``
     - 470
     - 30 at the inputs
     - lower, M5
     - 41.71 to 55.70
   * - ``dreq_``
     - ``valid``, ``data[95:0]`` in, ``credit`` out
     - ``clk``
     - 470
     - 30 at the inputs
     - lower, M5
     - 55.97 to 69.96
   * - ``flip_cmd_``
     - ``valid``, ``data[29:0]`` in
     - ``clk``
     - 470
     - 30
     - lower, M5
     - 70.22 to 74.57
   * - ``flip_req_``
     - ``valid``, ``data[25:0]`` out, ``ready`` in
     - ``clk``
     - 470
     - 30 at ``ready``
     - lower, M5
     - 74.83 to 78.74
   * - ``flip_done_``
     - ``valid``, ``data[2:0]`` out
     - ``clk``
     - 470
     - 0
     - lower, M5
     - 78.86 to 79.32
   * - ``scan_``
     - ``en``, ``mode``, ``in[8:0]`` in, ``out[8:0]`` out
     - ``clk`` (chains 0 to 7, inputs on the falling edge), ``ring_clk``
       (chain 8)
     - 235.2 for chains 0 to 7, 2,000 for chain 8 and in ``shift``, 470
       for ``scan_en``
     - 0, 30 at ``scan_en``
     - lower, M5
     - 80.59 to 83.35
   * - ``birsp_``
     - ``valid``, ``data[39:0]`` in
     - ``clk``
     - 470
     - 30
     - lower, M5
     - 83.62 to 89.40
   * - ``bisnp_``
     - ``valid``, ``data[71:0]`` out, ``ready`` in
     - ``clk``
     - 470
     - 30 at ``ready``
     - lower, M5
     - 89.52 to 100.06
   * - ``rsp_``
     - ``valid``, ``data[64:0]`` out, ``ready`` in
     - ``clk``
     - 470
     - 30 at ``ready``
     - lower, M5
     - 100.32 to 109.85
   * - ``ord_``
     - ``valid``, ``data[95:0]`` out, ``ready`` in
     - ``clk``
     - 470
     - 30 at ``ready``
     - lower, M5
     - 110.11 to 124.10
   * - ``ring_``
     - ``in[15:0]`` in, ``out[15:0]`` out
     - ``ring_clk``
     - 4,000
     - 0
     - ``ring_in`` left and ``ring_out`` right, M4
     - 3.98 to 6.89 above the pin edge, 0.192 apart

``fatal`` is an output on ``clk`` with 470 ps, at 124.22 um. ``slice_id``
has 100 ps, since its outside part is a tie cell. ``clk`` is an M5 bar of
0.024 x 1.0 um at the centre of the slice (80.46, 80.208 um in R0), fed from
the top level's tree over the slice, and ``rst_n``, ``ring_rst_n`` and
``ring_clk`` are on the lower edge near its centre. ``rst_n`` and ``ring_rst_n`` are bounded by
one period of their own clock and have no hold check.

The slice's timing views give the latency from its ``clk`` pin to its
registers and SRAMs as their clock tree paths. The figures below are those
paths at a clock transition of 0 ps and before the OCV derate, which the
level that reads the view applies. The routed slice timed alone gives the
same figures (``make check-views``). The SRAMs are sinks of the same tree,
balanced to the mean register arrival, and the latest sinks are the
registers of the raw read data behind their copied clock gates. The SRAMs'
clock pin load comes from their typical-only model, so every figure is an
estimate.

.. list-table:: Slice clock latency, make handoff at commit afa8390 (ps, estimates)
   :header-rows: 1

   * - corner
     - ``clk``, earliest to latest
     - ``ring_clk``, earliest to latest
   * - slow
     - 150.1 to 209.3
     - 59.4 to 66.9
   * - typical
     - 116.5 to 165.0
     - 46.4 to 52.3
   * - fast
     - 98.1 to 141.1
     - 39.8 to 44.6

Of the 3% static drop allowed on each rail, the slice takes 0.6% and the
top level 2.4%. The slice's supply pins are its upright M5 straps (0.12 um
wide, every 5.4 um). Its drop analysis is fed only where the top level's
M6 straps cross them, at 510 points on ``VDD`` and 480 on ``VSS``
(``signoff/dcoh_slice.sources.toml``, written by ``make ir-sources``), so
a top level that places the slice must join its straps at those points or
closer together, alike for R0 and R180.

Clocks and resets
-----------------

``clk`` enters on M6 at the left edge, 1.5 um above the lower-left corner,
from the chip's clock generator. A trunk runs up the left margin and along
the spine to the root of the H-tree, which reaches the eight slice ``clk``
pins and four spine taps at equal depth. ``ring_clk`` enters at the left
edge, runs at 10 ns in both modes, is asynchronous to ``clk`` and has a
tree of its own to the eight slices and the spine's ring registers.

.. list-table:: Clock latency from the engine's pins, make handoff and make clock-figures at commit afa8390 (ps)
   :header-rows: 1

   * - item
     - slow
     - typical
     - fast
   * - ``clk`` pin to the slice taps
     - 309.8 to 315.7
     -
     - 235.7 to 240.6
   * - spread across the slice taps (limit 25)
     - 5.9
     -
     - 4.9
   * - ``clk`` pin to registers and SRAMs, engine's timing view
     - 440.9 to 519.4
     - 357.3 to 428.1
     - 307.6 to 379.4
   * - ``ring_clk`` pin to registers, engine's timing view
     - 314.6 to 335.3
     - 242.3 to 263.7
     - 201.2 to 223.2

The tap figures come from ``make clock-figures`` on the layouts of that
commit, with the sign-off command's extraction and the 5% OCV derate, each
tap taken midway between its early and late arrival. That run times the
slow and fast corners only. It puts the latest late arrival at a register
or SRAM at 570.2 ps at the slow corner and 416.2 ps at the fast one, both
at the raw read data registers of ``u_slice0``, with a skew of 59.0 ps and
60.8 ps. These rest on the SRAMs' typical-only model and are estimates.

The timing views' figures are clock tree paths at a clock transition of
0 ps and before the OCV derate, like the slice's. They rest on the SRAMs'
typical-only model inside the slices and are estimates. The latest late
arrival at the slow corner is 29.8 ps under the specification's insertion
limit of 600 ps.

``rst_n`` and ``ring_rst_n`` enter at the left edge. Each is asserted
asynchronously and released through a synchronizer in its own domain, in
the spine and in every slice. Their minimum lengths, with both clocks
running, and what a reset of one domain alone does are given in Interface
specification, section Resets. After ``rst_n`` the request ports stay not
ready until every slice has cleared its SRAMs, and ``STATUS.ready`` shows
when that is done. The host link must be reset together with ``rst_n``,
because a reset of ``clk`` alone clears the snoop filter and forgets the
BISnps that were owed. The data ports are idle from the third edge of
``clk`` after ``rst_n`` falls. A transfer at the first two edges is lost in
the reset, so the device fabric, too, must be reset with the engine or hold
its requests for two cycles after ``rst_n`` falls. The reset's path to the
readies and valids takes at most 846.3 ps at the slow corner
(``mem0_req_valid``, ``make flat-timing`` on release 2.1's layouts).

Port budgets
------------

Every port is registered inside the engine, next to its pin, and no
combinational path joins two ports. The budgets below are the outside part
of each path. They count from the mean clock arrival at the engine's port
registers, not from the ``clk`` pin, so the insertion delay inside the
engine is not part of them. Chip integration must clock the registers on
the far side of each port at that same mean arrival, within the skew that
the chip's own timing allows. The timing views include that latency in the
arcs of every port, and the chip's tree is balanced to it. The budgets
assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table:: Engine ports and budgets
   :header-rows: 1

   * - ports
     - edge, layer
     - clock
     - input and output delay, min / max (ps)
   * - ``host_req_*``, ``host_rsp_*``, ``host_bisnp_*``, ``host_birsp_*``
       (host link)
     - left, M6
     - ``clk``
     - 0 / 470
   * - ``dev_req_*``, ``dev_cpl_*`` (device fabric)
     - top, M7, over the channel between columns 1 and 2
     - ``clk``
     - 0 / 640
   * - ``mem0_req_*``
     - bottom, M7, over the channel between columns 0 and 1
     - ``clk``
     - 0 / 530
   * - ``mem1_req_*``
     - bottom, M7, over the channel between columns 2 and 3
     - ``clk``
     - 0 / 530
   * - ``ring_in[15:0]``, ``ring_out[15:0]``
     - left, M6
     - ``ring_clk``
     - 0 / 4,000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - left, M6
     - ``clk``, falling edge for inputs
     - 0 / 235.2 in ``func``, 0 / 2,000 in ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - left, M6
     - ``ring_clk``, falling edge for inputs
     - 0 / 2,000
   * - ``scan_en``
     - left, M6
     - ``clk``
     - 0 / 470
   * - ``rst_n``, ``ring_rst_n``
     - left, M6
     - asynchronous
     - one period of their own clock, no hold check

The same budgets hold in the ``shift`` mode. The pins on the left edge form
one row, 0.128 um apart, centred on the spine. The exact places of all pins
are in ``lef/dcoh.lef``.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.176 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

The engine has nine chains. Chains 0 to 7 (``scan_in[7:0]`` to
``scan_out[7:0]``) are clocked by ``clk`` and chain 8 by ``ring_clk``.
Chain ``n`` runs from ``scan_in[n]`` through chain ``n`` of each slice, from
``u_slice0`` to ``u_slice7``, and then through the spine's flops to
``scan_out[n]``. The slices come first because the RTL chains them that
way, so the netlist's slice scan inputs match the RTL. A lockup latch, open
while the clock is low, ends the segment of each level, nine of them on
each chain, so the chip can also join a chain to the next one on the same
clock. The chain lengths of the routed
netlists are below.

.. list-table:: Scan chains, make scan-shift-top on the routed netlists of commit 7edff60
   :header-rows: 1

   * - chain
     - clock
     - spine flops
     - flops in each slice
     - flops in all
   * - 0 to 7
     - ``clk``
     - 904 or 905
     - 1,401 or 1,402
     - 12,112 to 12,120
   * - 8
     - ``ring_clk``
     - 76
     - 98
     - 860

The flops of the reset synchronizers are not on the chains. In
``scan_mode`` the reset synchronizers pass ``rst_n`` and ``ring_rst_n``
straight through.

Power
-----

The engine has one supply and one ground (``VDD``, ``VSS``). Its power pins
are the M9 fingers of the grid, in bundles of four 1.6 um fingers 4.8 um
apart, 16 um across. VDD and VSS bundles alternate 21.6 um apart, and the
pattern is point-symmetric about the centre of the engine with the rails
swapped. M8 and M9 carry power only and are not used for signals over the
engine. The chip must not route signals on M1 to M7 over the engine.

The chip supplies the engine through bumps on M9, in the pattern for which
the engine's drop was analysed:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pad
     - 16 x 16 um on M9, covering the four fingers of one bundle
   * - columns
     - one on each bundle, 32 in all, the first bundle (VDD) centred
       13.04 um from the left edge
   * - rows
     - 16, 21.6 um apart, centred on the engine, the lowest at 20.39 um
   * - rail
     - a bump on every bundle in every second row, so that VDD and VSS
       form one checkerboard, VDD in the lowest row
   * - bumps
     - 128 VDD and 128 VSS, each rail every 43.2 um in both directions
   * - current
     - 2.7 mA a bump at the typical corner, 0.35 A a rail

Of the 3% static drop allowed per rail, the engine takes 2.4% at its top
level and 0.6% in each slice, measured from these pads. With fewer or
smaller bumps the drop must be analysed again.

Host link
---------

The host link must meet these obligations:

* The host accepts every BISnp without waiting on its own requests or
  responses. A BISnp that waits on a host request can deadlock the engine.
* The host accepts host responses without waiting for a BISnp
  (Interface specification, section Host requests).
* The host answers every BISnp with exactly one BIRsp carrying its tag,
  ``BIRspM`` when it held modified data for the line and ``BIRspI``
  otherwise.
* With ``BIRspM``, the host's data for the line goes to memory under the
  BISnp tag. The engine sends the matching ``MemWrSnoop`` with that tag on
  the line's memory port, and the memory side joins the two.
* A tag can be used again before the ``MemWrSnoop`` of its last ``BIRspM``
  has left the memory port, because a back-invalidate entry is freed once
  its ``MemWrSnoop`` is queued. The memory side joins the data items and
  the ``MemWrSnoop`` requests of one tag first in, first out. Every
  ``MemWrSnoop`` of one tag comes from one slice and leaves on that slice's
  memory port in the order of the ``BIRspM`` responses. Up to 10 of one
  tag can wait in the engine (6 in the slice's ordered-request queue, 2 in
  the merge register of that slice and 2 in the port register), and one
  more ``BIRspM`` of the tag can have been accepted whose ``MemWrSnoop`` is
  not yet queued, so the memory side must hold up to 11 data items of one
  tag.
* The host counts a line as held from the transfer of its grant on
  ``host_rsp``.
* The host link is reset with ``rst_n``.

The engine accepts a BIRsp in every cycle outside reset and the fatal
state, so back-invalidation never waits on the request channels.

Memory ports
------------

Each memory port keeps the order in which it presents ordered requests.
Requests to one line always use the same port and leave it in arrival
order. The order between requests to different lines is free.

Register ring
-------------

The ring is a 16-bit chain on ``ring_clk`` from ``ring_in`` through the
spine and the eight slices to ``ring_out``. The chip's control block
drives ``ring_in`` with packets and reads the answers at ``ring_out``.
Packets, node numbers and registers are given in Interface specification,
section Register ring. To drain the engine, write ``CTRL.quiesce`` and
wait for ``STATUS.idle``. A double error sets ``STATUS.fatal``, and only
``rst_n`` clears it.

Spare cells
-----------

Both levels carry spare-cell islands for metal-only ECOs (Physical design,
section Spare cells): 53 islands in the slice, so 424 in the engine's
eight slices, and 51 in the spine, 475 in all. Each island holds two
inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an AOI21, an
OAI21, an AOI22, an XOR2 and a scan flop, with every input on the island's
own tie-low cell and every output open. Their instance names begin with
``spare_``. They are in the hand-off netlists and DEFs as ordinary cells
with no function at the ports, the equivalence and structure checks pass
with them, and they draw only leakage. A fix that uses them changes the
metal and via layers from V1 upward and no base layer, in the engine's
own layout, and the engine's LEF and timing views come out of the ECO's
views step as for any release.

Status
------

Release 2.4 lays both levels out again from RTL in which a slice's ``PEAK``
keeps its value through a reset of ``ring_clk`` alone (Interface
specification, section Resets). Both levels keep spare-cell islands
(section Spare cells), and every port input meets its budget with 10 ps or
more at 1 GHz. The engine's LEF equals release
1.2's (size, pins in order, directions and shapes, ``make
engine-lef-check``), so either grade takes the place of any earlier release
with no change at the chip's level. Every other view is new, and the views
are the same for both grades. Each grade's SDC files are the mode files of
its sign-off configurations (``dcoh_func.sdc`` and ``dcoh_slice_func.sdc``
at 1.176 ns, ``dcoh_1ghz_func.sdc`` and ``dcoh_slice_1ghz_func.sdc`` at
1.000 ns, the shift files for both), all of which are in the hand-off, and
the Liberty views were written from the 1.000 ns constraints.

The engine is signed off at both grades. Its port budgets are those of the
specification and count from the mean clock arrival of the engine's
registers, which the spine's port registers follow at both corners
(Physical design, section Speed grade). The slice's own constraints give
each slice interface an outside budget of at least 40% of the period, or
the spine's measured part where longer (Physical design, section Slice
budgets), so a slice built again to its hand-off constraints keeps the
engine's timing.

Releases 2.3 (commit 08cbb87), 2.2 (commit 2318ae7), 2.1 (commit
3fe8fbf), 2.0 (commit 457865f), 1.2 (commit 5afd593), 1.1 (commit afa8390)
and 1.0 (commit e32684a) stay buildable from their commits, with their
records in ``runs/``.
