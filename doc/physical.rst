Physical design
===============

The engine is laid out in two levels. The slice ``dcoh_slice`` is hardened
once and placed eight times, four above and four below a horizontal spine
that holds the top level's own logic. Each slice turns its pin edge towards
the spine, so that every slice-to-spine path is a register beside a slice
pin, a short wire across the spine's edge and a register in the spine.

Both levels are built by the same stages of OpenROAD-flow-scripts, with the
hooks and settings in ``flow/`` and the constraints in ``constraints/``.
Which tool runs each stage is listed in ``tools/README.rst``.

Slice
-----

Outline
~~~~~~~

The slice outline is set from the routed slice's area at a utilization of
54%, where utilization is the area of standard cells, taps and macros over
the core area, fill left out. The standard-cell area grows after synthesis
by the scan flops, by the buffers of placement and by the clock tree, hold
buffers and repair, so the outline was set again once the slice had been
routed (figures of the first routed slice, ``make route-slice``, run record
First routed slice).

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - SRAMs
     - 6,320
     - four ``fakeram_256x128`` of 16.72 x 84.0 um and one
       ``fakeram_256x64`` of 16.72 x 42.0 um
   * - standard cells after synthesis
     - 5,346
     - 31,784 cells with ``TRACKER_ENTRIES`` at 24, at the RTL freeze
   * - standard cells after routing
     - 7,341
     - with scan, 610 um2 of hold buffers, the clock tree and repair
   * - taps
     - 98
     -
   * - core at 54%
     - 25,480
     - 13,759 um2 of cells, taps and macros over 0.54

The core is 158.76 x 159.3 um (2,940 sites by 590 rows), 25,290.5 um2,
inset by 1.08 um in the die at the left, right and bottom and by 1.116 um
at the top. The die is 160.92 x 160.416 um (25,814 um2). Its width is
0.024 um more than a multiple of the M5 pitch of 0.048 um, and its height
is a multiple of it. The top level places the slice in R0 and in R180, and
only with such sizes do the slice's M5 and M4 pins fall on the top level's
tracks in both orientations. The next larger widths that keep this rule
are 0.432 um apart.

SRAMs
~~~~~

The four filter SRAMs stand flush with the top edge of the core in two
facing pairs. All SRAM pins are on the left edge of the macro (M4), so the
left SRAM of each pair is mirrored (MY) and both pin edges face a shared
channel of 20 um. Read data flows down through each channel to the ECC and
compare logic below the pair. The bias SRAM stands at the right edge of the
core, 10.8 um above its lower edge, unmirrored so that its pins face the
logic. Rows are cut 2 um around every SRAM, which keeps cells out of the
halo, and the rows left in each channel are long enough for taps.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower-left corner (um)
   * - ``u_filter_sram0.u_macro``
     - MY
     - 1.08, 71.52
   * - ``u_filter_sram1.u_macro``
     - R0
     - 37.80, 71.52
   * - ``u_filter_sram2.u_macro``
     - MY
     - 102.08, 71.52
   * - ``u_filter_sram3.u_macro``
     - R0
     - 138.80, 71.52
   * - ``u_bias_sram.u_macro``
     - R0
     - 138.80, 11.90

The macro script finds the SRAMs by their masters and orders them by
instance name.

Pins
~~~~

All signal pins but the ring's are on the pin edge, which is the lower edge
in R0. They are ordered by interface so that each one faces the spine logic
that serves it, with the other clocks and the resets at the centre of the
edge. ``clk`` is the one pin inside the outline (section Clocking).

Every signal pin of the lower edge is on M5, 0.144 um (three tracks) from
its neighbours. The first plan put them on M3 and M5. A slice in R180
mirrors its pins, and the M3 and M5 track grids are offset by 3 nm, so no
slice position puts both the M3 and the M5 pins on the top level's tracks
in R0 and in R180 alike. M5 alone keeps every pin on track in both rows.
It costs edge length: the 566 pins of the lower edge span 82.5 um around
its centre, about twice what pins alternating on two layers would take,
which still leaves 39 um free at each end of the edge. The top level
reaches each pin by a vertical M5 wire in the spine or by a V5 cut from M6,
and the slice's port registers stand in the rows just above the pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order from the left in R0
     - layer
   * - lower, left of the centre
     - ``hreq_*``, ``dreq_*``, ``flip_cmd_*``, ``flip_req_*``,
       ``flip_done_*``, ``slice_id``, ``rst_n``, ``ring_rst_n``,
       ``ring_clk``
     - M5
   * - lower, right of the centre
     - ``scan_*``, ``birsp_*``, ``bisnp_*``, ``rsp_*``, ``ord_*``,
       ``fatal``
     - M5
   * - left
     - ``ring_in[15:0]``, from 4.0 um above the pin edge, 0.192 um apart
     - M4
   * - right
     - ``ring_out[15:0]``, at the same heights as ``ring_in``
     - M4

Since ``ring_in`` and ``ring_out`` are at the same height, a row of slices
chains its ring straight across the channels, and the hop from slice 3 to
slice 7 runs along the right end of the spine.

Port budgets
~~~~~~~~~~~~

Every slice port is registered next to its pin. Most meet a spine register
across the spine's edge, so the part of each path outside the slice is
short, and it is given 40% of the period, which leaves the slice 60% for
its own register and wire. Where the spine's logic lies between the pin and
its register, the interface's budget is set from the spine's measured part
of the path at 1.000 ns (section Speed grade, Slice budgets). The slice is closed against inputs that change no
earlier than 30 ps after the mean clock arrival, and its outputs have no
hold requirement of their own at that arrival. The slice's timing views
carry the hold that follows at each input pin. The top level meets it by
clocking the spine's launch registers late and its capture registers
early, by at most 10 ps beyond the slices' spread (section Clocking), and
by hold buffers where that is not enough. Those buffers are ``HB1xp67``
to ``HB4xp67``, freed at the top level as in the slice, and count in the
top level's share of 10%.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min / max (ps)
     - output delay, min / max (ps)
   * - ``hreq_*``, ``dreq_*``, ``flip_cmd_*``, ``birsp_*``, readies,
       credits, valids and data, ``fatal``
     - ``clk``
     - 30 / 0.4 of the period, or the interface's budget where longer
     - 0 / 0.4 of the period, or the interface's budget where longer
   * - ``scan_en``
     - ``clk``
     - 30 / 0.4 of the period
     -
   * - ``slice_id``
     - ``clk``
     - 0 / 100
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``, falling edge for inputs
     - 0 / 0.2 of the period
     - 0 / 0.2 of the period
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 0 / 4,000
     - 0 / 4,000
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``, falling edge for inputs
     - 0 / 2,000
     - 0 / 2,000

