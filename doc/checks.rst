Project checks
==============

Short checks cover what the sign-off command does not measure: a four-state
simulation after reset, a scan shift through every chain of the slice and of
the whole engine, and the targets of the specification that the command does
not judge. Each check is a make target and prints its figures on lines that
begin with the target's name. It exits with 1 when a target is missed and
with 2 when an input cannot be read, so a missing file, an unparsed line or a
missing report section fails the check. Every check also fails on a bad input
kept under ``tests/cases/``. The commands of the simulator are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input
     - passes when
   * - ``xcheck``
     - the testbench ``tests/xcheck/dcoh_xcheck_tb.sv`` in four states, once on
       the RTL and once with the synthesized slice in all eight places
     - the RTL, the SRAM models in ``tb/models/``, the synthesized slice
       and the kit's cell models
     - no control output is X or Z in any sample, and the first requests
       complete
   * - ``scan-shift``
     - ``scripts/scan_shift.py`` on the placed slice, then the testbench
       ``tests/scan/scan_shift_tb.sv`` in four states
     - the slice after global placement, with the chains stitched
     - every chain is complete and shifts 200 bits to ``scan_out``
   * - ``scan-shift-top``
     - ``scripts/scan_shift.py`` with ``--slice-netlist``, then the
       testbench ``tests/scan/dcoh_scan_shift_tb.sv`` in four states
     - the stitched top netlist with the stitched slice netlist in all eight
       instances (``SCAN_TOP_NETLIST``, ``SCAN_SLICE_NETLIST``, by default
       those after global placement)
     - every chain runs through all eight slices in the order of their
       numbers, then through the spine and a lockup latch, and shifts 200
       bits to ``scan_out``
   * - ``slice-utilization``
     - ``scripts/check_targets.py utilization``
     - ``build/flow/slice/final/dcoh_slice.def`` (``SLICE_DEF``) and the
       kit's LEFs
     - utilization is 53.0% to 55.0%
   * - ``channel-widths``
     - ``scripts/check_targets.py channels``
     - ``build/flow/top/final/dcoh.def`` (``TOP_DEF``) and the slice's LEF
     - every channel between neighbouring slices is at most 12 um
   * - ``hold-buffer-share``
     - ``scripts/check_targets.py hold-buffers``
     - the final DEFs of both levels
     - hold buffers are at most 10% of the standard-cell area of each level
   * - ``slvt-share``
     - ``scripts/count_cells.py --check slvt``
     - the final netlists of both levels, or the synthesized ones while a
       level is not routed
     - SLVT cells are at most 35% of the cells of the slice, of the spine
       and of the engine
   * - ``count-cells``
     - ``scripts/count_cells.py``
     - as for ``slvt-share``
     - the engine has exactly 40 macros
   * - ``ir-drop-sum``
     - ``scripts/check_targets.py ir-sum``
     - ``build/signoff/dcoh_slice/report.json`` and
       ``build/signoff/dcoh/report.json`` from whole sign-off runs
     - the slice's drop plus the top's is at most 3% on every rail
   * - ``ir-drop-sum-1ghz``
     - the same, on the 1 GHz runs
     - ``build/signoff/dcoh_slice_1ghz/report.json`` and
       ``build/signoff/dcoh_1ghz/report.json``, whose drop analyses take the
       SRAM power at 1 GHz
     - as for ``ir-drop-sum``
   * - ``engine-lef-check``
     - ``scripts/compare_lef.py``
     - release 1.2's abstract of the engine
       (``tests/cases/engine_lef/release_1_2.lef``) and the one that
       ``make views-top`` writes
     - size, class, every pin in the same order, and each pin's direction,
       use and shapes are equal, so that the chip takes either grade
   * - ``edge-budgets``
     - layout sessions that time every slice data pin's worst setup path at
       the slow corner and 1.000 ns, in the slice alone and in each slice of
       the flat engine (``flow/edge_slacks.tcl``), then
       ``scripts/edge_budgets.py`` with the budgets of
       ``constraints/dcoh_slice.sdc``
     - the 1 GHz runs' final netlists and slow extractions of both levels
     - the spine's part of every interface's worst path (the slice's budget
       plus the slice run's slack less the flat run's) is within the
       interface's budget, both runs have positive slack, and no pin is
       timed in the flat run alone
   * - ``spare-cells``
     - ``scripts/spare_cells.py`` on each level
     - ``build/flow/slice/final/dcoh_slice.def`` (``SLICE_DEF``), and
       ``build/flow/top/final/dcoh.def`` (``TOP_DEF``) with the slice's LEF
     - every island is complete, every spare input is driven by a tie cell,
       no spare output drives a net, every standard cell has a spare of each
       kind within 20 um in the slice and 50 um at the top level, and spares
       are at least 1% of the level's standard cells
   * - ``check-views``
     - ``scripts/check_views.py``, after a layout session for each corner
       that times the routed slice's clock insertion without derates
     - the hand-off views in ``build/handoff/`` and the final DEFs of both
       levels
     - the abstracts of the slice and of the engine have their level's size,
       every pin with its layer, side, shape and direction, and M1 to the
       level's top routing layer blocked over the outline; every timing view
       has its corner's voltage and temperature and every signal pin; the
       slice's ``clk`` latency in each view is within 2 ps of the routed
       slice's, earliest and latest, and the constraints pass as in
       ``handoff-sdc``
   * - ``handoff-sdc``
     - ``scripts/check_views.py`` with ``--sdc-dir`` and the four sign-off
       configurations
     - ``build/handoff/sdc/`` and ``signoff/dcoh.toml``,
       ``dcoh_1ghz.toml``, ``dcoh_slice.toml`` and ``dcoh_slice_1ghz.toml``
     - every mode file of each configuration, and every body that it
       sources, is in the hand-off and equal to its source in
       ``constraints/``

