# Sesimbra-DCOH

Sesimbra-DCOH is the device coherency engine of one coherent host link in
front of 128 GiB of host-managed device memory. A snoop filter records every
line that the host may cache, a bias table lists the pages in host bias, a
conflict tracker keeps requests to the same line in arrival order, and the
engine back-invalidates host copies before a device access or a filter
eviction could break them. It is built for the ASAP7 kit at 850 MHz as a top
level `dcoh` (spine logic) around eight hardened snoop-filter slices
`dcoh_slice`, each with four 256x128 and one 256x64 SRAM.

![The routed engine: cells coloured by unit, SRAMs and clock trees](runs/engine_units.png)

The routed engine of commit afa8390, drawn by `make readme-picture`.
Cells are coloured by the unit in their instance name, and the lookup
pipeline includes S1 and the write buffer. Synthesis names most gates
without their hierarchy, so each of these takes the unit of most of its
neighbours. The grey blocks are the 40 SRAMs. Thin white lines are the
clock nets of both levels down to the last buffers and clock gates, and the
thick line is the trunk from the clock pin at the lower-left corner with
the H-tree to the slice taps. The power grid, fillers and tap cells are not
drawn. Release 1.2 changes only the slice's cells that
`runs/slice_eco.png` shows (`make eco-picture`).

**Release 1.2 is commit 5afd593.** It fixes the design review's finding Q1
by a functional ECO on release 1.1's routed slice: a read of an idle bias
set that finds all eight flip requests of its slice held now waits for the
next start of any of them, not for the start of slot 0 (Physical design,
section Functional ECO). At that commit `rtl/` and `tb/` hold release 1.1's
RTL and testbench, and release 1.2's change is `eco/rtl.patch` with its
test in `eco/tb.patch`, which `make` applies to a copy in `build/eco/src`.
The sign-off command gives SIGNOFF PASS at both levels, `dcoh_slice_eco` and
`dcoh_eco`, in its release runs on the layouts that `make signoff` built
from a clean checkout, and every one of the project's own checks passes
(`runs/release_1_2.rst`). Release 1.2 builds from its commit
(`git checkout 5afd593`, then `make signoff`). Since then both patches are
part of `rtl/` and `tb/`, and `eco/` holds no patch. Release 1.1 (commit
afa8390, record `runs/release_1_1.rst`) and release 1.0 (commit e32684a,
record `runs/release_1_0.rst`) stay buildable from their commits.

RTL freeze: the RTL of commit eb125cb was frozen with the slice outline of
160.92 x 160.416 um (25,814 um2) and the engine's die of 695.68 x 364.77 um
(253,763 um2). Two later RTL changes each had a failing report or test as
their reason: the reset synchronizers' scan bypass behind a wrapper (the
reset crossing check) and six-entry output queues in the slice (the lookup
rate of one slice). Every release contains both.

## Targets and results

