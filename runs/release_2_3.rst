Release 2.3
===========

Release 2.3 mends the ring's view of the ``clk`` domain during a reset of
``clk`` alone, hands over the 1 GHz grade's constraints, and lays both
levels out again from the mended RTL. Outlines, engine ports, the
spare-cell scheme and the engine's LEF stay release 2.2's, and no cycle
figure changes.

Ring reads during a reset of clk alone
--------------------------------------

With both clocks running, a reset of ``rst_n`` alone left spine
``STATUS`` reading 0x0005 (idle, ready) over the ring for the whole reset
and for about 110 ns after the release, while the request ports stayed not
ready for another 256 cycles or more. Slice ``STATUS``, ``ERRCNT``,
``ERRINFO``, ``PEAK`` and the spine's ``STRAY`` also kept their values of
before the reset. The ring registers are the destination of held-data
crossings (``dcoh_cdc_hold``), whose destination register loaded only on a
request toggle from a source that it saw running. While the source was in
reset nothing was sent, so the destination kept the last value, and after
the release the source sent again only once the link was up.

The destination register now takes its reset value while the synchronized
source reset is low (commit ec00dac). The crossing is used in both
directions, so the ``clk`` side of the ring-to-``clk`` crossings (``CTRL``
and the ``PEAK`` clear) also holds the defaults while ``ring_rst_n`` is
asserted, where it used to keep the last written values until after the
release. The synthesized slice grew from 34,032 to 34,102 cells.

The extra bench ``dcoh_ring_reset_tb`` (Testbench, section Ring reset
bench) was run on the RTL before the mend and failed both runs, in the
simulator and in Verilator::

   BENCH FAIL spine STATUS read 429 ns into rst_n gives 0005, not the reset value 0
   BENCH FAIL slice 0 STATUS read 459 ns into rst_n gives 0005, not the reset value 0
   BENCH FAIL spine STRAY read 469 ns into rst_n gives 0001, not the reset value 0
   BENCH FAIL slice 0 PEAK read 499 ns into rst_n gives 0004, not the reset value 0
   BENCH FAIL spine STATUS read at the release of rst_n gives 0005
   BENCH FAIL 9 checks failed
   BENCH FAIL the request ports were not ready at 79 clk edges from the ninth after ring_rst_n fell

With the mend both runs pass, in the coverage check of each level too.

The 1 GHz grade's constraints in the hand-off
---------------------------------------------

``make handoff`` copied the mode files of the 850 MHz configurations and
the shift mode, but not ``constraints/dcoh_1ghz_func.sdc`` and
``constraints/dcoh_slice_1ghz_func.sdc``, which ``dcoh_1ghz`` and
``dcoh_slice_1ghz`` sign off. The view check now reads the four sign-off
configurations and requires each mode file, and every body that it
sources, in ``build/handoff/sdc`` and equal to its source (``make
handoff-sdc``, Project checks). On the hand-off as it was written it
failed::

   FAIL sdc:dcoh_1ghz:func:dcoh_1ghz_func.sdc: constraints/dcoh_1ghz_func.sdc is not in the hand-off
   FAIL sdc:dcoh_slice_1ghz:func:dcoh_slice_1ghz_func.sdc: constraints/dcoh_slice_1ghz_func.sdc is not in the hand-off
   18 checks, 2 failed

Both files are now copied, and the check passes with 20 items. Its bad
case, in CI, leaves out the 1 GHz engine's mode file and edits the slice's
body, and must report exactly those faults.

Specification at the ports
--------------------------

Eight rules that the documents left open or stated twice were written
down as the design behaves, with no change to RTL, test or layout (commit
c80b07c): a full back-invalidate queue or output queue defers every
request of its slice, whatever its opcode; same-line outputs keep arrival
order on each port and may pass each other across ports, a BISnp after
its line's grant aside; a BISnp tag can be used again while an earlier
``MemWrSnoop`` of it waits, up to 10 of one tag in the engine, so the
memory side joins data and ``MemWrSnoop`` requests of a tag first in,
first out; a stream to one filter set does at most one lookup per 5 cycles
(16 missing device reads of one set take 76 cycles, 1 + 15 x 5); reads of
unmapped ring addresses and undefined bits give 0; the 100-cycle grant of
a read of an idle bias set counts from its transfer; which valid way is
evicted is free; and the host accepts host responses without waiting for
a BISnp.

First layout: one load over its limit
-------------------------------------

The first layout of the mended RTL (commit ec00dac, built in a clean
clone) passed every check of the slice's release runs at both grades but
``electrical``, which failed on one pin::

   fail slew/func/SS: 1 pins over; worst rebuffer2079/Y 0.6205 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst rebuffer2079/Y 25.77 fF (at most 23.04)