The targets ``xcheck-bad`` and ``scan-shift-bad`` run those two checks on
their bad inputs and must fail, which the Makefile's ``xcheck-bad-fails``
and ``scan-shift-bad-fails`` test. Every other check has a target
``NAME-bad-fails`` of its own, which passes only when the check exits with 1
on its bad input and prints the expected line.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
   * - ``xcheck-bad``
     - ``tests/cases/xcheck_bad/fatal_no_reset.patch`` on a copy of the RTL
   * - ``scan-shift-bad``
     - ``tests/cases/scan_broken/break_chain.py`` on a copy of the placed
       slice
   * - ``scan-shift-top-bad-fails``
     - ``tests/cases/scan_top_broken/cut_slice_input.py`` on a copy of the
       top netlist, which leaves ``scan_in[4]`` of ``u_slice3`` open
   * - ``slice-utilization-bad-fails``
     - ``tests/cases/utilization_bad/dcoh_slice.def``, ten rows at 62%
       with fill cells beside
   * - ``channel-widths-bad-fails``
     - ``tests/cases/channels_bad/dcoh.def``, the slices with a 20 um channel
       between columns 1 and 2
   * - ``hold-buffer-share-bad-fails``
     - ``tests/cases/hold_buffers_bad/``, a slice whose cells are 17% hold
       buffers and a top with 2%
   * - ``slvt-share-bad-fails``
     - ``tests/cases/slvt_bad/all_slvt.sed`` on a copy of the synthesized
       slice, which makes every cell SLVT
   * - ``count-cells-bad-fails``
     - ``tests/cases/count_cells_bad/drop_bias_sram.sed`` on a copy of the
       synthesized slice, which removes the bias SRAM
   * - ``ir-drop-sum-bad-fails``
     - ``tests/cases/ir_drop_bad/``, two reports whose drops on ``VSS`` add
       up to 3.18%
   * - ``engine-lef-bad-fails``
     - ``tests/cases/engine_lef/bad.sed`` on a copy of release 1.2's
       abstract of the engine: a taller die, one pin moved by 64 nm and one
       pin's direction turned, each of which must be reported
   * - ``edge-budgets-bad-fails``
     - ``tests/cases/edge_budgets/``: one bus whose spine part exceeds its
       budget by 20 ps, one pin that only the flat run times and one
       negative flat slack, each of which must be reported
   * - ``spare-cells-bad-fails``
     - ``tests/cases/spare_cells/bad.sed`` on a copy of ``good.def``, a
       made-up slice with one island: a spare input on a logic net, a spare
       output on a net and the xor2 spare moved 22 um out of the island,
       each of which must be reported. ``good.def`` itself must pass.
   * - ``handoff-sdc-bad-fails``
     - ``tests/cases/handoff_sdc/``: the hand-off's SDC files without the
       1 GHz engine's mode file and with the slice's body edited by
       ``dcoh_slice.sdc.sed``, each of which must be reported
   * - ``check-views-bad-fails``
     - the sed scripts in ``tests/cases/views_bad/`` on copies of the
       views: a taller slice, a slice pin left out and one moved to M3, a
       slow view with another ``clk`` latency, an engine port left out, M7
       left open over the engine, and a typical view at the slow voltage