All delays count from the mean clock arrival at the slice's registers.
At 1.000 ns, the period that the flow builds for, 0.4 of the period is
400 ps, and at 1.176 ns it is 470 ps.
``slice_id`` is tied at the top level, so its outside part is a tie cell
alone. A chain leaves a level through a lockup latch that opens on the
falling edge, so scan data has half a period between two levels and the
outside part gets 40% of that half. The ring gets 40% of its own period.

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded by one
period of its own clock and has no hold check. While ``scan_mode`` is 0
they reach the logic only through the clear of the reset synchronizers,
which the timer does not trace, and ``scan_mode`` holds off the bypass term
that reads the port. Their paths to register data pins are false in that
case, and the timer finds no path to an output or a clock gate. The slice's
Liberty views, one for each of the slow, fast and typical corners and each
written in a session with that corner alone, leave out the port drivers,
which the top level times itself. The timing model's least period of a
clock pin is replaced by the least period of the paths timed in the same
session (``flow/least_period.tcl``, used for the engine's views too). For
``clk`` at the slow corner the model wrote 1,206 ps, above the 1,176 ps
period, so the top level's period check failed, while every path of the
slice met 1,094 ps (views of commit 7edff60).

Power grid
~~~~~~~~~~

The slice has M1 and M2 rails along the rows and upright M5 straps, each
0.12 um wide, VDD and VSS 0.192 um apart and repeated every 5.4 um. The
straps run over the SRAMs and join their M4 supply pins there. The straps
are the slice's supply pins, and nothing of the slice lies above M5. The
slice's share of the static drop is 0.6%, and its analysis is fed where the
top level's M6 straps cross the M5 straps.

In the slice's LEF view each M5 strap is cut into pin shapes, one around
each of those crossings, with the cuts halfway between two crossings of the
same rail (the feed points in ``signoff/dcoh_slice.sources.toml``). The
top's drop analysis joins all pin shapes of a hardened block and draws its
current at the middle of each shape. With whole straps as pins, every slice
drew all of its current at the middle row of its straps, and the drop along
the M5 straps to the nearest M6 strap, which belongs to the slice's share,
was counted again at the top.

Top level
---------

Outline
~~~~~~~

The slices stand in four columns and two rows. The column pitch must be a
multiple of 0.432 um, the least step that is a whole number of both sites
(0.054 um) and M5 tracks, and the first column must start on such a point,
so that each slice keeps its pins on track.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - basis
   * - left margin
     - 8.21
     - about 8 um for the clock trunk and the left-edge port buffers
   * - column pitch
     - 172.80
     - 400 steps of 0.432 um, the most that keeps channels at 12 um or less
   * - channel
     - 11.88
     - column pitch less the slice width
   * - right margin
     - 8.15
     - to the die edge, with the core's edge on a site
   * - die width
     - 695.68
     - margins, four slices and three channels
   * - spine
     - 41.54
     - about 40 um, with the top row's lower edge on a row line that is a
       multiple of 0.048 um
   * - die height
     - 364.77
     - 1.08 um insets, two slice rows and the spine, up to a row line

Slice ``i`` stands in column ``i mod 4``. Slices 0 to 3 form the top row in
R0 with their pin edge down, and slices 4 to 7 the bottom row in R180 with
their pin edge up. Rows are cut 2 um around each slice.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - ``clk``
     - left
     - M6
     - 1.5 um above the lower-left corner
   * - ``host_*``, ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_*``,
       ``scan_*``
     - left
     - M6
     - one row centred on the spine, 0.128 um apart
   * - ``dev_*``
     - top
     - M7
     - centred on the channel between columns 1 and 2
   * - ``mem0_*``
     - bottom
     - M7
     - centred on the channel between columns 0 and 1
   * - ``mem1_*``
     - bottom
     - M7
     - centred on the channel between columns 2 and 3

Constraints
~~~~~~~~~~~

The budgets of the engine's ports are the specification's and count from
the mean clock arrival at the port registers. The ring, scan and reset
ports follow the same rules as in the slice.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, min / max (ps)
   * - ``host_*``, ``scan_en``
     - ``clk``
     - 0 / 470
   * - ``dev_*``
     - ``clk``
     - 0 / 640
   * - ``mem0_*``, ``mem1_*``
     - ``clk``
     - 0 / 530
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 0 / 4,000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``, falling edge for inputs
     - 0 / 0.2 of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``, falling edge for inputs
     - 0 / 2,000

The same delays hold in the shift mode. Two exceptions belong to the top
level alone. The chains run through the slices in the order of their
numbers, so the hop from slice 3 to slice 4 crosses the die, and every
chain leaves the top level through a lockup latch in the spine that opens
half a period after the edge. At the functional period these paths keep
their hold checks and have no setup check. A slice's Liberty view counts
the scan bypass of its reset synchronizers into the setup time of its
``rst_n`` pin, and the slices stand up to 700 um from the port, so the
slices' reset pins are bounded by two periods.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The top level has M1 and M2 rails, M5 straps in the spine, channels and
margins, and straps on M6 to M9, with its supply pins on M9. M6 joins the
slices' M5 straps. VDD and VSS each have an M6 strap every 9.72 um, and
VSS lies halfway between two VDD straps. The first strap is placed so that
the pattern is symmetric about the line halfway between the two slice rows.
A slice in R0 and one in R180 then see their M6 straps at the same places
of their own outline.

M8 and M9 are placed point-symmetric about the centre of the die, with VDD
and VSS swapped, so that both rails have the same grid above M7 and the
same bumps. M9 carries the bump pads. The kit allows no M9 or M8 shape
wider than 2 um, so a rail's M9 is a bundle of four 1.6 um fingers 4.8 um
apart, 16 um across, which a pad covers. The bundles of VDD and VSS
alternate 21.6 um apart, 32 in all. M8 has a strap of each rail every
10.8 um, so that every pad covers at least one M8 strap of its own rail.
The bumps are 16 um pads on the bundles, in rows 21.6 um apart, in a
checkerboard of both rails with 128 pads for each
(``signoff/dcoh.sources.toml``, written by ``make ir-sources``).

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of one rail (um)
     - where
   * - M5
     - 0.12
     - 5.4
     - spine, channels, margins
   * - M6
     - 0.288
     - 9.72
     - everywhere, over the slices too
   * - M7
     - 0.544
     - 10.8
     - everywhere
   * - M8
     - 1.6
     - 10.8, VDD and VSS alternating every 5.4
     - everywhere
   * - M9
     - four fingers of 1.6, 4.8 apart
     - 43.2, VDD and VSS bundles alternating every 21.6
     - everywhere

The V6 and V8 arrays use wider cut pitches than the defaults, which break
the via spacing rules. Slices route signals on M1 to M5, the top level up
to M7, and nets that cross a slice run on M6 and M7 above it. M8 and M9
carry power only. The grid generator drops a strap that lies closer than
about 4 um to another strap of its net on the same layer, which sets the
finger pitch of 4.8 um.

Static drop
~~~~~~~~~~~

The top's share of the static drop is 2.4% of 0.7 V, 16.8 mV per rail. The
analysis runs at the typical corner, where the workload draws 244 mW, so
each rail carries 0.35 A over the 0.254 mm2 of the die (1.4 A/mm2). The
eight slices draw 97% of it, 42 mA each. The SRAMs' share rests on the
estimates of 3.0 mW for each ``fakeram_256x128`` and 1.8 mW for each
``fakeram_256x64``, so every drop figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - part of the path
     - sizing
     - current
   * - bump
     - 16 um pad on one M9 bundle, 128 per rail
     - 2.7 mA
   * - M9 and M8
     - 6.4 um of M9 per 43.2 um and 1.6 um of M8 per 10.8 um for each rail,
       about 2.7 ohm a square each
     - up to 1.4 mA along a bundle from its pad
   * - V6 into M6
     - six cuts of 8.2 ohm where M7 crosses M6
     - about 0.15 mA a crossing
   * - V5 into a slice
     - two cuts of 11.8 ohm where M6 crosses a slice's M5 strap, 510 (VDD)
       or 480 (VSS) crossings a slice
     - about 0.09 mA a crossing, 0.5 mV

``signoff run signoff/dcoh.toml --only ir`` on the top rebuilt by ``make
final-top`` at commit 6abf567 measured 0.455% (3.19 mV) on VDD and 0.515%
(3.60 mV) on VSS, against 2.93% and 3.85% before. The worst points are no
longer the slices (0.8 to 1.05 mV on VDD, 1.23 to 1.44 mV on VSS) but large
clock buffers, the H-tree root at the centre of the die on VDD and the first
trunk buffer in the lower-left corner on VSS, which is 51 um from the
nearest VSS bump and 21 um from the nearest VDD bump. ``make ir-drop-sum``
then gives 0.79% on VDD and 0.91% on VSS with the slice's 0.330% and
0.398% (run record Top-level static drop).

Clocking
--------

Budget
~~~~~~

``clk`` has one budget across both levels. Its figures are late arrivals
at the slow corner with the 5% derate, counted from the ``clk`` pin at the
lower-left corner of the die, as the clock figures of the flat run count
them (section Flat timing). The delays of the trees shrink by about a third
from the slow corner to the fast one, so a tree that meets the budget at
the slow corner meets it at the fast one too, and both corners are
measured. Cells of different threshold voltage shrink by different factors
(an SLVT ``BUFx2`` from 16.1 to 9.9 ps, an LVT one from 19.1 to 11.0 ps at
the least load), so the spine's trees below the taps are built of the same
SLVT buffers and gates as the slice's, and their registers follow the
slices' across corners (section Speed grade).

.. list-table:: Clock budget, slow corner (ps)
   :header-rows: 1

   * - stretch
     - budget
     - basis
   * - corner pin to every slice ``clk`` pin
     - 330
     - release 1.0 read 330.4 ps late (310.7 to 314.7 ps midway between
       early and late) on the sign-off extraction, and the trunk and H-tree
       stay as they were
   * - slice ``clk`` pin to every register and SRAM clock pin
     - 240
     - the slice's tree in SLVT buffers and gates: 160.9 to 209.3 ps in the
       slice alone without derate, 239 ps late in the flat run of its trial
       (in LVT 196.6 to 243.1 ps and 275 ps)
   * - spine launch registers beyond the slices' latest register
     - 10
     - registers clocked late for hold across the slice edge
   * - insertion delay
     - 580
     - limit 600 less a margin of 20 ps, the three lines above
   * - spread across the eight slice ``clk`` pins
     - 10
     - limit 25
   * - spread inside a slice, registers and SRAMs
     - 60
     -
   * - spine boundary groups beyond the slices' spread, on each side
     - 10
     - registers clocked early or late for hold across the slice edge
   * - skew
     - 90
     - limit 100, the tap spread, the spread inside a slice and both
       allowances of the boundary groups

Release 1.0 missed the insertion delay by 6 ps (606.0 ps), because the
slice's tree in LVT took 275 ps late where 225 ps had been budgeted. The
margin of 20 ps is kept because that miss came from the 1,060 cells that
the six-entry queues added to each slice. The basis figures of the trials
come from tree-stage runs on the placements of commit faab634, routed and
taken through the flow's extraction, whose insertion delay read 8.5 ps less
than the sign-off extraction on the same layouts (597.5 against 606.0 ps).

Skew is the spread of the arrivals of every register and SRAM of both
levels, each taken midway between its early and late arrival. Its budget
adds the tap spread, the spread inside a slice and the two allowances of
the spine's boundary groups. The spine's other registers are balanced into
the slices' spread. Registers that capture slice outputs may stand up to
10 ps before the earliest slice register, and those that launch slice
inputs up to 10 ps after the latest one. A path across the slice edge that
needs more than that for its 32 ps of hold at the fast corner gets hold
buffers, which count against the 10% share.

Slice
~~~~~

The slice's ``clk`` pin is an M5 bar of 0.024 x 1.0 um at the centre of the
slice (80.46, 80.208 um), inside the outline, and the top level brings the
clock to it over the slice on M7 and lands on it from M6. The centre maps
to itself in R180, so the pin lies at the same place in both rows, on the
track of the old edge pin. Two M5 routing blockages of 0.416 x 2.0 um,
0.072 um from the bar on each side, keep the slice's own M5 wires away from
it. The abstract covers each layer of the slice with one obstruction, the
bar included, and the top level's router lands on the bar from M6 through
it, as it does on every pin of the edge. An abstract with a hole cut over
the bar left two pins of the edge of every R180 slice without an access
point, so the obstruction is kept whole. At the edge the pin fed two
buffers and about 70 um of M4 and M5 up to the middle of the sinks before
the first branch (62 ps at the slow corner with LVT buffers). A wire of the
top level now covers that distance in a few picoseconds, and the slice's
tree has no trunk of its own.

The slice has one level of clock gating, and every gate stands among the
registers that it drives. Each gate of the RTL is one ``ICGx1`` cell, and
the largest serve up to 576 registers spread over the whole slice, so the
tree builder built a tree behind each gate and held the ungated branches
back to the deepest of them. Before the tree is built, each gate's
registers are cut into clusters of at most 24 and at most 30 um across by
halving their box across its longer side, and the gate is copied once for
every cluster after the first. The span keeps a cluster from reaching
around an SRAM, whose far side a gate at the cluster's middle would reach
only through buffers of its own. A copy takes the gate's clock, enable and
test enable, stands at the register nearest the middle of its cluster and
drives it. Every gate becomes an ``ICGx4`` SLVT cell. The routed slice of
commit 7edff60 holds 443 copies besides the gates of the RTL, and the spine
190 (run record Cell count).

The tree builder then builds one tree from the pin to the gates and the
ungated registers, with the SLVT buffers ``BUFx4f`` to ``BUFx16f``. Its nets
above the leaves route on M4 and M5 with double spacing, which keeps the
shared part of the tree away from the data wires. Clock wires are estimated
at the resistance of M5.

The five SRAMs are sinks of the same tree. Their clock pins leave the net
while the tree is built, since the builder would otherwise give them a
macro tree of their own, clocked well before the registers. Each SRAM then
gets a ``BUFx4f`` SLVT buffer beside its clock pin, fed from the ungated net
near it whose arrival, with that buffer, comes nearest the mean arrival of
the registers. With the gates at their registers such a net passes within
a few microns of every SRAM, where the old tree's nearest ungated leaf stood
80 to 117 um away and the filter SRAMs were clocked about 50 ps after their
registers.

Timing is repaired after the tree, once the port budgets follow it. Hold
repair keeps 8 ps of margin, and 20 ps more at the SRAM inputs, whose hold
slack reads about 16 ps worse after extraction than at the tree. The hold
buffers ``HB1xp67`` to ``HB4xp67`` are allowed, since they give the most
delay for their area. Timing repair at global route can resize a repair
buffer into a delay cell that cannot drive its load, so slews and loads are
repaired once more after it (``flow/slice/route_post.tcl``), followed by
hold repair of the ends that this leaves short.

The tree stage alone was run on the placement of commit 305e010 to choose
these parts (``make cts-slice`` with the settings below, figures of the
tree builder at the slow corner without the derate).

.. list-table:: Slice tree variants (ps)
   :header-rows: 1

   * - tree
     - levels
     - register arrivals
     - hold buffers at the tree
   * - RTL gates, the builder's own RVT buffers
     - 9 to 11
     - 333 to 370
     - 6,488
   * - RTL gates, LVT buffers
     - 8 to 9
     - 256 to 276
     - 4,494
   * - gates copied to clusters of 24, LVT buffers
     - 8 to 9
     - 240 to 262
     - 3,886

The SLVT tree was chosen on the placement of commit faab634 with the
six-entry queues. These figures are register arrivals in the routed slice
alone, with the flow's extraction, at the slow corner without the derate.

.. list-table:: Slice tree variants, routed (ps)
   :header-rows: 1

   * - tree
     - register arrivals
     - latest sinks
   * - LVT buffers and gates, as in release 1.0
     - 196.6 to 243.1
     - ``u_lookup.u_raw``, a gate copy and a ``BUFx6f`` after it
   * - SLVT buffers, LVT gates
     - 156.3 to 228.0
     - ``u_lookup.u_decoded_s4``, a 45 ps wire behind a gate copy's buffer
   * - SLVT buffers and gates
     - 160.9 to 209.3
     - ``u_lookup.u_raw``, as in LVT
   * - SLVT buffers, LVT gates, no buffer behind the gates
     - 145.5 to 235.8
     - ``u_write_buffer`` rows, one copy on a 39 fF net with 277 ps of slew
   * - SLVT buffers and gates, no buffer behind the gates
     - 137.8 to 220.0
     - the same copy, 272 ps of slew

Top level
~~~~~~~~~

``clk`` enters at the lower-left corner. A trunk of three SLVT buffers runs
up the left margin and along the spine's centre line to the root of an
H-tree at the centre of the spine. The root drives two branch buffers, each
branch the buffers at the centres of its two columns, and each column buffer
three taps: one in the spine's row at the pin edge of each slice, straight
across from the slice's ``clk`` pin, and one for the spine. All twelve taps
are at the same depth. The trunk and H-tree route on M6 and M7 with double
spacing. Their width stays the least. The width rules of M2 to M7 allow
no width between that and five times it, and the wide wire was tried
(below). Their buffers are SLVT,
since the trunk and H-tree take over half of the insertion budget. Each
slice tap drives a wire on M7 with double spacing over the slice, between
the M7 straps, down to the pin at the slice's centre.

A stage of the trunk, an SLVT ``BUFx16f`` and a run of length L on M6 or
M7, takes about t + 0.38 r c L², with t about 24 ps for the buffer and r c
about 2.1e-3 ps/um² (12 ohm/um and 0.18 fF/um). Its delay per micron is
least at L equal to the square root of t / (0.38 r c), about 175 um, where
it is about 0.28 ps/um. The script ``flow/top/htree.tcl`` splits the
trunk into the fewest equal stages of at most 260 um
(``CLOCK_TRUNK_STEP``). The trunk runs from the port, 1.5 um above the
corner, up the middle of the margin's rows (x = 3.64 um) to the spine's
centre line and along it to the root, 525 um in all, so it has three
stages of 175 um. The routed stages of commit e1c3b59 took 48 to 56 ps
each. The other stages of the H-tree are set by the column pitch.

At five times the least width, 0.16 um with 0.072 um of spacing, a wire
blocks five tracks of M6 or M7 where the double-spaced wire blocks three.
In a trial on the placement of commit faab634 the router drew the trunk and
H-tree at that width with no violation, and the flow's extraction, which
uses the same rules as the sign-off extraction, modelled the width: the
175 um net after ``clk_trunk_1`` read 608 ohm and 27.3 fF where the least
width reads 2,368 ohm and 16.7 fF. That is 3.5 ohm/um and 0.156 fF/um, so
r c falls from 1.29e-3 to 0.54e-3 ps/um². With t = 24 ps the stage of
least delay grows from about 220 um (175 um from the estimate's layer
values above) to about 340 um. Counting the buffer's
drive of about 0.31 ps/fF into the wire's capacitance, the delay falls from
about 0.25 to about 0.19 ps/um, so the 525 um trunk in two stages would
take about 30 ps less. In the trial the taps of columns 2 and 3 came 26 ps
earlier, while those of columns 0 and 1 did not move: the net after
``clk_branch_0`` read 2,851 ohm against 2,450 ohm at the least width, so
the left half's branch was not drawn wide over its length. The tap spread
became 27.0 ps, over the limit of 25 ps, and the insertion delay 589.8 ps.
The least width is kept for this release (section Choices).

The script finds the slices by their master and their ``clk`` pins on the
clock net, takes the columns from the pins' x and the spine's centre line
halfway between the two rows of pins, and places every buffer from those.
The slice pins stand at x = 88.67, 261.47, 434.27 and 607.07 um and at
y = 81.29 and 283.25 um, so the centre line is at y = 182.27 um.

.. list-table:: Clock buffers of the top level, as placed by the script (um)
   :header-rows: 1

   * - buffers
     - cell
     - x
     - y
   * - ``clk_trunk_0`` to ``clk_trunk_2``
     - ``BUFx16f`` SLVT
     - 3.64, 3.64, 172.87
     - 1.50, 176.50, 182.27
   * - ``clk_root``, halfway between the outer columns
     - ``BUFx24`` SLVT
     - 347.87
     - 182.27
   * - ``clk_branch_0``, ``clk_branch_1``, halfway between the columns of
       each half
     - ``BUFx16f`` SLVT
     - 175.07, 520.67
     - 182.27
   * - ``clk_column_0`` to ``clk_column_3``
     - ``BUFx16f`` SLVT
     - 2 um left of each column's pin
     - 182.27
   * - ``clk_tap_spine0`` to ``clk_tap_spine3``
     - ``BUFx16f`` SLVT
     - 2 um right of each column's pin
     - 182.27
   * - ``clk_tap_u_slice0`` to ``clk_tap_u_slice7``
     - ``BUFx16f`` SLVT
     - the column's pin
     - centre of the spine row nearest the pin

Detailed placement then moves each buffer to the nearest legal site and
fixes it there. Each level of the tree has the same wire length to every
one of its loads: 172.8 um from the root to a branch, 84.4 um from a
branch to a column buffer, about 18.5 um across the spine to a slice tap,
and about 82.5 um over the slice to its pin. Every net of the trunk and
the H-tree, the slice taps' included, gets the non-default rule
``clock_trunk`` of double spacing and is kept from later repair, while the
spine taps' nets join the tree below them.

The spine's clock gates are copied to clusters of their registers as in
the slice, at most 24 registers and 20 um across, since behind a single gate
the tree builder had laid up to 400 um of wire and about 200 ps of tree
along the spine, which made the spine later than the slices. Each copy is
an SLVT ``ICGx4`` and drives its cluster with no buffer behind it, so that
a gate's enable is checked against a clock one cell ahead of its
registers', where a tree behind the gate had put it about 50 ps ahead.

Below each spine tap the registers are split into three groups: those that
capture slice outputs, those that launch slice inputs, and the rest. Each
group has its own buffer for plain registers and one for clock gates. The
tree builder builds the tree below each of these with the slice's SLVT
buffers. Each group, and the registers behind each clock gate, is then
delayed by SLVT ``BUFx2`` pads of about 16 ps at the slow corner. Normal
registers are brought to the mean late arrival of the slices' registers,
taken as the slice pins' mean arrival plus the registers' mean latency at
the pins' slew. The view step writes that latency beside the slice's
timing views (``dcoh_slice_clock_slow.txt`` and ``_fast.txt``), for clock
slews of 5 to 80 ps. The view's own shortest and longest clock paths give
the earliest register early and the latest late, and their middle fell
27 ps short of the registers' mean late latency (run record Release 2.1).
Registers that capture slice outputs stay early, and those
that launch slice inputs go late, until every path between a slice and the
spine has at least 32 ps of hold at the fast corner, which is 30 ps and
2 ps for the routed wires, or until they reach the 10 ps allowance beyond
the slices' spread. Only where normal spine registers would still come
after the slices' latest register are the slices delayed ahead of their
taps, all alike, since that delay counts in full against the insertion
budget. Delay that a whole column needs stands ahead of its spine tap. ``ring_clk`` gets a tree of its own from its port to the
eight slice pins and the spine's ring registers.

Choices
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - option
     - taken
     - reason
   * - one level of clock gating, each gate at its registers and fed from a
       balanced ungated tree
     - yes
     - The RTL's gates serve up to 576 registers across the slice, and the
       trees behind them set the depth of the whole tree. Copies at
       clusters of 24 take the trees behind the gates away and cut the hold
       buffers at the tree from 4,494 to 3,886. The spine's gates are
       copied the same way.
   * - SRAM clock pins balanced as sinks of the tree
     - yes
     - Hung on the nearest ungated leaf, 80 to 117 um away, the filter
       SRAMs came about 50 ps after their registers and alone made up half
       of the skew over budget. Fed from a net chosen by arrival, they fall
       inside the slice's spread.
   * - stronger clock buffers, clock wires on M4 and M5 with double spacing
     - yes
     - LVT buffers alone took 60 to 95 ps off the slice's tree, and SLVT
       another 34 ps (below). Double
       spacing is given to the nets above the leaves only, a few hundred
       nets, so the slice's routing keeps its tracks.
   * - slice ``clk`` pin at the centre of its sinks on M5, fed over the
       slice from the top level's M6 and M7
     - yes
     - The edge pin's run to the middle of the sinks took 62 ps inside the
       slice. Over the slice on M7 the same distance takes a few
       picoseconds. The centre is the only point that is the same in R0 and
       R180, so both rows keep one tap design.
   * - trunk repeaters at the spacing of least delay on M6 and M7
     - spacing kept
     - The least delay per micron is at about 175 um, which is the spacing
       the trunk already had. The slow corner gains nothing from more or
       fewer buffers there.
   * - SLVT buffers and gates in the slice's tree
     - yes
     - The slice's tree ends 33.8 ps sooner (209.3 against 243.1 ps in the
       slice alone). In the flat trial on the flow's extraction the
       insertion delay fell from 597.5 to 556.1 ps at the slow corner and
       from 425.5 to 403.4 ps at the fast one, skew stayed at 61.9 and
       61.2 ps, the tap spread fell from 4.7 to 3.6 ps, and the hold
       buffers fell from 3.13% to 3.07% of the slice's cell area and from
       2.32% to 1.97% of the top level's. The worst hold across a slice
       edge at the fast corner fell from 27.9 to 26.2 ps and on the ring
       segments from 94.2 to 92.4 ps. The boundary is balanced in pads of
       about 16 ps against 32 ps of hold at global route, so a change of
       the trees moves it by a few picoseconds either way. On the layouts
       of release 1.1 with the sign-off extraction the insertion delay is
       570.2 ps, and the tap spread rose from 4.0 to 5.9 ps with the top
       level's new routes (run record Release 1.1).
   * - gate copies that drive their clusters with no buffer behind them
     - in the spine, from release 2.1
     - In the slice the tree builder already counts the delay behind each
       gate when it balances the tree, so a gate leaves the tree where its
       arrival fits. Without buffers behind the gates the slice's latest
       register came at 220.0 ps against 209.3, because one copy drove 12
       registers over a 40 fF net with 272 ps of slew, far above the limit
       on clock pins. In the spine a gate's enable from an input port
       (``dev_cpl_ready``) lost the tree behind the gate from its setup
       time, and its clusters span at most 20 um.
   * - one level fewer in the H-tree
     - no
     - Without the column buffers the insertion delay fell by 6.3 ps and the
       tap spread rose to 10.8 ps. Without the slice taps it fell by 10.6 ps,
       but the column buffer then drives both the slices and the spine's
       tap, so delay put ahead of the slices for balance delays the spine
       too. With the SLVT slice tree the balance added ten pads there and
       the taps came at 653 to 663 ps. Trials on the placements of commit
       faab634.
   * - trunk and H-tree on 0.16 um wires
     - no
     - About 30 ps less on the trunk by derivation, and 26 ps less at half
       of the taps in the trial, but the other half did not gain and the
       tap spread rose to 27.0 ps (section Top level). This needs the left
       branch drawn wide over its length, and the budget is met without it.
   * - SLVT buffers and gates in the spine's trees
     - yes, from release 2.1
     - The spine's port registers must follow the engine's mean arrival at
       both corners, since the flat run counts the port budgets from it
       (section Speed grade). With the LVT trees of release 2.0 the spine's
       mean came 15.2 ps before the engine's at the slow corner and 20.8 ps
       before it at the fast one. A first trial with the SLVT slice tree
       had raised the skew from 61.9 to 81.5 ps, with a spine register
       latest at 582.0 ps. Balanced to the slices' mean latency, the SLVT
       spine trees of release 2.1 give 44.6 ps of skew and 561.0 ps of
       insertion delay at the slow corner, and the spine's mean comes
       3.9 ps before the engine's at the slow corner and 4.4 ps at the fast
       one (run record Release 2.1).