The setup repair after placement had put in ``rebuffer2079`` as a
``BUFx3``. The repair in the tree hook, which gives setup slack beyond its
margin back as area, made it an ``HB1xp67``, and the repair at global route
an ``HB2xp67``, a delay cell that cannot drive the 25.8 fF of its net. The
stock global route stage repairs slews and loads before its timing repair
and not after it, so nothing took the cell back. The flow's own final
report showed the same pin.

A hook after global route (``flow/slice/route_post.tcl``, commit 8d3117b)
now repairs slews and loads once more on the global routes, then hold at
the ends that this leaves short, and writes the guides again. On the next
layout it found 13 slews and 4 loads over their margins, resized 15 cells
and put in 7 buffers, and found no hold end short. Both slice runs then
passed ``electrical`` with 13 of 13 items.

Sign-off
--------

Both layouts were built by ``make`` (``route-slice views-slice final-top
views-top``) at 8 threads in clones of the commits named. The first began
with an empty ``build/``. The second began with a copy of the first one's
flow folder, so it kept the synthesis, whose inputs are the same, and ran
every stage from the floorplan on. A third build, of commit 08cbb87,
whose layout inputs are 8d3117b's, from an empty ``build/`` in another
clone at the same thread count, wrote the same routed DEFs and netlists
(SHA-256 of the DEFs: slice ``c4ad8447…``, top ``c7b7ace7…``). Its GDS
files differ from the second build's in their header bytes only and are
equal as layouts (KLayout's ``LayoutDiff``). The sign-off steps of ``make
signoff`` were run one at a time on the layouts of commit 8d3117b, in a
clone with the lock beside it:

1. ``dcoh_slice`` and ``dcoh_slice_1ghz`` ran with ``--record`` on the
   checks that give the main figures (``bench``, ``size``, ``placement``,
   ``routing``, ``power``, ``slack``, ``exceptions``, ``constrained``) and
   ``electrical``, and the records were committed (9516bef).
2. Both slice configurations ran with ``--release`` side by side in 32
   minutes::

      SIGNOFF PASS dcoh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS dcoh_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. ``dcoh`` and ``dcoh_1ghz`` ran with ``--record`` on the same checks and
   ``levels``, and the records were committed (08cbb87).
4. Both top-level configurations ran with ``--release`` side by side::

      SIGNOFF PASS dcoh: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      SIGNOFF PASS dcoh_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   They took 95 minutes, 5,696 s of it in ``drc`` on 518 windows, since
   the own checks and a CI run shared the machine. ``lock`` passed in all four (3 of 3 items), and ``record`` passed
   against the committed records.
5. The 15 own checks of ``make signoff`` (``SIGNOFF_CHECKS``) ran on the
   same layouts, and all passed (Project checks, section Results on the
   routed levels). The flat run at 1.000 ns::

      flat timing, corner slow, mode func_1ghz, clocks propagated
      setup  WNS      10.5 ps  TNS         0.0 ps  failing endpoints 0
      hold   WNS      20.5 ps  TNS         0.0 ps  failing endpoints 0
      flat timing, corner fast, mode func_1ghz, clocks propagated
      setup  WNS     133.1 ps  TNS         0.0 ps  failing endpoints 0
      hold   WNS       6.6 ps  TNS         0.0 ps  failing endpoints 0

6. ``make port-clocks`` gave the worst input paths of each group at
   1.000 ns on the sign-off extraction::

      device ingress (dev_req_data, dev_req_valid)   slack    10.5  dev_req_data[63] -> u_ingress.g_slot[0].dev_entry[63]$_DFF_P_/D
      device completion ready (dev_cpl_ready)        slack    17.4  dev_cpl_ready -> u_rsp_merge.u_dev_port.count[0]$_SDFF_PP0_/D
      host ingress (host_* inputs)                   slack    44.4  host_req_data[67] -> u_ingress.g_slot[1].host_entry[67]$_DFF_P_/D
      memory ready (mem*_req_ready)                  slack    26.2  mem0_req_ready -> u_mem0_merge.u_port.count[1]$_SDFF_PP0_/D

   and at the fast corner for hold 15.1, 25.1, 36.2 and 43.9 ps in the
   same order.
7. ``make handoff`` on the same layouts gave 46 view checks passing (26 on
   the views and 20 on the constraints of the four configurations), the
   bad case failing as expected, and the engine's LEF equal to release
   1.2's (698 pins in order, 824 pin shapes).

The slice's mutant draw at a release leaves five survivors (10, 14, 23, 24
and 107; 26 of 30 and 19 of 20 caught, the bars), since a release run does
not count the extra benches. In the non-release run of CI (clone of
08cbb87) the extra benches caught 10 and 24, and 107 survived; the run
``+test=release_parity`` was then added for it (commit 598e2c1). The
engine's draw leaves 0, 28, 104 and 106, as before.