Four-state check
----------------

The testbench drives ``dcoh`` from a start in which all registers, SRAM
rows and inputs are X. At 2 ns both resets are asserted together for 40 ns,
their minimum length, with ``clk`` at 1.176 ns and ``ring_clk`` at 10 ns.
From 1 ns after the assertion the control outputs are sampled at every
falling edge of either clock until 900 ``clk`` cycles after release. The
control outputs are the ``*_valid`` and ``*_ready`` outputs of the top and
the 16 bits of ``ring_out``. Data inputs are X whenever their valid is 0,
so that no control output can follow idle data.

In the first cycle after release a ``RdShared`` and a ``DevRd`` are
presented and held, so each transfers at the first edge at which its port
is ready, right after the SRAM sweep. A read of the spine ``STATUS``
register is sent over the ring at the same time. The check also fails if
either request does not produce its response or completion and its
ordered request within the run.

The kit has cell models for RVT alone, so the LVT and SLVT cells of a
netlist are simulated with their RVT models, which have the same function.
The cells run without delays or timing checks.

The bad input is a patch that leaves ``fatal_q`` of the spine out of the
reset. The flag then stays X, and with it ``host_req_ready``,
``dev_req_ready`` and ``host_birsp_ready``.

Scan shift
----------

The script traces each chain backward from ``scan_out[n]`` to
``scan_in[n]`` through scan flops (from ``SI`` to ``QN``), lockup latches,
buffers and inverters. It counts the flops of each chain and the
inversions along it, since an ASAP7 scan flop has only ``QN``. It also
checks that each scan flop is on exactly one chain, that chains 0 to 7
are clocked from ``clk`` and chain 8 from ``ring_clk`` (through clock gates
whose test enable is ``scan_en``), and that the scan enable of each flop
comes from ``scan_en``. Flops that are not scan flops are listed.

For the top level the slice's netlist is traced first. The top's trace then
steps over a slice from its ``scan_out[n]`` to its ``scan_in[n]``, adding
the length and inversion of the slice's chain n. A top chain must pass
through chain n of each of the eight slices exactly once, in the order of
their numbers, and then through the spine's flops and a lockup latch to
``scan_out``. No spine flop may come before the last slice. Each slice chain
must end in its own lockup latch, and the ``clk``, ``ring_clk``,
``scan_en`` and ``scan_mode`` pins of every slice must come from the ports
of the same name. The lengths and inversions of the whole chains go to the
testbench.

The testbench then holds ``scan_mode`` and ``scan_en`` at 1 and runs both
clocks at 10 ns, rising together. Resets are held inactive and all
functional inputs are X. Each chain gets its own pseudo-random pattern, and
each of the first 200 bits must appear at ``scan_out`` after the chain's
length, inverted if the chain inverts. A chain that the trace finds broken
is still simulated over the part that reaches ``scan_out``, so the
failure shows in both.

The slice's bad input is made by ``tests/cases/scan_broken/break_chain.py``
from the placed netlist. It leaves open the scan input of the middle flop of
chain 4 (``SCAN_BREAK=cut``, the default), exchanges the scan inputs of
the middle flops of chains 3 and 4 (``SCAN_BREAK=swap``), or leaves open
the scan enable of the middle flop of chain 4 (``SCAN_BREAK=enable``). The
top's bad input ties ``scan_in[4]`` of ``u_slice3`` to ``1'bz`` in place of
the net from ``u_slice2``.

Layout targets
--------------

Utilization is the area of standard cells, taps and macros over the core
area, which is the bounding box of the rows. A standard cell is a master of
LEF class ``CORE`` with a signal pin. Fill and decap cells have supply pins
alone and are left out, and taps are the class ``CORE WELLTAP``. Sizes are
read at run time from the kit's LEFs under ``$FLOW_HOME``.