Flat timing
-----------

The sign-off runs time each level alone, and the top level sees a slice
only through its Liberty view, so paths across a slice edge and the clock
figures of the whole engine are taken from a flat run. The top-level
netlist is linked with the slice netlist, each of the eight slices is
annotated with the slice's extracted parasitics at its instance, and the
top level with its own. Each corner and mode is timed in a session of its
own with propagated clocks and the mode's constraints, which set the port
budgets from the built tree. ``make flat-timing`` and ``make clock-figures``
run it on the outputs of the sign-off runs of both levels. A run fails when
a loaded net has no parasitics, when any setup or hold slack is negative,
or when a figure is over its limit or cannot be measured.

The top level's constraints end the reset and scan exceptions at the slice
pins. A flat netlist has no path end at a slice pin, so the flat run sets
the same exceptions through those pins. Neither level's constraints make
the resets' paths to the clock gates false any longer, since no such path
is left, and the flat run does not either (Design review, B2). The SRAMs
carry their 10% derate, as in the slice.

In the functional mode the run also times the fall of ``rst_n`` to every
ready and valid of the data ports through the clear of the reset
synchronizers, which the timer traces only in this step. Each must arrive,
with its port's output budget, within two periods, so that the ports are
idle at the second edge after the fall (Interface specification, section
Resets). On the layouts of commit afa8390 the latest is ``mem1_req_valid``
at 927.7 ps at the slow corner with the sign-off extraction, 894.3 ps inside
the bound.

