# Sesimbra-DCOH

Sesimbra-DCOH is the device coherency engine of one coherent host link in
front of 128 GiB of host-managed device memory. A snoop filter records every
line that the host may cache, a bias table lists the pages in host bias, a
conflict tracker keeps requests to the same line in arrival order, and the
engine back-invalidates host copies before a device access or a filter
eviction could break them. It is built for the ASAP7 kit as a top level
`dcoh` (spine logic) around eight hardened snoop-filter slices `dcoh_slice`,
each with four 256x128 and one 256x64 SRAM, and is sold at two speed
grades, 850 MHz and 1 GHz, from the same layouts.

![The routed engine: cells coloured by unit, SRAMs and clock trees](runs/engine_units.png)

The routed engine of release 2.4, drawn by `make readme-picture`. Cells
are coloured by the unit in their instance name, and the lookup pipeline
includes S1 and the write buffer. Synthesis names most gates without their
hierarchy, so each of these takes the unit of most of its neighbours. The
grey blocks are the 40 SRAMs, and the yellow frames are the spare-cell
islands, drawn larger than they are. Thin white lines are the clock nets
of both levels down to the last buffers and clock gates, and the thick
line is the trunk from the clock pin at the lower-left corner with the
H-tree to the slice taps. The power grid, fillers and tap cells are not
drawn.

**Release 2.4 is commit b051c84.** Both levels are built once with the main
clock at 1.000 ns, in release 1.2's slice outline and engine die and with
its engine ports, and are signed off by four configurations: `dcoh_slice`
and `dcoh` at 850 MHz, `dcoh_slice_1ghz` and `dcoh_1ghz` at 1 GHz
(Physical design, section Speed grade). **Both grades are signed off:** all
four configurations give SIGNOFF PASS in their release runs, the lock
included, and every own check passes at both periods. Release 2.4 mends
the slices' `PEAK`, which now keeps its value through a reset of
`ring_clk` alone, and lays both levels out again, with spare-cell islands
for metal-only ECOs (Physical design, section Spare cells). The record is
`runs/release_2_4.rst`.

Release 2.3 is commit 08cbb87 (record `runs/release_2_3.rst`), signed off
at both grades with the fault of `PEAK`, and builds from its commit.
Release 2.2 is commit 2318ae7 (record `runs/release_2_2.rst`), signed off
at both grades with the crossing's fault, and builds from its commit.
Release 2.1 is commit 3fe8fbf (record `runs/release_2_1.rst`), signed off
at both grades without spare cells, and builds from its commit.
Release 2.0 is commit 457865f (record `runs/release_2_0.rst`), signed off
at 850 MHz only, and builds from its commit.
Release 1.2 is commit 5afd593 (record `runs/release_1_2.rst`). At that
commit `rtl/` and `tb/` hold release 1.1's RTL and testbench, and release
1.2's change is `eco/rtl.patch` with its test in `eco/tb.patch`, which
`make` applies to a copy in `build/eco/src`. Release 1.2 builds from its
commit (`git checkout 5afd593`, then `make signoff`). Since then both
patches are part of `rtl/` and `tb/`, and `eco/` holds no patch. Release
1.1 (commit afa8390, record `runs/release_1_1.rst`) and release 1.0 (commit
e32684a, record `runs/release_1_0.rst`) also build from their commits.

RTL freeze: the RTL of commit eb125cb was frozen with the slice outline of
160.92 x 160.416 um (25,814 um2) and the engine's die of 695.68 x 364.77 um
(253,763 um2), which every later release keeps.

## Targets and results

Figures come from the release runs of the four configurations and the own
checks on the layouts of release 2.4, which a clean clone of commit 8e674b7
builds to the same DEFs (`runs/release_2_4.rst`, with release 2.3's figures
beside them). SRAM timing and power rest on a typical-only
model and the specification's power estimates, so every figure that
involves the SRAMs is an estimate. The figures that do not depend on the
period are given once.