The channel check groups the eight slices into rows by their vertical span,
sorts each row by x and takes the gap between neighbours from the DEF's
placement and the slice's LEF size. It fails unless there are two rows of
four. It also prints the spine's height (from the lower row's top edge to the
upper row's bottom edge) and the left margin (from the die's edge to the
first column). Those two have no limit here, since ``check-floorplan-top``
holds them to the floorplan.

Hold buffers are the instances that hold repair inserts. The resizer names
them ``hold`` followed by a number (``HB3xp67`` and ``HB4xp67`` cells in a
small trial of hold repair), so the check matches instance names of the form
``holdN``. Their area is taken over the standard-cell area of each level,
counted as for utilization, so fill, decap, taps, SRAMs and slices are left
out.

Cell counts
-----------

The script counts the instances of each netlist by master and gives the
total as eight times the cells of the slice plus those of the spine. Taps,
fill and decap cells are not counted as cells. The total is printed with its
difference from the estimate of about 224,000 cells, and the macros must be
exactly 40. A cell is SLVT when its master ends in ``_ASAP7_75t_SL``. The
SLVT share is checked for the slice, for the spine and for the engine, where
the slice counts eight times. While a final netlist is missing, the script
counts the synthesized one of that level and says so in a note. Any
statement that it cannot read, or a master that is neither a standard cell,
an SRAM macro nor the slice, fails the check.

IR drop of both levels
----------------------

A whole sign-off run of each level writes the worst static drop of every
supply net into its ``report.json``, as an item ``drop/NET`` of the check
``ir``. The script adds the slice's figure to the top's for each rail. It
fails when a report, its ``ir`` check or a rail's figure is missing, or when
the two reports name different rails. The split of 0.6% to the slice and
2.4% to the top is judged by the sign-off command at each level.

Spare cells
-----------

Each level has islands of spare cells for later metal-only changes. Island
NN holds the tie cell ``spare_iNN_tielo`` (``TIELOx1_ASAP7_75t_L``) and
the spares ``spare_iNN_KIND_K`` below, all LVT but the flop, which is the
registers' RVT scan flop. A spare is known by its name and must have its
kind's master.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per island
   * - ``inv``
     - ``INVx2``
     - 2
   * - ``buf``
     - ``BUFx2``
     - 1
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 1 each
   * - ``aoi21``, ``oai21``, ``aoi22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
   * - ``xor2``
     - ``XOR2x1``
     - 1
   * - ``dff``
     - ``SDFHx1_ASAP7_75t_R`` (``D``, ``SI``, ``SE`` and ``CLK`` tied)
     - 1

Every signal input of a spare must be on a net whose only driver is a tie
cell (``TIELO`` or ``TIEHI``), and a spare output must be on no net or alone
on its net. Pin directions come from the LEFs. Reach is measured from the
centre of every standard cell to the centre of the nearest spare of each
kind, with width and height exchanged for orientations turned a quarter.
Spares and their tie cells, taps, fill and decap cells, SRAMs and slices are
not counted as standard cells, and the share is the spares over the rest.
The script prints, for each kind, the spares, the islands that hold it, the
cells out of reach and the farthest cell, then a verdict on names, islands,
inputs, outputs, reach and share. With ``--unit`` it also counts the
islands within reach of each named unit's cells, for the record, and
``--exempt`` leaves cells that no logic ECO would touch out of the reach,
each printed by name: the top level's three trunk buffers, which stand in
the channels between the rows of slices. A level without spares fails. The routed
layouts built before the islands were added fail at both levels with
``no spares``.

Results at placement
--------------------