For each corner and mode the run lists the setup and hold WNS, TNS and
number of failing endpoints, the hold slack of every path across each
slice's edge in both directions with the other end named, and every ring
segment, from the spine's ring registers to ``u_slice0``, from slice to
slice in ring order and from ``u_slice4`` to ``ring_out``. The clock
figures are taken at both corners from the ``clk`` pin at the lower-left
corner. The insertion delay is the latest late arrival at any register or
SRAM clock pin. Skew is the spread of the arrivals over every register and
SRAM on ``clk``, each taken midway between its early and late arrival. The
tap spread is the same spread over the eight slice ``clk`` pins.

.. list-table:: Flat timing in the functional mode, flow's extracted parasitics (ps, estimates)
   :header-rows: 1

   * - corner
     - levels
     - setup WNS
     - hold WNS
     - worst hold across a slice edge, in and out
     - worst ring segment hold
   * - slow
     - commit e1c3b59
     - 5.8
     - 24.3
     - 68.3 and 103.1
     - 190.4
   * - slow
     - commit 7ccd1b1
     - 74.8
     - 31.3
     - 102.3 and 86.0
     - 179.0
   * - fast
     - commit e1c3b59
     - 187.0
     - 7.2
     - 30.2 and 36.4
     - 97.0
   * - fast
     - commit 7ccd1b1
     - 193.7
     - 8.0
     - 32.8 and 33.0
     - 87.8