Figures come from the release run of commit 5afd593 (`make signoff` from a
clean clone, then the release runs of the sign-off command on the same
layouts), recorded in `runs/release_1_2.rst` beside release 1.1's. SRAM
timing and power rest on a typical-only model and the specification's power
estimates, so every figure that involves the SRAMs is an estimate.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| main clock, setup, flat across both levels | 1.176 ns, slow corner | +19.9 ps worst slack (func, the slice's new wake path), no failing endpoint | `make flat-timing`, 5afd593 |
| hold, flat across both levels | met, also at the fast corner | +6.7 ps worst; slice edges +23.3 ps and more; ring segments +89.2 ps and more | same |
| setup and hold, each level alone | met at every corner and mode | slice +26.5 / +6.7 ps, top +92.7 / +8.2 ps | sign-off `slack`, 5afd593 |
| throughput | at least 2.0 requests per cycle | 2.000 | sign-off bench, `+test=workload`, 5afd593 |
| back-invalidates | at least 1.0 per cycle, BIRsp after 64 cycles | 1.000 | same, `+test=backinv` |
| host request to ordered request | at most 12 cycles without contention | 12 | same, `+test=latency` |
| one lookup per cycle per slice | 32 lookups in 32 cycles | 32 cycles | same, `+test=latency` |
| read of an idle bias set, all eight flip requests held (Q1) | grant within 100 cycles | 88 cycles (241 on release 1.1's RTL, `runs/q1_test.rst`) | sign-off bench, `+test=latency`, 5afd593 |
| tracker entries | 24 to 48 after trial synthesis | 24, workload peak 7 | `runs/tracker_depth.rst`, sign-off bench |
| slice utilization | 54% | 54.25% of 25,290.5 um2 | `make slice-utilization`, 5afd593 |
| channels between slices | at most 12 um | 11.88 um | `make channel-widths`, 5afd593 |
| insertion delay from the corner pin | at most 600 ps | 570.2 ps slow, 416.3 ps fast | `make clock-figures`, 5afd593 |
| skew | at most 100 ps | 59.0 ps slow, 60.8 ps fast | same |
| arrival spread across slice taps | at most 25 ps at both corners | 5.9 ps slow, 4.9 ps fast | same |
| hold buffers | at most 10% of cell area per level | slice 3.04%, top 1.97% | `make hold-buffer-share`, 5afd593 |
| SLVT share | at most 35% of cells | 4.2% of the engine | `make slvt-share`, 5afd593 |
| cells, macros | about 224,000, 40 | 362,836 after routing, 40 macros (release 1.1: 283,378 after synthesis, `runs/cell_count.rst`) | `make count-cells`, 5afd593 |
| static IR drop | 3% per rail, shared 2.4% top and 0.6% slice | slice 0.344% (VDD) and 0.359% (VSS), top 0.353% and 0.522%, sum 0.697% and 0.880% | sign-off `ir`, `make ir-drop-sum`, 5afd593 |
| the ECO's size (its own targets) | at most 1,030 cells added, 162 removed, 2,708 nets rerouted; no start cell moved or resized | 1,006 added, 155 removed, 2,306 nets, none moved or resized; top level unchanged | sign-off `frozen` and `goals`, 5afd593 |

## Status

Signed off by the sign-off command in its release runs: both levels of
release 1.2, with every check of theirs (function, equivalence with the
patched synthesis and the patched RTL, the frozen start, crossings, timing
at every corner and mode, electrical, clocks, routing, power grid and
static drop, DRC on the deck's windows, LVS of the wiring, levels, goals
and record). The flat run across both levels meets setup and hold at both
corners in both modes.

Open: the design review's findings E1 and E2 of the ECO's review
(`doc/design_review.rst`). E1: the slice's setup slack fell from 75.5 to
26.5 ps with the new wake path, which meets timing but keeps less margin.
E2: each flip start wakes every request that waits for any slot, up to 17
lookups for one start, and with many waiting reads the mean grant grew
(604 against 493 cycles in one case); no test covers it. Mutants that no
test catches are listed with their reasons in `doc/bench.rst`, and both
draws meet their bars. ASAP7 has no LVS deck with devices; the sign-off
command traces metal and vias to the cell pins only. Figures that involve
the SRAMs rest on their typical-only model and are estimates.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design and
bench, mutant and coverage checks at both levels, synthesis and placement
of the slice and the
top through global placement, the placed-design and floorplan checks, the
equivalence of the placed slice netlist with the RTL, the early sign-off
check of each level's constraints, the four-state check after reset, the
scan shift through every slice chain, and the cell count. Each check that
the project writes has a bad input on which it is seen to fail. The two
function runs and the flow run side by side in three lanes within 15 cores
(`scripts/run_lanes.sh`), and each lane's log is printed when all have ended.

Other targets: `make signoff` (every level to GDS, the sign-off command on
both levels and the own checks on the routed layouts, outside CI;
`SIGNOFF_ARGS=--release` gives the release run), `make eco` (the stages of a
functional ECO whose patches stand in `eco/`, `eco.mk`), `make eco-picture`,
`make wake-path`, `make cell-classes`, `make route-slice`,
`make views-slice`, `make final-top`, `make handoff` (the views for chip
integration, checked against the routed layouts), `make flat-timing`,
`make clock-figures`, `make pictures`, `make readme-picture`, and
`make model` (the protocol models, outside CI).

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