Every run below was made on the working tree of commit ``b87315f``, before
either level was routed. The slice was synthesized and placed again from it
with a die of 160.92 um by 160.416 um. The top was placed earlier around
the 156.6 um by 156.624 um abstract of the slice and was not placed again.
The layout targets ran on the DEFs after global placement, given on the
make command line. The top's chains then ran through the spine first. They
run through the slices first since commit 0642355, with the same lengths
(run record Reset bypass and top-level chain order).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - ``make xcheck-rtl``
     - pass
     - 1,042 samples of 24 outputs, none unknown. ``host_req_ready`` is
       first 1 in cycle 271 after release. 1 host and 1 device request
       accepted, 1 response, 1 completion and 2 ordered requests.
   * - ``make xcheck-gate``
     - pass
     - the same figures
   * - ``make xcheck-bad``
     - fails, as it must
     - 2,410 unknown samples. ``host_birsp_ready`` is unknown from 3.9 ns
       after release, ``host_req_ready`` and ``dev_req_ready`` from 318 ns.
   * - ``make scan-shift``
     - pass
     - chains of 1,360, 1,361, 1,360, 1,361, 1,360, 1,361, 1,360, 1,361
       and 98 flops (10,982 in all), the odd lengths inverted, each with one
       lockup latch. 200 of 200 bits arrive at each ``scan_out``.
   * - ``make scan-shift-bad``
     - fails, as it must
     - With ``cut``, chain 4 is broken, 680 flops are on no chain and
       ``scan_out[4]`` is X.
   * - ``make scan-shift-top``
     - pass
     - chains of 11,785, 11,793, 11,784, 11,792, 11,784, 11,792, 11,784,
       11,792 and 860 flops. Each has 904 or 905 spine flops (76 on chain
       8), a lockup latch, then eight slice chains. 200 of 200 bits arrive
       at each ``scan_out`` after 11,994 edges.
   * - ``make scan-shift-top-bad-fails``
     - pass, since the check fails
     - chain 4 is broken at ``u_slice3``, 904 spine flops are on no chain,
       and ``scan_out[4]`` is X for all 200 bits.
   * - ``make slice-utilization SLICE_DEF=build/flow/slice/def/3_3_place_gp.def``
     - fails
     - 51.18% of a 25,290.5 um2 core: cells 6,524.8 um2, taps 97.8 um2,
       macros 6,320.2 um2. The same check gave 54.31% of 23,851.7 um2 with
       the 156.6 um slice.
   * - ``make slice-utilization-bad-fails``
     - pass, since the check fails
     - 62.00%, with 5.5 um2 of fill left out
   * - ``make channel-widths TOP_DEF=build/flow/top/def/3_3_place_gp.def``
     - pass
     - every channel 11.880 um, spine 41.016 um tall, left margin 8.208 um
   * - ``make channel-widths-bad-fails``
     - pass, since the check fails
     - widest channel 20.000 um
   * - ``make hold-buffer-share SLICE_DEF=... TOP_DEF=...`` on both placed
       DEFs
     - pass, with nothing to measure
     - no hold buffers yet at either level (6,524.8 um2 and 4,358.7 um2 of
       standard cells)
   * - ``make hold-buffer-share-bad-fails``
     - pass, since the check fails
     - slice 17.07%, top 2.02%
   * - ``make slvt-share``
     - pass
     - synthesized netlists: slice 0.8%, spine 0.7%, engine 0.8%. On the
       placed netlists (script run by hand): slice 2.1%, spine 1.1%, engine
       2.0%.
   * - ``make slvt-share-bad-fails``
     - pass, since the check fails
     - slice 100.0%, engine 92.6%
   * - ``make count-cells``
     - pass
     - synthesized netlists: slice 31,784 cells and 5 macros, spine 20,345
       cells, engine 274,617 cells (22.6% above the estimate of about
       224,000) and 40 macros
   * - ``make count-cells-bad-fails``
     - pass, since the check fails
     - 32 macros
   * - ``make ir-drop-sum``
     - fails
     - neither level has had a whole sign-off run, so
       ``build/signoff/dcoh_slice/report.json`` does not exist
   * - ``make ir-drop-sum-bad-fails``
     - pass, since the check fails
     - ``VDD`` 2.77%, ``VSS`` 3.18%

Six flops of each slice and ten of the spine are not scan flops. They are
the first and second stages of the reset synchronizers, which have an
asynchronous reset that no ASAP7 scan flop has.

Flat timing and clock figures
-----------------------------

