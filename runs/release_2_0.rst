Release 2.0
===========

Release 2.0 is the engine at two speed grades, 850 MHz and 1 GHz, from one
pair of layouts built with ``clk`` at 1.000 ns (Physical design, section
Speed grade). The engine keeps release 1.2's outline and ports, so the
chip takes either grade with no change at its level. The layouts were
built from a clean clone of commit ca7c870, whose RTL is that of commit
63e1230, and the release commit is 457865f. All four configurations give
SIGNOFF PASS in their release runs on these layouts, and every own check
passes at 850 MHz. The 1 GHz grade is not signed off: the flat run misses
1.000 ns by 3.6 ps at the device ingress.

What changed
------------

- The sources hold release 1.2's ECO: ``rtl/`` and ``tb/`` take its two
  patches, and ``tb/`` is the testbench as release 1.2 released it.
- The flow builds both levels at 1.000 ns, with the slice's port budgets at
  40% of the period. Four configurations judge the same layouts:
  ``dcoh_slice`` and ``dcoh`` at 1.176 ns, ``dcoh_slice_1ghz`` and
  ``dcoh_1ghz`` at 1.000 ns, with the SRAM power of each grade.
- The tracker's wake for a request that waits for a flip request slot
  comes from a register: the start is matched against the slots at S4, and
  frees them and wakes their waiters at S5 in the same cycle as before
  (design review E1, G1). The pipeline model checks the match and the S1
  rule that keeps the slots unchanged until S5, and a slice bench catches
  the race that the model found with that rule off.
- Clock balancing pads drive one pin each, the slice's gate clusters span
  at most 20 um, the top level's repair aims 30 ps beyond zero, and the
  scan inputs into ``u_slice0`` have no setup check in the functional mode
  (run record Speed grade, attempt 3).
- The Interface specification promises idle ports from the third edge
  after ``rst_n`` falls (design review G2).

The attempts and their paths are in run record Speed grade.

Sign-off
--------

The clone of commit ca7c870 built both levels with ``make route-slice
views-slice final-top views-top`` in 191 s. Commits after it up to 457865f
changed only records, documents, the slice's extra bench and one crossing
entry, none of them an input of the layouts, and the clone was brought to
each before the runs that needed it.

1. The four configurations ran with ``--record`` on the checks that give
   the main figures, and the records were committed (ca7c870).
2. ``dcoh_slice`` and ``dcoh_slice_1ghz`` ran with ``--release`` side by
   side: SIGNOFF PASS, 28 checks each (24.4 minutes).
3. The top-level records were written again, since the first partial
   record counted no slice power, and committed (92cbede).
4. ``dcoh`` and ``dcoh_1ghz`` ran with ``--release``: 28 checks passed and
   ``crossings`` failed in each, on 8 crossings from the scan inputs to
   ``u_slice0``, which the functional mode's setup exception makes the
   check take as unclocked::

      FAIL  crossings    9 of 10 items passed, 82 s
              fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_slice0.scan_in[7] (clk).

   The crossing is listed for the functional mode (457865f), and both ran
   again: SIGNOFF PASS, 29 checks each, the record
   included (43.7 minutes)::

      SIGNOFF PASS dcoh: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
      SIGNOFF PASS dcoh_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
5. The own checks of ``make signoff`` ran on the same layouts: 12 passed,
   and ``make flat-timing-1ghz`` failed with -3.6 ps at 10 endpoints::

      flat timing, corner slow, mode func_1ghz, clocks propagated
      setup  WNS      -3.6 ps  TNS       -16.2 ps  failing endpoints 10

6. ``make handoff`` gave 26 view checks passing, the bad case failing as
   expected, and the engine's LEF equal to release 1.2's (698 pins, 824
   pin shapes).


Before and after
----------------

