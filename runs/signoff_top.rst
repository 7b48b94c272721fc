Whole sign-off of the routed top level
======================================

``signoff run signoff/dcoh.toml --record`` on the routed top level of
commit e1c3b59, built on the routed slice of commit 393453d and its views
(all groups, both modes, slow, typical and fast corners). The top is timed
with the slice's Liberty views; paths inside the slices and across their
edges are in the flat run (Physical design, Flat timing).

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  crossings    9 of 10 items passed
        fail reset/rst_n: ring_rst_n to u_spine_regs.ctrl_quiesce: stage 1 of 2 (u_spine_regs.ctrl_quiesce)
             must feed one flip-flop of its own clock and nothing else
    FAIL  equiv        5 of 6 items passed
        fail macros: 9 of 2432 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0] ...
    FAIL  rtl          5 of 6 items passed (the same nine inputs)
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.9261 % (at most 2), 20.5 mV at u_slice3 (607.38, 283.77)
        fail drop/VSS: 3.8489 % (at most 2), 26.9 mV at u_slice6 (434.148, 80.769)

Causes
------

The reset crossing has the cause found in the slice: synthesis made the
scan bypass of the spine's ring reset synchronizer into an ``OA222`` whose
consensus term still reads ``ring_rst_n``.

The stitch drives the slices' scan inputs, which the RTL ties low. The
sign-off command's ``[[inserted]]`` table names only the top's own ports
(``u_slice*/scan_in*`` was refused as matching no port), so these nine
macro inputs stay compared. With ``scan_en`` at 0 they reach only the
slices' chains, which ``make scan-shift-top`` checks on the routed
netlists. The items stand in ``signoff/pending`` with a reason that starts
with "tool:".

The static drop at the top is over its share of 2.0% on both rails, worst
at the slice pins. The feed points are bumps every 50 um per rail on M9,
and every slice draws its current through M6 straps of 0.288 um every
9.72 um down to its own M5 straps. Adding the slice's 0.398% gives 4.25% on
VSS against the 3% per rail. The grid above the slices, the bump pitch and
the split between the levels are the next work.

The mutants check passed. Not finished when this record was written: the
drc, levels, goals and record checks of this run, so ``runs/signoff.csv``
holds no row of the top level yet.