``make flat-timing`` and ``make clock-figures`` (``tools/flat.mk``) time the
whole engine flat and measure insertion delay, skew and tap spread from the
corner pin, as Physical design describes. The functional mode is timed at
both grades, 1.176 ns (``func``, with the shift mode at 10 ns, ``make
flat-timing``) and 1.000 ns (``func_1ghz``, ``make flat-timing-1ghz``),
each at both corners. In the functional mode the flat
run also times the fall of ``rst_n`` to every ready and valid port through
the reset synchronizers' clear, against two periods with each port's output
budget. Each fails on the bad case in ``tests/cases/clocks_bad``
(``make flat-timing-bad-fails``, ``make clock-figures-bad-fails``, both in
CI), whose ready port needs 2.3 ns of output budget.

Checks of the functional ECO
-----------------------------

Release 1.2's ECO (Physical design, section Functional ECO) has checks of
its own. The sign-off command's frozen check judges what the ECO kept; the
project's checks judge the views and the test of the finding.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``eco-views``
     - ``scripts/compare_lef.py`` on the start layout's LEF of the slice
       and the ECO's
     - size, class, every pin in the same order, and each pin's direction,
       use and shapes are equal. The bad case (``make eco-lef-bad-fails``,
       in CI) moves one pin by 48 nm, turns one pin's direction and widens
       the slice, and exactly those three faults must be reported
   * - ``eco-frozen-check``
     - ``scripts/eco_frozen.py`` on the start layout's routed slice and the
       ECO's
     - the start cells that the ECO removed are exactly those listed in
       ``signoff/dcoh_slice_eco.frozen.toml``, which each ECO writes with
       its own configuration
   * - ``wake-path``
     - timing of one slice netlist with its sign-off extraction at the slow
       corner (``flow/wake_path.tcl``)
     - it gives figures only: the worst setup slack into the tracker's
       state, wait targets and late copies
   * - ``port-clocks``
     - the flat engine at 1.000 ns, one corner a session
       (``flow/port_clocks.tcl``)
     - it gives figures only, and fails when a group has no clocked
       register or a clock path cannot be read: each port register group's
       clock arrival against the engine's and the spine's mean, the early
       to late spread, one register's clock path stage by stage, the worst
       input paths, and every input endpoint's slack
   * - ``slack-groups``
     - timing of each level's final netlist from the 1 GHz sign-off runs
       with their slow extraction (``flow/slack_groups.tcl``)
     - it gives figures only: the setup endpoints below ``GROUPS_LIMIT``
       (0 ps by default), counted with their worst slack by unit and by
       register

Results on the routed levels
----------------------------