The SRAMs have a typical timing view alone, so every slack through them,
and with it every figure of this section, is an estimate. The levels of
commit e1c3b59 also met setup and hold in the shift mode (setup WNS
1,974.3 ps slow and 2,396.4 ps fast, hold as in the functional mode). The
shift mode was not run on the levels of commit 7ccd1b1, which carry the new
clock tree (run record Clock tree of both levels, with the scan input
buffers kept).

.. list-table:: Clock figures, flow's extracted parasitics (ps)
   :header-rows: 1

   * - corner
     - levels
     - insertion delay (limit 600)
     - skew (limit 100)
     - tap spread (limit 25)
   * - slow
     - commit e1c3b59
     - 773.0
     - 141.9
     - 7.5
   * - slow
     - commit 7ccd1b1
     - 595.2
     - 68.6
     - 4.5
   * - fast
     - commit e1c3b59
     - 541.5
     - 120.0
     - 6.6
   * - fast
     - commit 7ccd1b1
     - 418.9
     - 56.4
     - 3.7

With the new tree the slice pins are reached at 300 to 304 ps at the slow
corner and the latest register at 595.2 ps, inside a slice whose own tree
runs up to about 257 ps. That register, and the few around it, sit behind
a gate whose cluster of 30 um reaches around a filter SRAM, so the slice
misses its 225 ps only there, and the insertion delay keeps 4.8 ps of the
limit.

The layouts of commit 7edff60 add the six-entry queues of the slice and
were timed on the sign-off command's extraction (run record Whole sign-off
runs). Flat setup WNS is +46.6 ps slow and +154.6 ps fast, hold WNS +18.5
ps and +7.6 ps, and the worst hold across a slice edge +25.8 ps at the fast
corner, in both modes. The slice's own tree grew to 185.2 to 243.1 ps at
the slow corner in its timing view, so the latest late arrival is 606.0 ps
at spine registers of ``u_mem0_merge`` and at the raw read data registers
of every slice, 6.0 ps over the limit, with a skew of 63.3 ps and a tap
spread of 4.0 ps. These figures are estimates too.

Release 1.1 (commit afa8390) builds the slice's tree from SLVT buffers and
gates, which ends it at 209.3 ps at the slow corner in its timing view
(150.1 ps for the earliest register). On the sign-off extraction the latest
late arrival is 570.2 ps at the slow corner and 416.2 ps at the fast one,
at the raw read data registers of ``u_slice0``, with a skew of 59.0 and
60.8 ps and a tap spread of 5.9 and 4.9 ps. Flat setup WNS is +67.2 ps
slow and +169.8 ps fast, hold WNS +28.7 ps and +6.7 ps, and the worst hold
across a slice edge +23.3 ps at the fast corner (run record Release 1.1).