Before and after
----------------

.. list-table:: Release 2.2 (commit 2318ae7) against release 2.3, 850 MHz / 1 GHz
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - ring reads of ``STATUS`` during ``rst_n`` alone
     - 0x0005, the value of before the reset
     - 0, the reset value
   * - cells synthesized, slice / spine
     - 34,032 / 20,184
     - 34,102 / 20,533
   * - slice setup / hold (sign-off)
     - +142.3 / +44.9 ps, hold +5.8 ps
     - +156.5 / +48.9 ps, hold +5.1 ps
   * - top setup / hold (sign-off)
     - +147.9 / +29.4 ps, hold +6.2 ps
     - +150.6 / +15.9 ps, hold +7.3 ps
   * - flat setup, slow corner, functional mode
     - +144.5 / +26.6 ps
     - +149.7 / +10.5 ps
   * - flat hold, fast corner
     - +5.8 ps
     - +6.6 ps
   * - port inputs at 1.000 ns, flat, setup / hold: device ingress,
       ``dev_cpl_ready``, memory readies, host inputs
     - 26.6 / 16.7, 40.1 / 16.2, 34.7 / 35.9, 87.5 / 32.2 ps
     - 10.5 / 15.1, 17.4 / 25.1, 26.2 / 43.9, 44.4 / 36.2 ps
   * - spine's mean against the engine's, slow / fast
     - -3.8 / -6.2 ps
     - -5.5 / -7.7 ps
   * - slice edges and ring segments, hold at the fast corner
     - +27.6 / +88.0 ps
     - +25.8 / +99.2 ps
   * - slice budgets (spine's part within the budget)
     - every interface, at least 50.5 ps inside
     - every interface, at least 25.8 ps inside (``birsp_valid``)
   * - insertion delay (slow / fast)
     - 568.9 / 413.8 ps
     - 561.6 / 407.7 ps
   * - skew (slow / fast)
     - 52.0 / 42.8 ps
     - 49.4 / 41.2 ps
   * - tap spread (slow / fast)
     - 7.7 / 7.3 ps
     - 5.1 / 4.7 ps
   * - spare cells, slice / spine
     - 50 islands, 700 cells (1.70%) / 48 islands, 672 cells (2.20%)
     - 55 islands, 770 cells (1.87%) / 60 islands, 840 cells (2.74%)
   * - hold-buffer share, slice / top
     - 1.84% / 2.52%
     - 1.73% / 2.73%
   * - SLVT share of the engine
     - 8.7% (slice 8.0%, spine 15.5%)
     - 8.7% (slice 8.5%, spine 11.2%)
   * - cells after routing, engine
     - 366,849
     - 367,317
   * - slice utilization
     - 54.86%
     - 54.91%
   * - IR sum VDD / VSS at 850 MHz power
     - 0.911% / 0.881%
     - 0.832% / 0.884% (slice 0.339% and 0.356%, top 0.493% and 0.528%)
   * - IR sum VDD / VSS at 1 GHz power
     - 1.065% / 1.035%
     - 0.973% / 1.038% (slice 0.399% and 0.418%, top 0.575% and 0.620%)
   * - power, slice / engine (estimate)
     - 31.77 / 261.87 mW and 37.16 / 306.16 mW
     - 31.78 / 261.49 mW and 37.17 / 305.70 mW
   * - reset to the readies and valids, slow corner
     - at most 982.7 ps
     - at most 642.5 ps (``mem0_req_valid``, 1,179.5 ps inside)

The figures of both releases come from the sign-off extraction of their
release layouts. The slices' figures at 850 MHz and at 1 GHz are given in
that order where two stand in one cell. The mend adds 70 cells to the
slice, and the top level's synthesis of the changed crossings came out 349
cells larger; every later figure moves with the new placement and tree. The
1 GHz slack of the top level and of the flat run fell by 13.5 and 16.1 ps,
to the device ingress, whose inputs still keep 10 ps or more.

Not met, and not checked
------------------------

- The slice is at 54.91%, within 53% to 55% but not at the 54% aimed at
  (Physical design, section Room in the slice).
- The device ingress has 10.5 ps of setup at 1.000 ns in the flat run,
  0.5 ps above the 10 ps aimed at since release 2.2; release 2.2's layout
  had 26.6 ps. No layout was tried to win it back.
- No metal-only ECO has been run on the spare cells, and the mend was
  made by a new layout of both levels, not by ECO, so no ECO script or
  patch was written for it.
- Design review E2 is not made, and no test covers it.
- Spare flops stay off the scan chains until used.
- The extra bench runs count for coverage and mutants outside a release
  only; at a release the slice's draw leaves five survivors, the bar.
- ``make signoff`` was not run as one command: its build, its two lanes
  and its own checks were run step by step on the same layouts, as listed
  above.