Release 2.4's own checks ran on the layouts of release 2.4, which a clean
clone of commit 8e674b7 builds to the same DEFs (run record Release 2.4,
with release 2.3's figures beside them). Every check passed at both
periods.

.. list-table:: Own checks on release 2.4's routed levels
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass at both corners in both modes at 1.176 ns, worst setup
       +136.8 ps, hold +4.8 ps, slice edges +28.2 ps and ring segments
       +95.5 ps at the fast corner, and the reset's path to the data ports
       at most 848.2 ps
   * - ``make flat-timing-1ghz``
     - pass at both corners, worst setup +21.7 ps (device ingress), hold
       +4.8 ps
   * - ``make clock-figures``
     - pass, insertion delay 563.6 ps, skew 53.6 ps and tap spread 8.8 ps
       at the slow corner, 407.9, 40.7 and 7.5 ps at the fast one
   * - ``make edge-budgets``
     - pass, every interface's spine part at least 117.7 ps inside its
       budget (``bisnp_valid``), both runs positive
   * - ``make spare-cells``
     - pass, slice 53 islands and 742 spares (1.79%), farthest cell
       19.25 um from a spare of its kind; spine 51 islands and 714 spares
       (2.39%), farthest 42.03 um
   * - ``make slice-utilization``
     - pass, 54.82%
   * - ``make channel-widths``
     - pass, 11.880 um
   * - ``make hold-buffer-share``
     - pass, slice 1.60%, top 2.21%
   * - ``make slvt-share``
     - pass, engine 8.9%
   * - ``make count-cells``
     - pass, 369,067 cells and 40 macros
   * - ``make scan-shift-top`` on the routed netlists
     - pass, nine chains, the spare flops left out
   * - ``make ir-drop-sum``, ``make ir-drop-sum-1ghz``
     - pass, at 850 MHz power VDD 0.862% and VSS 0.898%, at 1 GHz power
       VDD 1.005% and VSS 1.047%
   * - ``make xcheck``
     - pass
   * - ``make engine-lef-check``
     - pass, 698 pins and 824 pin shapes equal to release 1.2's
   * - ``make check-views`` (``make handoff``)
     - pass, 46 checks (26 on the views, 20 on the constraints of the
       four sign-off configurations), and the bad case fails as expected

Release 2.3's own checks ran on the layouts that make built from a clean
clone of commit 8d3117b (run record Release 2.3, with release 2.2's figures
beside them). Every check passed at both periods.

.. list-table:: Own checks on release 2.3's routed levels
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass at both corners in both modes at 1.176 ns, worst setup
       +149.7 ps, hold +6.6 ps, slice edges +25.8 ps and ring segments
       +99.2 ps at the fast corner, and the reset's path to the data ports
       at most 642.5 ps
   * - ``make flat-timing-1ghz``
     - pass at both corners, worst setup +10.5 ps (device ingress), hold
       +6.6 ps
   * - ``make clock-figures``
     - pass, insertion delay 561.6 ps, skew 49.4 ps and tap spread 5.1 ps
       at the slow corner, 407.7, 41.2 and 4.7 ps at the fast one
   * - ``make edge-budgets``
     - pass, every interface's spine part at least 25.8 ps inside its
       budget (``birsp_valid``), both runs positive
   * - ``make spare-cells``
     - pass, slice 55 islands and 770 spares (1.87%), farthest cell
       19.55 um from a spare of its kind; spine 60 islands and 840 spares
       (2.74%), farthest 42.16 um
   * - ``make slice-utilization``
     - pass, 54.91%
   * - ``make channel-widths``
     - pass, 11.880 um
   * - ``make hold-buffer-share``
     - pass, slice 1.73%, top 2.73%
   * - ``make slvt-share``
     - pass, engine 8.7%
   * - ``make count-cells``
     - pass, 367,317 cells and 40 macros
   * - ``make scan-shift-top`` on the routed netlists
     - pass, nine chains, the spare flops left out
   * - ``make ir-drop-sum``, ``make ir-drop-sum-1ghz``
     - pass, at 850 MHz power VDD 0.832% and VSS 0.884%, at 1 GHz power
       VDD 0.973% and VSS 1.038%
   * - ``make xcheck``
     - pass
   * - ``make engine-lef-check``
     - pass, 698 pins and 824 pin shapes equal to release 1.2's
   * - ``make check-views`` (``make handoff``)
     - pass, 46 checks (26 on the views, 20 on the constraints of the
       four sign-off configurations), and the bad case fails as expected

Release 2.2's own checks ran on the layouts that make built from a clean
clone of commit 9ce703a (run record Release 2.2, with release 2.1's figures
beside them). Every check passed at both periods.

.. list-table:: Own checks on release 2.2's routed levels
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass at both corners in both modes at 1.176 ns, worst setup
       +144.5 ps, hold +5.8 ps, slice edges +27.6 ps and ring segments
       +88.0 ps at the fast corner, and the reset's path to the data ports
       at most 982.7 ps
   * - ``make flat-timing-1ghz``
     - pass at both corners, worst setup +26.6 ps (device ingress), hold
       +5.8 ps
   * - ``make clock-figures``
     - pass, insertion delay 568.9 ps, skew 52.0 ps and tap spread 7.7 ps
       at the slow corner, 413.8, 42.8 and 7.3 ps at the fast one
   * - ``make edge-budgets``
     - pass, every interface's spine part at least 50.5 ps inside its
       budget, both runs positive
   * - ``make spare-cells``
     - pass, slice 50 islands and 700 spares (1.70%), farthest cell
       19.51 um from a spare of its kind; spine 48 islands and 672 spares
       (2.20%), farthest 41.94 um
   * - ``make slice-utilization``
     - pass, 54.86%
   * - ``make channel-widths``
     - pass, 11.880 um
   * - ``make hold-buffer-share``
     - pass, slice 1.84%, top 2.52%
   * - ``make slvt-share``
     - pass, engine 8.7%
   * - ``make count-cells``
     - pass, 366,849 cells and 40 macros
   * - ``make scan-shift-top`` on the routed netlists
     - pass, nine chains, the spare flops left out
   * - ``make ir-drop-sum``, ``make ir-drop-sum-1ghz``
     - pass, at 850 MHz power VDD 0.911% and VSS 0.881%, at 1 GHz power
       VDD 1.065% and VSS 1.035%
   * - ``make xcheck``
     - pass
   * - ``make engine-lef-check``
     - pass, 698 pins and 824 pin shapes equal to release 1.2's
   * - ``make check-views`` (``make handoff``)
     - pass, 26 checks, and the bad case fails as expected

Release 2.1's own checks ran on the layouts that make built from a clean
clone (run record Release 2.1, with release 2.0's figures beside them).
Every check passed at both periods.

.. list-table:: Own checks on release 2.1's routed levels
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass at both corners in both modes at 1.176 ns, worst setup
       +127.5 ps, hold +7.6 ps, slice edges +29.3 ps and ring segments
       +89.3 ps at the fast corner, and the reset's path to the data ports
       at most 846.3 ps
   * - ``make flat-timing-1ghz``
     - pass at both corners, worst setup +2.5 ps (``dev_req_data[59]``),
       hold +7.6 ps
   * - ``make clock-figures``
     - pass, insertion delay 561.0 ps, skew 44.6 ps and tap spread 9.1 ps
       at the slow corner, 403.3, 33.3 and 8.7 ps at the fast one
   * - ``make edge-budgets``
     - pass, every interface's spine part at least 62.2 ps inside its
       budget, both runs positive
   * - ``make slice-utilization``
     - pass, 54.92%
   * - ``make channel-widths``
     - pass, 11.880 um
   * - ``make hold-buffer-share``
     - pass, slice 2.92%, top 2.44%
   * - ``make slvt-share``
     - pass, engine 6.9%
   * - ``make count-cells``
     - pass, 370,114 cells and 40 macros
   * - ``make scan-shift-top`` on the routed netlists
     - pass, nine chains
   * - ``make ir-drop-sum``, ``make ir-drop-sum-1ghz``
     - pass, at 850 MHz power VDD 0.903% and VSS 0.897%, at 1 GHz power
       VDD 1.051% and VSS 1.047%
   * - ``make xcheck``
     - pass
   * - ``make engine-lef-check``
     - pass, 698 pins and 824 pin shapes equal to release 1.2's
   * - ``make check-views`` (``make handoff``)
     - pass, 26 checks, and the bad case fails as expected

Release 2.0's own checks passed but ``make flat-timing-1ghz``, which
missed 1.000 ns by 3.6 ps at the device ingress (run record Release 2.0).
The release run of commit 5afd593 ran every check again on release 1.2's
patched layouts, and each passed (run record Release 1.2). Release 1.1's
own results follow.

.. list-table:: Own checks on the routed levels of commit afa8390 (run record Release 1.1)
   :header-rows: 1

   * - check
     - result
   * - ``make slice-utilization``
     - pass, 53.97%
   * - ``make channel-widths``
     - pass, 11.880 um, spine 41.544 um, left margin 8.208 um
   * - ``make hold-buffer-share``
     - pass, slice 3.07%, top 1.97%
   * - ``make slvt-share``
     - pass, engine 3.7%
   * - ``make count-cells``
     - pass, 356,028 cells and 40 macros
   * - ``make scan-shift-top`` on the routed netlists
     - pass, nine chains of 12,112 to 12,120 and 860 flops, 200 of 200 bits
       on each
   * - ``make xcheck``
     - pass, no unknown on 24 control outputs over 900 cycles after reset,
       RTL and synthesized netlist
   * - ``make flat-timing``
     - pass at both corners in both modes, and the reset's path to the
       data ports at most 927.7 ps
   * - ``make clock-figures``
     - pass, insertion delay 570.2 ps, skew 59.0 ps and tap spread 5.9 ps
       at the slow corner, 416.2, 60.8 and 4.9 ps at the fast one
   * - ``make ir-drop-sum``
     - pass, 0.701% on VDD and 0.881% on VSS
   * - ``make check-views`` (``make handoff``)
     - pass, 26 checks, and the bad case fails as expected

Not checked
-----------

The scan shift runs without cell delays, so it shows the order and polarity
of the chains but not their hold margins. No own check is made with a
random start state, with a reset of one domain alone, or with cell delays.