Scan
----

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` flop
of the same size and threshold voltage, which also has only QN, so a chain
inverts at every flop. Clock gates that synthesis inferred get ``scan_en``
as their test enable, like the gates of the RTL. The flops of the reset
synchronizers have an asynchronous clear and no scan twin, so they stay out
of the chains.

.. list-table::
   :header-rows: 1

   * - level
     - flops outside the chains
   * - ``dcoh_slice``
     - ``stage[1:0]`` of ``u_reset``, ``u_port_reset`` and
       ``u_regs.u_ring_reset``
   * - ``dcoh``
     - ``stage[1:0]`` of ``u_reset_sync``, ``u_ring_reset_sync``,
       ``u_host_reset_sync``, ``u_dev_reset_sync`` and ``u_mem_reset_sync``

After the first global placement the chains are stitched by place. Each
level has eight chains in ``clk`` and one in ``ring_clk``. At the RTL
freeze they held 1,360 or 1,361 and 98 flops in a slice and 904 or 905 and
76 flops in the spine (``make scan-shift`` and ``make scan-shift-top``, run
record Reset bypass and top-level chain order). In a slice,
chain ``i`` takes the ``i``-th of eight upright stripes, so that it starts
and ends near the pin edge. At the top level, chain ``i`` runs from
``scan_in[i]`` through the same chain of ``u_slice0`` to ``u_slice7``,
wired as in the RTL, and then through the spine's segment to
``scan_out[i]``. The spine's segment comes last so that the slices' scan
inputs are the same in the RTL and in the netlist, which lets equivalence
compare them. It takes every eighth flop along the spine and starts at the
right end, beside ``u_slice7``, and runs back to the scan ports on the left
edge in columns of twelve flops, up and down in turn. Each chain leaves
its level through a ``DLLx1`` lockup latch on the chain's clock, so the
hop from ``u_slice7`` into the spine starts half a period after the edge
and needs no latch of its own. No chain ends on the first stage of a
synchronizer.

Speed grade
-----------

The engine is also signed off at 1 GHz, on the same layouts as at
850 MHz. Both levels are built with ``clk`` at 1.000 ns in the flow's
constraints, and the sign-off configurations ``dcoh_slice_1ghz`` and
``dcoh_1ghz`` judge them at that period while ``dcoh_slice`` and ``dcoh``
judge them at 1.176 ns. The outlines, the pins of the engine, the port
delays of the top level in picoseconds, the uncertainty and the derates are
those of the 850 MHz grade. No cycle count changes.

Budget
~~~~~~

.. list-table:: Register to register inside one level at 1.000 ns, slow corner (ps)
   :header-rows: 1

   * - item
     - inside a slice
     - slice to spine
   * - period
     - 1,000
     - 1,000
   * - setup uncertainty
     - 35
     - 35
   * - OCV on the unshared clock paths (5% late on the launch branch, 5%
       early on the capture branch)
     - 20, below the slice's tree root (about 200 ps)
     - 40, below the H-tree's root (about 400 ps)
   * - clock to output and setup of a scan flop (SLVT inside, RVT at the
       slice's ports)
     - about 85
     - about 120
   * - left for logic and wire, 5% late derate included
     - about 860
     - about 805

A lookup's read reaches its S2 register from the SRAM, whose only timing
view is typical. Its 218 ps access and 50 ps of setup at the address and
enables carry the 10% derate, which makes 240 ps and 55 ps. The read data
is registered beside the macros, so S2 spends about 240 ps of its period in
the macro and the rest in the wire to the register, with room to spare.
The S1 path to the SRAM inputs (oldest lane head, set-conflict check,
address and enables) has 1,000 less 35, 20 and 55 ps.

Slice ports keep at least 40% of the period outside the slice, which is
400 ps at 1.000 ns and 470 ps at 1.176 ns, and an interface whose spine
part is longer gets that part as its budget (section Slice budgets). Each
grade's configuration states its own port budgets. A slice to spine path
is a port register beside the pin, at most 12 um of channel or spine edge
and a register in the spine where the spine's logic allows it. Hold across
the edge does not depend on the period: the spine's boundary registers
stand at most 10 ps beyond the slices' spread of arrivals, and hold buffers
make up the rest of the slice's 30 ps (sections Port budgets and Clocking).
The hold reports at the fast corner are the same at both grades. Scan
ports keep 40% of half the period outside, 200 ps at 1.000 ns.

Paths that miss at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layouts, built for 1.176 ns, were timed at 1.000 ns
by the sign-off command's slack check with the 1 GHz constraints, and the
failing endpoints grouped by ``flow/slack_groups.tcl`` (run record Speed
grade). The slice missed by 149.5 ps at 481 of 23,651 endpoints in the
sign-off command's count, the top level by 59.0 ps at 268 of 17,096, and
the slice's timing view gave a least period of 1.170 ns. The script's own
count differs slightly, since it times each path end once.

.. list-table:: Slice, setup endpoints failing at 1.000 ns on release 1.2's layout
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - change
   * - tracker state, wait targets, tails, count, pointer (``u_tracker``)
     - 132
     - -156.1
     - slot match registered at S4 (below); repair at 1.000 ns
       for the rest
   * - write buffer rows and tags (``u_write_buffer``), from S5
     - 224
     - -112.6
     - synthesis and repair at 1.000 ns
   * - S1 request register (``u_s1.u_request``)
     - 60
     - -104.6
     - synthesis and repair at 1.000 ns
   * - lane order and reads (``u_lanes``)
     - 23
     - -83.8
     - synthesis and repair at 1.000 ns
   * - back-invalidate queue lines and send count (``u_biq``)
     - 34
     - -46.0
     - synthesis and repair at 1.000 ns
   * - lookup S4 and S5 registers (``u_lookup``)
     - 13
     - -76.5
     - synthesis and repair at 1.000 ns
   * - SRAM addresses (five macros)
     - 15
     - -52.5
     - synthesis and repair at 1.000 ns
   * - page transition table (``u_flip.u_ptt``)
     - 17
     - -19.0
     - synthesis and repair at 1.000 ns
   * - ordered-request queue gates (``u_ord``)
     - 4
     - -3.9
     - synthesis and repair at 1.000 ns

.. list-table:: Top level, setup endpoints failing at 1.000 ns on release 1.2's layout
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - change
   * - flip sequencer flights and command data (``u_flip_seq``)
     - 150
     - -46.4
     - synthesis and repair at 1.000 ns
   * - response merges, ports and landing gates (``u_rsp_merge``)
     - 77
     - -37.6
     - synthesis and repair at 1.000 ns
   * - device ingress slots, from ``dev_req_data`` (``u_ingress``)
     - 32
     - -59.7
     - repair at 1.000 ns, with the hold buffers of the input paths
       counted
   * - output ports (``dev_cpl_*``, ``dev_req_ready``, ``host_bisnp_data``)
     - 11
     - -34.9
     - repair at 1.000 ns
   * - lane credits (``g_lane[*]``)
     - 15
     - -44.9
     - synthesis and repair at 1.000 ns
   * - memory and back-invalidate merges
     - 17
     - -42.5
     - synthesis and repair at 1.000 ns
   * - slice ``clk`` pins, least period of the slice's view
     - 8
     - -170.5
     - the slice's own closure at 1.000 ns

Each of these paths was built for 1.176 ns: synthesis mapped it for that
period and repair stopped once it met it. Built again at 1.000 ns, the same
RTL met every path of each level alone (run record Speed grade): synthesis
maps for the shorter period, and repair sizes and moves cells and takes
SLVT cells where a path needs them, within the 35% bound. One path group
had its cause in the logic's structure, the tracker's wake (design review
E1). Its worst path started at S4's valid bit, ran through S5's decision
of a flip start, the page compare of each flip request slot, the OR of the
eight releases and each entry's wake, and ended at the state of every
waiting entry. It is redesigned: the start is compared with the slots while
it is in S4, and the match is registered, so that at S5 the start frees its
slots and wakes their waiters from a register in the same cycle as before
(Design specification, flip request slots). A wake one cycle after the
start was tried first and dropped, since it slowed a chain of starts
(design review G1).

Results
~~~~~~~

Release 2.0's layouts met 1.000 ns at each level alone but missed it flat
by 3.6 ps at 10 endpoints, the device ingress slots from ``dev_req_data``
and the enable of a clock gate from ``dev_cpl_ready``, so release 2.0 was
signed off at 850 MHz only. Release 2.1 opens these inputs at their cause
(section Port inputs) and sets the slice's budgets from the spine's parts
(section Slice budgets), and is signed off at both grades. Its figures are
in run record Release 2.1. Release 2.2 keeps the ports' buffers from
repair and takes every port input to 10 ps or more (section Port inputs),
and holds the spine to the slice budgets in the top level's flow; its
figures are in the README and in run record Release 2.2.

Port inputs
~~~~~~~~~~~

An input port's budget counts from the mean clock arrival at the registers
of the level that is timed: the spine's registers in the top level's flow
and sign-off, where the slices are macros, and every register of the engine
in the flat run, which is how the engine is integrated. The device fabric
gives 640 ps of the period outside, and the same input needs hold at the
fast corner with a minimum input delay of 0. The setup check at the slow
corner and the hold check at the fast corner share one window, which these
items take, in the measurement on release 2.0's layouts (``make
port-clocks``, run record Release 2.1):

.. list-table:: Window of a device ingress input at 1.000 ns, release 2.0 (ps)
   :header-rows: 1

   * - item
     - slow corner, setup
     - fast corner, hold
   * - OCV of the reference register's clock path, which the input delay
       counts from, late for setup and early for hold
     - 36.1
     - 24.7
   * - OCV of the capturing register's clock path
     - 35.0
     - 23.5
   * - capturing register against the engine's mean, midway between early
       and late
     - 15.6 before
     - 16.8 before
   * - spine's mean against the engine's mean
     - 15.2 before
     - 20.8 before

The two clock paths share the trunk, root and branch, but the timer gives
an input delay's reference path no reconvergence credit, so their whole
OCV, about 119 ps, counts against the window. The capturing registers'
offset from the engine's mean is nearly the same at both corners, so it
moves the window without narrowing it. What closed it was the data path:
the top level repaired hold against the spine's mean, 20.8 ps earlier than
the engine's at the fast corner, on global-route estimates, and left two
hold buffers and a weak port buffer on the worst paths (203.5 ps at the
slow corner against 57.8 at the fast one). The same endpoints had 45 to
51 ps of hold in the flat run, so the per-endpoint sum of setup and hold
slack was at least 44 ps.

Release 2.1 makes three changes:

- The spine's trees below the taps take the slice's SLVT buffers, gates and
  clusters, and the balance aims the spine at the slices' mean register
  latency that the view step writes, no longer at the middle of the
  view's shortest and longest clock paths, which fell 27 ps short. The aim
  is the spine's mean within 10 ps of the engine's at both corners, the
  resolution of the balancing pads (16 ps) and the change between the
  global-route estimate that the balance reads and the routed tree.
- Each spine clock gate drives its cluster directly, so the enable that
  ``dev_cpl_ready`` reaches is checked one gate delay ahead of its
  registers' clock, not about 50 ps. No cycle figure or gate rule changes.
- The top level's flow repairs the engine's data ports with 15 ps of setup
  and 12 ps of hold beyond their budgets (``PORT_SETUP_MARGIN``,
  ``PORT_HOLD_MARGIN``), set in the constraints after the tree. The margin
  of 30 ps on every setup path is removed. The setup margin covers 10 ps
  for the flat run and the spine's mean, about 5 ps before the engine's.
  The hold margin keeps the top level's own sign-off, which counts from
  the spine's mean, above zero where the sign-off's extraction reads up to
  6 ps less hold than the flow's, and the flat run gains the 5 ps back.
  Both references are met: the top level's sign-off times the ports from
  the spine's mean and the flat run from the engine's.

On release 2.1's layouts every port input meets both checks in the flat
run at 1.000 ns, but five device ingress endpoints keep less than the
10 ps aimed at: the least is 2.5 ps of setup at ``dev_req_data[59]``,
whose path holds one ``HB4xp67`` of 117 ps at the slow corner and 35 ps of
hold at the fast one. The sign-off's extraction read that path 10 ps worse
in setup than the flow's. A layout with ``HB3xp67`` and ``HB4xp67`` barred
at the top level and 25 ps of setup margin gave every port input at least
13.9 ps of both on the sign-off extraction, but its release runs failed
the port-buffer rule at ``host_bisnp_ready``, whose buffer the router's
repair had taken out (run record Release 2.1).

Release 2.2 takes that layout's settings and keeps the ports' buffers:

- ``HB3xp67`` and ``HB4xp67`` stay barred at the top level, so a hold fix
  there adds at most an ``HB2xp67`` at a time and a path that needs 15 ps
  gets about that, not 117.
- The port margins are 25 ps of setup and 10 ps of hold. Setup keeps 10 ps
  for the flat run, 5 ps for the spine's mean against the engine's and
  10 ps for the difference between the flow's extraction and the
  sign-off's that release 2.1's layouts showed on the device ingress.
- After the tree, once every input has its own buffer again, each input's
  buffer is marked dont_touch, as in the slice, so that neither repair at
  global route nor the router's repair on the routed design can take it
  out.

On release 2.2's layouts the two extractions were compared end by end
(run record Release 2.2): at each group's worst end they agree within
1.3 ps, and on the device ingress the sign-off's reads at most 6.8 ps less
setup and 4.3 ps less hold than the flow's, inside the margins. So the
margins rest on a measured correlation with the extraction that signs off,
and no ECO on the routed top level was needed. Every port input meets the
10 ps aim at both checks:

.. list-table:: Port inputs at 1.000 ns, flat run on the sign-off extraction (ps)
   :header-rows: 1

   * - group
     - least setup slack, slow corner, 2.1 / 2.2
     - least hold slack, fast corner, 2.1 / 2.2
   * - device ingress
     - 2.5 / 26.6
     - 15.1 / 16.7
   * - ``dev_cpl_ready``
     - 13.5 / 40.1
     - 28.5 / 16.2
   * - memory readies
     - 4.7 / 34.7
     - 28.5 / 35.9
   * - host inputs
     - 36.5 / 87.5
     - 33.7 / 32.2

Slice budgets
~~~~~~~~~~~~~

Some slice interfaces meet logic in the spine before a register: the lanes'
order and the request merge for ``hreq_*`` and ``dreq_*``, the flip
sequencer for ``flip_cmd_*`` and ``flip_req_*``, the back-invalidate merge's
counts for ``rsp_valid`` and ``bisnp_*``. There the spine takes more than
40% of the period, so a slice that used its full 60% would pass its own
sign-off and fail the engine (design review G4). Each interface's budget is
therefore set from the spine's measured part at 1.000 ns, and at 850 MHz it
is the larger of that and 470 ps. Synthesis maps the slice against 40% at
every interface (``constraints/dcoh_slice_synth.sdc``) and the layout is
repaired against the budgets. Synthesized against the budgets themselves,
the netlist missed its own estimate of 1.000 ns by 28 ps, and the routed
slice came to 55.08%, over the bound of 55%.

The spine's part of a pin's worst path is the slice run's budget plus the
slice run's setup slack less the flat run's, at the slow corner and
1.000 ns (``make edge-budgets``, ``flow/edge_slacks.tcl`` and
``scripts/edge_budgets.py``), which counts the spine's boundary registers'
skew as well. The spine's part of a path with slack moves between layouts,
since the top level's repair sizes such paths for area. Between two layouts
with the same spine it moved by up to 94 ps (``hreq_valid``). The budgets
are therefore set to split the flat run's slack on each interface evenly
between the levels: the spine's largest part plus half of the flat slack,
at most what the slice's own run can give, in steps of 10 ps. The check
passes when no part exceeds its budget and both runs have positive slack,
which is the same as the flat run's slack at each pin being no less than
the slice run's. It fails on the bad case in ``tests/cases/edge_budgets``
(``make edge-budgets-bad-fails``).

.. list-table:: Slice budgets (ps)
   :header-rows: 1

   * - interface
     - budget
     - 850 MHz
     - spine's part, release 2.0
     - spine's part, release 2.1
   * - ``birsp_data``
     - 530
     - 530
     - 209.4
     - 274.4
   * - ``birsp_valid``
     - 460
     - 470
     - 278.4
     - 318.7
   * - ``bisnp_data``
     - 650
     - 650
     - 518.0
     - 500.7
   * - ``bisnp_ready``
     - 410
     - 470
     - 286.1
     - 342.9
   * - ``bisnp_valid``
     - 530
     - 530
     - 425.8
     - 391.9
   * - ``dreq_credit``
     - 570
     - 570
     - 431.3
     - 348.4
   * - ``dreq_data``
     - 690
     - 690
     - 527.9
     - 493.8
   * - ``dreq_valid``
     - 660
     - 660
     - 499.9
     - 462.3
   * - ``fatal``
     - 600
     - 600
     - 395.9
     - 386.1
   * - ``flip_cmd_data``
     - 740
     - 740
     - 624.9
     - 657.8
   * - ``flip_cmd_valid``
     - 670
     - 670
     - 501.8
     - 551.2
   * - ``flip_done_data``
     - 570
     - 570
     - 392.5
     - 418.2
   * - ``flip_done_valid``
     - 510
     - 510
     - 323.3
     - 316.9
   * - ``flip_req_data``
     - 620
     - 620
     - 497.7
     - 459.2
   * - ``flip_req_ready``
     - 490
     - 490
     - 407.4
     - 413.6
   * - ``flip_req_valid``
     - 570
     - 570
     - 456.7
     - 471.5
   * - ``hreq_credit``
     - 560
     - 560
     - 413.8
     - 497.8
   * - ``hreq_data``
     - 740
     - 740
     - 573.6
     - 595.4
   * - ``hreq_valid``
     - 680
     - 680
     - 443.3
     - 545.9
   * - ``ord_data``
     - 570
     - 570
     - 432.0
     - 385.0
   * - ``ord_ready``
     - 400
     - 470
     - 283.5
     - 303.1
   * - ``ord_valid``
     - 610
     - 610
     - 403.4
     - 486.4
   * - ``rsp_data``
     - 670
     - 670
     - 583.3
     - 567.3
   * - ``rsp_ready``
     - 410
     - 470
     - 299.2
     - 296.3
   * - ``rsp_valid``
     - 590
     - 590
     - 481.4
     - 515.4

Release 2.0's parts are those of its slice run at 400 ps. Release 2.1's
come from ``make edge-budgets`` on the release layouts (run record Release
2.1), where every interface's spine part is at least 62.2 ps inside its
budget.

Nothing in the top level's own constraints held the spine to these parts,
and in the first layout of release 2.2 the top level's repair left a
slow buffer (an ``HB1xp67`` of 86 ps) on the one ``rsp_data`` bit that
reaches the back-invalidate merge's count: the spine took 691.7 ps against
its 670. The flat run still had 107 ps there, but a slice that used its
own slack at that pin would have missed. The view step therefore also
writes the routed slice's own setup slack at each data pin at 1.000 ns
(``dcoh_slice_edges.txt``, from ``flow/edge_slacks.tcl``), and the top
level's tree hook gives every path from a slice output and every path
into a slice input that much less time, and 10 ps more for the sign-off's
extraction, with a ``set_max_delay`` through the output pin or to the
input pin in all eight slices. The flow's repair then keeps the flat slack
at each such pin above the slice's own, which is the check's condition.
These exceptions are the flow's alone: the sign-off's constraints are the
mode files, which hold none of them. The paths into slice inputs were
held from release 2.4 on, after its first top-level layout took 499.1 ps
of the 490 ps budget of ``flip_req_ready`` (run record Release 2.4).
On release 2.4's layouts every interface's spine part is at least
117.7 ps inside its budget.
Functional ECO
--------------

Release 1.2 changes the function of the slice after release 1.1 was signed
off: a request that finds every flip request slot held waits for the next
start of any slot (Design specification, flip request slots; design review
Q1). The change is made as an ECO on release 1.1's routed slice, so that
the outline, the pins and every cell that still serves stay where they
were, and the top level keeps its layout. At commit 5afd593, ``rtl/`` and
``tb/`` stay as release 1.1 froze them, and the fix is ``eco/rtl.patch``
with its test ``eco/tb.patch``, which ``make eco-sources`` applies to a copy
in ``build/eco/src``. Later commits hold both patches in ``rtl/`` and
``tb/``. The stages below stay for the next functional ECO, on the routed
layouts that make builds, with its patches in ``eco/``.

Stages
~~~~~~

``eco.mk`` runs the ECO in these stages, each again when its inputs'
content changes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - target
     - stage
   * - ``eco-sources``
     - the patched copy of ``rtl/`` and ``tb/``
   * - ``eco-synth``
     - synthesis of the patched slice with release 1.1's synthesis script
       and constraints
   * - ``eco-plan``
     - the plan from the synthesized difference (``scripts/eco_diff.py``),
       and the target netlist (``scripts/eco_netlist.py``): release 1.1's
       routed netlist, with its registers, clock tree, clock gates, scan
       chains, lockup latches and SRAM clock buffers, whose data inputs are
       driven by the logic of the patched synthesis
   * - ``eco-slice``
     - the router's ECO on release 1.1's routed database (``6_1_fill``),
       then the stock final report and GDS in the ECO's own work folder
   * - ``eco-views``
     - the slice's LEF and Liberty views, each corner in a session of its
       own, and the LEF compared with release 1.1's
       (``scripts/compare_lef.py``: size, class, pins in order, their
       directions and shapes)
   * - ``eco-top``
     - the final stage of the top level again, on release 1.1's routed top
       database (``6_1_fill``) with the patched slice's views: the final
       report, and the GDS merged with the patched slice's. The top's DEF
       comes out equal to release 1.1's
   * - ``eco-frozen-check``
     - the removed start cells against the list in
       ``signoff/dcoh_slice_eco.frozen.toml`` (written by
       ``make eco-frozen``)

The layout stage removes the fillers, locks every start cell, and lets the
router take on the target netlist. It keeps each cell and wire that still
serves, removes the gates that nothing reads any more, places the new
gates in free sites and routes them globally. Repair at global routing
then sizes and buffers the new cells where the edit cost slack, with a
setup margin of 10 ps and the hold buffer cells ``HB*`` kept out: as
setup buffers they put 80 to 100 ps on paths that the edit shares with
untouched logic (design review E1). Detailed routing reroutes the changed
nets and keeps the other wires. One round of repair on the routed,
extracted layout follows at both corners, with a hold margin just under 0
so that endpoints that meet hold narrowly are not padded. The fillers are
then laid again, and the stage stops if any start cell moved. The SRAM
clock pins, the flops' clock and scan pins and the clock gates' enables
belong to the layout and are never rewired.

Plan and targets
~~~~~~~~~~~~~~~~

The plan comes from the synthesized difference of release 1.1's synthesis
(32,849 cells) and the patched one (33,839 cells), compared function by
function on 9,216 random patterns (``build/eco/plan.txt``). The patched
synthesis has 515 gates whose function release 1.1 lacks, 55 of them
inverters of existing nets, and release 1.1's synthesis has 162 gates that
the patched logic no longer uses. No register is added or removed. The
patterns found a changed next state at 8 of the tracker's 48 state bits.
They seldom reach a flip need with all eight slots held, so they miss part
of the change, and the RTL gives the full set of changed cones: the state
of each of the 24 tracker entries (through the wake of a pending wait),
bit 3 of each entry's wait target, and bit 3 of ``late_wait_target``. No
scan chain, clock gate or clock net changes.

The wake path of each entry gains the OR of the eight ``pending_release``
bits and a select on bit 3 of the target, about two gate levels or 40 ps
at the slow corner, out of the 96.3 ps of slack that the tracker's state
had in release 1.1 (``make wake-path`` on release 1.1's sign-off
extraction).

The plan sets the ECO's own targets as goals of the sign-off command on
the frozen check's figures (``signoff/dcoh_slice_eco.toml``). They allow
one repair buffer or resize for each new gate, each removed gate of the
plan, and four changed nets for each added or removed gate. No start cell
may move or change its size. The top level's configuration
(``signoff/dcoh_eco.toml``) allows no change of its database at all.

.. list-table::
   :header-rows: 1

   * - figure
     - planned bound
     - measured, ECO stage of release 1.2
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
   * - tracker state, worst setup slack at the slow corner
     - about 56 ps (96.3 ps less 40)
     - 19.9 ps

The measured figures are the sign-off command's frozen check on the layout
that ``make eco-slice`` built (run record Release 1.2). Of the 1,006 added
cells, 623 are the new logic as the router took it on (491 gates of the
patched synthesis and 132 that the router added to join them), and 383 are
repair buffers (13 for slew and capacitance, 370 for setup). A first run of the stage, before the hold buffer cells were kept
out of its repair, added 967 cells, 192 of them ``HB1xp67``; the goals
were set from the plan after that run.

The wake path lost 76.4 ps, not 40. Synthesis mapped each entry's whole
wake selection anew rather than adding the two levels to the old one, and
the router took the new cones in whole: the slowest path now runs from
``u_biq.state[18]`` through the back-invalidate queue's release logic and
six new gate levels into ``u_tracker.state[30]``. The slice's sign-off
setup slack went from 75.5 to 26.5 ps (design review E1).

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made in the metal
and via layers alone. The cells stand in islands. Each island has the gates
that ECO logic is mapped to, a scan flop and one tie cell shared by the
island:

.. list-table:: Contents of one island
   :header-rows: 1

   * - kind
     - cell
     - per island
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``and2``, ``or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - 1 each
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R``, the registers' own scan flop
     - 1
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1

An island takes 1.68 um2. Its cells are named ``spare_iNN_KIND_K`` and its
tie cell ``spare_iNN_tielo``, which drives the net ``spare_iNN_lo``. Every
input of every spare is on that net, the flop's ``D``, ``SI``, ``SE`` and
``CLK`` included, and every output is left open. A constant 1 costs one of
the island's inverters.

Sizing
~~~~~~

The mix and the count follow what late fixes have needed here. Release
1.2's Q1 fix (section Functional ECO) was made as a base-layer ECO: 491
gates of the patched synthesis, 445 of them AO and OA gates, 132 cells the
router added to join them, and 383 repair buffers and inverters, 813 of
them within 20 um of one point beside the tracker. No flop was added. The
same change mapped by hand onto island gates is about 26 two-way selects,
two eight-input ORs and one gate for the new target bit, some 70 spare
cells spread over the tracker. This estimate was made from the patch and
was not run through an ECO. Design review E2's fix, to wake one waiter per
start and the oldest, needs an order of the waiters: an age matrix of 276
flops and about 1,700 two-input gates, or a queue of waiting entries in
about 96 flops and 460 to 750 gates. Neither fits in spare cells, so E2
waits for a release with new base layers. Any such fix must also wake the
next waiter when the woken one does not take the freed slot, or the others
can wait for a start that never comes. That case was found by reading the
tracker's RTL and has not been run in the pipeline model. Waking the lowest waiting index
instead, which is not the oldest, is about 90 two-input gates and would fit
in the tracker's islands.

Spares therefore serve fixes of tens of gates, such as a missed term, an
inverted enable or a register added to a path, and at least 1% of each
level's placed standard cells are spares. Every standard cell has an
island within 20 um in the slice and within 50 um in the spine, and the
cells of the tracker, the flip unit and the lookup pipeline within 17 um,
those of the ingress, the merges and the ring controller within 30 um.

Placement
~~~~~~~~~

``flow/spares.tcl`` runs after global placement, once the scan chains are
stitched (``POST_GLOBAL_PLACE_TCL``). It lays islands on a square raster
whose pitch covers the reach, drops the points with no cell in reach, moves
a point that falls in a macro's halo to the halo's nearest edge, and then
adds an island at each cell, taken in row order, that is still out of
reach, first for all cells and then for the busy units at their shorter
reach. The raster is laid 1 um inside the reach in the slice and 5 um in
the spine, since repair and legalization still move cells. Detailed
placement then legalizes the islands with the rest.

The gates and tie cells are marked dont_touch when they are created, and
the tie nets too, so repair neither sizes, buffers nor removes them. The
flop is left free until the clock tree is built, because the tree builder
stops at a dont_touch register, and is marked in the tree hook. Its clock
pin is on a tie net, so it is no sink of any tree and no clock check sees
it, and the chain checks (``scripts/scan_shift.py``,
``scripts/check_floorplan.py``) leave out a spare flop that no clock
reaches. Filler cells close the rows around the islands as around any
other cell.

``make spare-cells`` checks both routed levels: the islands' contents and
names, that every spare input is on a tie net and no spare output drives
anything, the reach of each kind from every standard cell, and the share.
The top level's three trunk buffers between the rows of slices stand in
channels with no logic and are left out of the reach.

Room in the slice
~~~~~~~~~~~~~~~~~

The slice keeps its outline, and its utilization must stay within 53% to
55% with the spares, aiming at 54%. Release 2.1's slice stood at 54.92%,
and the first layout with 69 islands at 55.33%. ``make cell-classes``
gives the slice's cell area by the step that added it
(``scripts/cell_classes.py``). Of release 2.1's 7,569.3 um2, registers took
4,175.1, synthesized logic 2,414.4, the clock tree 314.7, repair buffers
301.9, hold buffers 218.3, port buffers 36.9 and taps 97.8.

The hold buffers were the part beyond need. The layout tool's hold repair
pads ends that already meet its margin: at global route it put 1,530 hold
buffers on the slice for 113 ends that missed, mostly scan shift paths
that the tree had left a few picoseconds short of the 8 ps margin, and it
padded to about 7 ps even with a margin of 4 ps. With padding limited to
the ends that miss (``tools/slice_layout.tcl``), the hold buffers fell from
release 2.1's 3,396 to 2,033 at the same 8 ps margin. Setup repair also gives slack
beyond its margin back as area there, which took about 18 um2 more off.
The island raster was laid 1 um inside the 20 um reach instead of 3 um,
which took the slice from 69 islands to 50. These changes were judged one
at a time on the first layout's placement (run record Release 2.2):

.. list-table:: Slice utilization by change, on one placement
   :header-rows: 1

   * - layout
     - utilization
   * - first layout, 69 islands, hold margin 8 ps with padding
     - 55.35%
   * - hold margin 4 ps, with padding
     - 55.26%
   * - slew and load margins of repair 20% and 10% (from 30% and 20%)
     - 55.36%
   * - setup slack given back as area
     - 55.28%
   * - hold padding only at ends that miss, margin 8 ps
     - 54.98%
   * - the same, margin 3 ps
     - 54.89%

The margin stays 8 ps, since the sign-off read the slice's hold about 2 ps
below the flow's on these layouts and the flat run reads the slice's paths
as the slice does. Power recovery at global route stops in the stock flow
with two corners loaded (``report_power`` wants one scene), and run in the
tree hook it kept no move. Release 2.4's slice is at 54.82%, with 53
islands, short of the 54% aimed at: the rest of the area is registers and
synthesized logic (87%), which only a new synthesis of the RTL can change,
and the clock tree, whose gate copies set the tree's skew and insertion.

Using spares
~~~~~~~~~~~~

A metal-only ECO starts from the routed database of the level that
changes (``6_1_fill``), as the functional ECO's stage does. The patched
logic is mapped onto island kinds by hand or by synthesis limited to
them, and a scripted stage removes the fillers, takes each chosen spare's
inputs off its tie net, connects them and its output to the patched nets,
and reroutes only the touched nets (incremental global route, the wires of
each touched net destroyed, detailed route), then lays the fillers again.
No cell is added, removed, moved or resized, so the wells, diffusion,
gates, contacts, implants and the cells' own M1 stay, and the changed
masks are V1 and M2 upward, to M5 in the slice and M7 at the top level.
The ECO's sign-off configuration names the routed start database and the
layers to keep in its ``[frozen]`` table (``start``, ``layers``), and the
``frozen`` check then compares every instance's cell and place with the
start database, fill included. A slice ECO changes all eight slice
instances, which share one layout.

A spare flop that is used gets its ``CLK`` from the nearest leaf net of
its clock, which adds one sink to that leaf, so it must be listed under
``except`` of ``[frozen]``. It joins its stripe's scan chain by breaking
one ``QN`` to ``SI`` link between neighbours of the same clock, and its
``SE`` goes to the scan enable net. The chain stays ahead of its lockup
latch, and its inversion changes, which ``make scan-shift`` follows.

Checks
------

``scripts/check_floorplan.py`` holds a placed level and its settings to the
targets of this document. It checks the top routing layer and the layers of
all pins, utilization, the halos of rows around macros, the edges and
layers of pins, the slice's ``clk`` bar at its centre with the M5
blockages beside it, the SRAM pairs and the bias SRAM, the slice rows,
orientations, channels and margin, the M6 straps over the slices, and that
every chain runs from ``scan_in`` to ``scan_out`` in one clock and holds
every scan flop. ``make check-floorplan`` runs it on the placed slice, and
also on a copy with a pin on the wrong edge, an unmirrored SRAM, a broken
chain and the wrong top layer (``tests/cases/floorplan_bad``), where it must
report exactly those faults.

Results at placement
--------------------

Both levels were taken through global placement with the chains stitched
(run record First placements) and timed at the slow corner, with 5% derates, a 10% derate on the SRAMs,
35 ps of setup uncertainty and ideal clocks. Hold is the worst of both
corners before any hold repair. The SRAM arcs come from a typical view
alone, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - cell area (um2)
     - utilization
     - worst setup slack (ps)
     - TNS (ps)
     - worst hold slack (ps)
   * - ``dcoh_slice``
     - 33,604 and 3,265 taps
     - 6,065
     - 52.3%
     - 39.8
     - 0
     - -4.5
   * - ``dcoh``, spine only
     - 25,864 and 13,905 taps
     - 4,354
     -
     - 49.7
     - 0
     - 9.7

The slice's closest paths run from the registered SRAM data through the
ECC correction into ``u_lookup.u_decoded_s4`` (39.8 ps) and from
``u_lookup.g_stage[5].u_info`` through a carry chain into the write buffer
(46.8 ps). The spine's closest path runs inside ``u_flip_seq`` (49.7 ps).
In other placements of the spine, the paths from ``fatal_q`` to the valids
and readies at three edges of the die (27.2 ps) and from the reset
synchronizer's output to ``idle_q`` came closest. The clock trees, their
skew and the OCV on them will take from these margins.
