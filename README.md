# Sesimbra-DCOH

Sesimbra-DCOH is the device coherency engine of one coherent host link in
front of 128 GiB of host-managed device memory. A snoop filter records every
line that the host may cache, a bias table lists the pages in host bias, a
conflict tracker keeps requests to the same line in arrival order, and the
engine back-invalidates host copies before a device access or a filter
eviction could break them. It is built for the ASAP7 kit at 850 MHz as a top
level `dcoh` (spine logic) around eight hardened snoop-filter slices
`dcoh_slice`, each with four 256x128 and one 256x64 SRAM.

![The routed engine: eight slices around the spine](runs/top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have
been through the sign-off command; the misses that remain are listed in
`signoff/pending` with their figures (see Status).

RTL freeze: the RTL of commit eb125cb is frozen, with the slice outline of
160.92 x 160.416 um (25,814 um2), which gives the routed slice 54%
utilization, and the engine's die of 695.68 x 364.77 um (253,764 um2).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named beside them (records in `runs/`). SRAM
timing rests on a typical-only model, so every timing figure is an
estimate.

| target (specification) | limit | measured | run |
|---|---|---|---|
| main clock, slow corner, setup | 1.176 ns | slice +38.4 ps, spine +57.0 ps worst slack at global placement, ideal clocks | `runs/index.rst`, placement of commit 4b9c133 |
| hold at the fast corner | met | slice -4.5 ps, spine +17.5 ps at placement, no hold repair yet | same |
| throughput | at least 2.0 requests per cycle | 2.000 | testbench `+test=workload`, `runs/bench.rst`, commit 857dc93 |
| back-invalidates | at least 1.0 per cycle, BIRsp after 64 cycles | 1.000 | `+test=backinv`, same |
| host request to ordered request | at most 12 cycles | 12 | `+test=latency`, same |
| tracker depth (24 entries) | above the workload's peak with a margin | peak 15 | `+test=workload`, same |
| slice utilization | 54% | 53.8% at placement | `make check-floorplan` |
| channels between slices | at most 12 um | 11.88 um | `doc/physical.rst` |
| SLVT share | at most 35% of cells | 1.0% | `make count-cells` |
| cells, macros | about 224,000, 40 | 273,713 cells, 40 macros | `make count-cells`, commit 4b9c133 |
| insertion delay, skew, tap spread | 600 ps, 100 ps, 25 ps | not built | |
| hold-buffer share | at most 10% of cell area per level | not built | |
| static IR drop | 3% per rail (2.0% top, 1.0% slice) | not run | |

## Status

Closed: the interface specification, the protocol models, the RTL of both
levels, the testbench and reference model, constraints in both modes, the
flow through global placement at both levels with scan chains stitched, and
the checks that CI runs on every landing.

Open, with their figures in `signoff/pending`: the clock trees (the
scripted H-tree), hold repair, routing, GDS, extracted flat timing, power
and IR drop, and every sign-off check that needs a routed layout.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design and
bench checks at both levels, synthesis and placement of the slice and the
top through global placement, the placed-design and floorplan checks, the
equivalence of the placed slice netlist with the RTL, the early sign-off
check of each level's constraints, the four-state check after reset, the
scan shift through every slice chain, and the cell count. Each check that
the project writes has a bad input on which it is seen to fail.

Other targets: `make synth-slice`, `make place-slice`, `make synth-top`,
`make place-top`, `make pictures`, and `make model` (the protocol models,
outside CI).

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
- `doc/physical.rst`: floorplan, clocking, power grid and budgets.
- `doc/models.rst`: the protocol models and what they found.
- `doc/design_review.rst`: the review findings and their tests.
- `doc/integration.rst`: notes for chip integration.
- `doc/checks.rst`: the project's own checks.
- `runs/`: the table of runs and a record of each run that decided something.