.. list-table:: Release 1.2 (commit 5afd593, 850 MHz) against release 2.0
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0 at 850 MHz
     - release 2.0 at 1 GHz
   * - slice setup / hold (sign-off)
     - +26.5 / +6.7 ps
     - +140.2 / +7.4 ps
     - +44.4 / +7.4 ps
   * - top setup / hold (sign-off)
     - +92.7 / +8.2 ps
     - +136.7 / +0.1 ps
     - +12.2 / +0.1 ps
   * - flat setup, slow corner, functional mode
     - +19.9 ps
     - +131.0 ps
     - -3.6 ps (10 endpoints)
   * - flat hold, fast corner
     - +6.7 ps
     - +7.4 ps
     - +7.4 ps
   * - slice edges and ring segments, hold at the fast corner
     - +23.3 / +89.2 ps
     - +19.7 / +72.4 ps
     - +19.7 / +72.4 ps
   * - setup endpoints failing at 1.000 ns (sign-off, slice / top)
     - 481 / 268 (-149.5 / -59.0 ps)
     -
     - 0 / 0
   * - insertion delay (slow / fast)
     - 570.2 / 416.3 ps
     - 559.5 / 404.3 ps
     - the same
   * - skew (slow / fast)
     - 59.0 / 60.8 ps
     - 47.4 / 42.9 ps
     - the same
   * - tap spread (slow / fast)
     - 5.9 / 4.9 ps
     - 6.0 / 4.9 ps
     - the same
   * - hold-buffer share, slice / top
     - 3.04% / 1.97%
     - 2.86% / 2.46%
     - the same
   * - SLVT share of the engine
     - 4.2%
     - 4.6%
     - the same
   * - cells synthesized, slice / spine
     - 33,834 / 20,597
     - 34,032 / 20,184
     - the same
   * - cells after routing, engine
     - 362,836
     - 368,920
     - the same
   * - slice utilization
     - 54.25%
     - 54.96%
     - the same
   * - IR sum VDD / VSS
     - 0.697% / 0.880%
     - VDD 0.816%, VSS 0.946% (slice 0.371% and 0.356%, top 0.446% and 0.590%)
     - VDD 0.952%, VSS 1.102% (slice 0.435% and 0.419%, top 0.517% and 0.684%)
   * - power, slice / engine (estimate)
     - 30.77 / 253.33 mW
     - 31.77 / 261.54 mW
     - 37.16 / 305.78 mW

Release 1.2's figures at 1.000 ns are those of its layouts timed at that
period (run record Speed grade). The top level's hold slack of 0.1 ps is
the device ingress, whose setup misses at 1.000 ns in the flat run: the
same path holds both limits, and the window between them is closed.

Not met, and not checked
------------------------

- The flat run at 1.000 ns misses by 3.6 ps at 10 endpoints: the device
  ingress slots from ``dev_req_data`` and the device completion's ready
  (``tb/pending``, run record Speed grade). The 1 GHz grade is not signed
  off. Each level's own 1 GHz configuration passes.
- Design review E2 (each flip start wakes every request that waits for
  any slot) is not made, and no test covers it. G4 is made in part: some
  spine paths at the slice edge use more than 40% of the period, and the
  budgets were not set from them.
- The sixth design review worked its cases through the S4 form with a term
  for the slot that S5 writes in the compare's cycle. The form that landed
  leaves that term out on the strength of S1's rule that every request of
  a page with a queued start follows it. The pipeline model
  (``pipeline_slots_ahead``, with ``pipeline_queued_start`` as the
  counterexample when the rule is off) and the slice bench check it, and
  no review worked cases through that form.
- The slice bench ``tests/bench/dcoh_wake_tb.sv`` is an extra bench, which
  the sign-off command does not count in a release run. The slice's
  mutant figure there is that of the locked testbench alone.
- The lock check is N/A in the clean clone, which has no lock folder
  beside it. CI runs it in the checkout, where it passes.
- The top-level records of ``runs/signoff.csv`` were written twice: a
  partial record before the slices' whole runs counted no slice power
  (7.38 and 8.48 mW), and the second, after the slices' release runs, gave
  261.54 and 305.78 mW.