| target (specification) | limit | measured | run |
|---|---|---|---|
| main clock at 850 MHz, setup, flat across both levels | 1.176 ns, slow corner | +136.8 ps worst slack, no failing endpoint | `make flat-timing` |
| main clock at 1 GHz, setup, flat across both levels | 1.000 ns, slow corner | +21.7 ps worst slack (device ingress), no failing endpoint | `make flat-timing-1ghz` |
| port inputs at 1 GHz, flat, setup / hold | met; 10 ps aimed at | device ingress 21.7 / 16.4 ps, `dev_cpl_ready` 23.2 / 21.7 ps, memory readies 31.0 / 33.0 ps, host inputs 95.4 / 30.2 ps | `make port-clocks` |
| hold, flat across both levels | met, also at the fast corner | +4.8 ps worst at both grades; slice edges +28.2 ps and more; ring segments +95.5 ps and more | `make flat-timing`, `make flat-timing-1ghz` |
| slice budgets true to the engine | spine's part within each interface's budget | every interface, at least 117.7 ps inside | `make edge-budgets` |
| setup and hold, each level alone, 850 MHz | met at every corner and mode | slice +153.6 / +4.8 ps, top +129.4 / +5.0 ps | sign-off `slack`, `dcoh_slice`, `dcoh` |
| setup and hold, each level alone, 1 GHz | met at every corner and mode | slice +54.3 / +4.8 ps, top +25.5 / +5.0 ps | sign-off `slack`, `dcoh_slice_1ghz`, `dcoh_1ghz` |
| throughput | at least 2.0 requests per cycle | 2.000 | sign-off bench, `+test=workload` |
| back-invalidates | at least 1.0 per cycle, BIRsp after 64 cycles | 1.000 | same, `+test=backinv` |
| host request to ordered request | at most 12 cycles without contention | 12 | same, `+test=latency` |
| one lookup per cycle per slice | 32 lookups in 32 cycles | 32 cycles | same, `+test=latency` |
| read of an idle bias set, all eight flip requests of its slice held, seven able to start (Q1) | grant within 100 cycles of its transfer | 88 cycles | same, `+test=latency` |
| tracker entries | 24 to 48 after trial synthesis | 24, workload peak 7 | `runs/tracker_depth.rst`, sign-off bench |
| slice utilization | 54%, within 53% to 55% | 54.82% of 25,290.5 um2, spares included | `make slice-utilization` |
| spare cells for metal-only ECOs | at least 1% of placed cells, every cell within about 20 um (slice) and 50 um (spine) of each kind | slice 53 islands, 742 spares (1.79%), farthest 19.3 um; spine 51 islands, 714 spares (2.39%), farthest 42.0 um | `make spare-cells` |
| channels between slices | at most 12 um | 11.88 um | `make channel-widths` |
| insertion delay from the corner pin | at most 600 ps | 563.6 ps slow, 407.9 ps fast | `make clock-figures` |
| skew | at most 100 ps | 53.6 ps slow, 40.7 ps fast | same |
| arrival spread across slice taps | at most 25 ps at both corners | 8.8 ps slow, 7.5 ps fast | same |
| hold buffers | at most 10% of cell area per level | slice 1.60%, top 2.21% | `make hold-buffer-share` |
| SLVT share | at most 35% of cells | 8.9% of the engine | `make slvt-share` |
| cells, macros | about 224,000, 40 | 369,067 after routing, 40 macros; synthesized slice 34,707, spine 20,112 | `make count-cells`, sign-off `size` |
| static IR drop at 850 MHz power | 3% per rail, shared 2.4% top and 0.6% slice | VDD 0.862%, VSS 0.898% (slice 0.340% and 0.355%, top 0.522% and 0.543%) | sign-off `ir`, `make ir-drop-sum` |
| static IR drop at 1 GHz power | the same | VDD 1.005%, VSS 1.047% (slice 0.399% and 0.418%, top 0.606% and 0.629%) | sign-off `ir`, `make ir-drop-sum-1ghz` |
| power (estimate) | | engine 260.25 mW at 850 MHz, 304.25 mW at 1 GHz; slice 31.56 and 36.92 mW | sign-off `power` |

## Status

Signed off at 850 MHz and at 1 GHz by the sign-off command in the release
runs of all four configurations (lock, function, equivalence, crossings,
timing at every corner and mode, electrical, clocks, routing, power grid
and static drop, DRC on the deck's windows, LVS of the wiring, levels,
goals and record) and by every own check at both periods. Every port input
has 10 ps or more of setup and hold in the flat run at 1.000 ns (least
16.4 ps, device ingress hold). Both levels carry spare-cell islands for
metal-only ECOs (Physical design, section Spare cells; integration notes,
section Spare cells). The slice is at 54.82% with them, within its bound of
55% but not at the 54% aimed at (run record Release 2.4).

Also open: design review E2 (each flip start wakes every request that
waits for any slot; no test covers it), in `doc/design_review.rst`; its fix
needs new base layers. Mutants that no test catches are listed with their
reasons in `doc/bench.rst`, and both draws meet their bars. ASAP7 has no
LVS deck with devices; the sign-off command traces metal and vias to the
cell pins only. Figures that involve the SRAMs rest on their typical-only
model and are estimates.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design and
bench, mutant and coverage checks at both levels, synthesis and placement of
the slice and the top through global placement at 1.000 ns, the
placed-design and floorplan checks, the equivalence of the placed slice
netlist with the RTL, the early sign-off check of each level's constraints
at both grades, the four-state check after reset, the scan shift through
every slice chain, the cell count, and the hand-off's constraint check.
Each check that the project writes has a bad input on which it is seen to
fail. The two function runs and the
flow run side by side in three lanes within 15 cores
(`scripts/run_lanes.sh`). Once both levels are placed, the flow lane
splits in three: the engine-level scan shift, its bad case, and the other
checks. Each lane's log is printed when all have ended.

Other targets: `make signoff` (every level to GDS, the four sign-off
configurations in two lanes and the own checks on the routed layouts,
outside CI; `SIGNOFF_ARGS=--release` gives the release run), `make eco` (the
stages of a functional ECO whose patches stand in `eco/`, `eco.mk`), `make
eco-picture`, `make wake-path`, `make cell-classes`, `make route-slice`,
`make views-slice`, `make final-top`, `make handoff` (the views for chip
integration, both grades' constraints included, checked against the routed
layouts and the engine's LEF against release 1.2's), `make handoff-sdc`
(the hand-off's constraints alone), `make flat-timing`, `make
flat-timing-1ghz`, `make slack-groups`, `make clock-figures`, `make
port-clocks`, `make edge-budgets`, `make pictures`, `make readme-picture`,
and `make model` (the protocol models, outside CI).

The project needs the machine's tools: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3, and the team's
synthesis, layout, simulation and equivalence tools, whose use is described
in `tools/README.rst`. Sign-off is the installed `signoff` command; only its
SIGNOFF PASS is sign-off. `build/` holds every result and is never
committed.

## Documents

- `doc/plan.rst`: the design specification.
- `doc/interface.rst`: ports, formats, ordering, flips, resets and
  registers, written to verify from.
- `doc/physical.rst`: floorplan, clocking, power grid, budgets and the
  functional ECO.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the review findings and their tests.
- `doc/integration.rst`: notes for chip integration.
- `doc/checks.rst`: the project's own checks.
- `runs/`: the table of runs and a record of each run that decided something.
