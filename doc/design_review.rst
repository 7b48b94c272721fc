Design review
=============

The architecture was reviewed twice, and the clock tree once more when it
was redesigned. A fourth review took the changes made after those: the
slice's six-entry output queues and the two rules of S1 that came with them
(commit e7ee291), the wrapped scan bypass of the reset synchronizers
(commits 54d9f64 and 24d44f6), the order of the top level's scan chains
(commit 0642355) and the clock tree of release 1.1 (commits 1df87e7 and
412edd5). A fifth review took the functional ECO of release 1.2: the rule
for a request that finds every flip request slot held (Design specification
and Interface specification, commits 5ee2c34 and f42fd0b),
``eco/rtl.patch``, ``eco/tb.patch`` and the ECO stage on release 1.1's
routed slice. A sixth review, from which G1 to G5 come, took the 1 GHz
grade of release 2.0: section Speed grade of Physical design (commit
eb4847b), the constraints and sign-off configurations of each grade (commit
91df49d) and two forms of the tracker's new wake for a request that waits
for a flip request slot, first one cycle after the start and then from the
start's slot match compared at S4. A seventh review, which adds H1, worked
cases through the S4 form of release 2.0 as it landed in commit 63e1230,
without the term for the slot that S5 writes in the compare's cycle. Each
review worked concrete cases through the design, and
every finding below was shown with a failing case. R1 to R11 come from the
first review, C1 to C6 from the second, T1 to T3 from the review of the
clock tree, Q1, B1 and B2 from the fourth, and E1 and E2 from the fifth.
The fixes are part of Design specification, Interface specification and
Physical design, except where a row says that its fix is not made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flip ends queued behind requests on the credited lane, so a full
       tracker whose requests waited for flips stopped the engine.
     - high
     - Flip commands and completions have their own channels, never
       back-pressured, and take no tracker entry.
     - ``+test=review``, ``+test=models``, pipeline model
   * - R2
     - A device request to a line just evicted from the filter found no
       entry and reached memory before the BISnp for that line was
       answered.
     - high
     - Each back-invalidate queue entry keeps its line until the BIRsp, S1
       makes requests to it followers, and a flip is done only when no
       BISnp of its page is owed.
     - ``+test=review``, message model
   * - R3
     - A page overwritten in a full bias set read as device bias while the
       host still held its lines.
     - high
     - Every device request looks up the filter. An insertion into a full
       set is one two-phase flip, and the victim stays in host bias until
       the end.
     - ``+test=review``, message model
   * - R4
     - Host-first arbitration let a later host request pass an older device
       request to the same line, and could starve the device port.
     - high
     - One stamp counter for both ingresses, host first only in the same
       cycle. Ordered delivery per slice (C2) replaced the stamp compare in
       S1.
     - ``+test=review``, message model
   * - R5
     - One ingress register per slice and a hash of the tag alone kept the
       rate below two requests per cycle, and strides hit one slice.
     - high
     - A host lane and a device lane into every slice, and a slice index
       that folds every address bit.
     - ``+test=review``, ``+test=workload``
   * - R6
     - With one flip in flight, back-invalidation was capped near 0.74 per
       cycle.
     - high
     - Up to eight flips in flight, each with its own completion mask.
     - ``+test=backinv``
   * - R7
     - An upset of the bias replacement bit in one slice changed its
       victim page, and corrected errors stayed in the SRAM.
     - high
     - The replacement bit is stored three times and voted, corrected rows
       are written back, and a double error is fatal.
     - ``+test=ecc``
   * - R8
     - Transfers were taken at the reset edge, SRAMs were read before being
       written, and a ring reset alone repeated or lost a register write.
     - high
     - Readies and valids are gated by the asynchronous reset, each slice
       clears its SRAMs after reset, and the crossings were reworked (C6).
     - ``+test=resets``
   * - R9
     - The tracker depth was chosen only to reach a cell total.
     - medium
     - Partly fixed. The depth is still set nearest the total, but never
       below the workload's peak occupancy with a margin and never beyond
       the depth at which S1 meets timing. It is 24, with a workload peak
       of 7 (15 before the six-entry output queues) and S1 met at 24, 32
       and 48 entries.
     - ``+test=workload`` (``tracker_peak``), run records Tracker depth and
       Testbench on the RTL
   * - R10
     - Slice-to-spine paths had less hold margin at FF than port registers
       may sit from their mean clock arrival.
     - medium
     - A boundary hold budget of 30 ps, RVT slice port registers, and the
       spine's boundary registers clocked early or late by up to 10 ps
       beyond the slices' spread, with hold buffers beyond that (T3).
     - ``make flat-timing``, hold across every slice edge at the fast
       corner: 32.8 ps in and 33.0 ps out (run record Clock tree of both
       levels)
   * - R11
     - Neither level counted the drop along a slice's M5 straps between
       the top's M6 crossings.
     - medium
     - M6 straps cross the slices at a pitch of at most 10 um, and the
       slice's analysis is fed only at those crossings.
     - the slice's ``ir`` run fed at the M6 crossings (0.398%, run record
       Whole sign-off of the routed slice), and the top's run with the
       slice's pins cut at the same crossings (run record Top-level static
       drop)
   * - C1
     - Back-invalidating a line that the host had modified either lost
       the host's data or left the line waiting for ever.
     - high
     - ``BIRspM`` reports modified data, and the slice sends
       ``MemWrSnoop`` before releasing waiting requests. A ``DirtyEvict``
       that misses the filter writes nothing.
     - ``+test=directed``, message model
   * - C2
     - A device request overtook an older host request to the same line
       that waited at its ingress for a credit.
     - high
     - Requests reach each slice in arrival order across both lanes, and
       the slice keeps that order with an order FIFO.
     - ``+test=directed``, message model
   * - C3
     - A BISnp passed the host response that grants the same line. The
       host answered it before installing the line, and then held a line
       that the filter no longer recorded.
     - high
     - A slice sends no BISnp while a host response that it produced
       earlier has not transferred.
     - ``+test=directed``, message model
   * - C4
     - The victim named in a flip request could be out of date by the time
       the flip started.
     - high
     - At most one flip in flight per bias set. The victim is chosen at
       the start from each slice's copy, and a flip whose target state
       already holds completes unchanged.
     - ``+test=directed``, message model
   * - C5
     - Counted from the corner pin, a clock insertion of 485 ps left
       16 ps of the 1,176 ps cycle for a ``dev_cpl`` output with its 640 ps
       budget.
     - medium
     - No change. Port budgets count from the mean clock arrival at the
       port registers, and chip integration balances its clock to that
       arrival.
     - the mode constraints, which count every port budget from the mean
       clock arrival at the port registers; sign-off ``slack`` of the
       routed top level at every corner and mode (run record Clock tree of
       both levels)
   * - C6
     - A reset of one clock domain alone lost or repeated a register
       transfer between the domains.
     - medium
     - Each crossing sends its current value again after either reset
       ends.
     - ``+test=resets``
   * - T1
     - The clock budget did not add up. The flat run read the slice
       ``clk`` pins at 344 ps, not 320, the run over the slice to the
       centre pin adds about 9 ps, and the late launch registers of the
       spine count in the insertion delay, which gave 603 ps against
       600 ps.
     - high
     - The budget takes its first stretch from the flat run, with no delay
       ahead of the slice taps, gives the slice 225 ps and counts the
       launch registers' 10 ps in the insertion delay.
     - ``make clock-figures``, both corners, on the routed levels (Clock
       tree of both levels)
   * - T2
     - The abstract covers the whole slice with one M5 obstruction, so the
       top level's router seemed to have no way onto a ``clk`` pin 80 um
       inside it.
     - high
     - The slice keeps M5 blockages beside the bar, so that none of its
       own wires runs next to it. The abstract stays whole: the router
       lands on the bar from M6 through it, as on every edge pin, while
       an abstract with a hole over the bar left two edge pins of the R180
       slices without an access point.
     - routed top level: every slice tap ends on its bar with a V5 cut,
       no router violation (run record Clock tree of both levels);
       ``make check-floorplan``
   * - T3
     - With the spine's boundary registers held to 10 ps beyond the
       slices' spread, useful skew alone no longer gave the slice inputs
       their 30 ps of hold at the fast corner, while the documents still
       said that it did.
     - low
     - The slice's views carry the hold that its inputs need, the top
       level meets it by skew within the allowance and by hold buffers
       beyond it, with ``HB1xp67`` to ``HB4xp67`` freed at the top level,
       in the top level's share. Physical design and the plan say so.
     - ``make flat-timing`` (hold across every slice edge),
       ``make hold-buffer-share``
   * - Q1
     - Slice 5 holds eight flip requests. Slot 0 asks for a page of bias
       set S while a flip to device bias of another page of S waits about
       200 cycles for its BIRsps, and slots 1 to 7 ask for pages of idle
       sets, which start soon after. A host read of a device-bias page in
       an idle set that reaches S5 while all eight are held waits for the
       start of slot 0, more than 200 cycles, although other slots were
       free long before. Slot 0 is also the first free slot to be taken
       again, so the flip request that such a read must outlast is often
       the youngest. The testbench's rule of a grant within 100 cycles for
       a read of an idle set, while other flip requests of its slice wait
       for their sets (Testbench, section Rules of the model), then fails.
     - low
     - Made in release 1.2 (``eco/rtl.patch``). A request that finds every
       slot held stores bit 3 of its pending wait target
       (``dcoh_slice_update``), and ``dcoh_tracker`` releases such a wait
       on any bit of ``pending_release``, so it replays once for each start
       of any slot of its slice.
     - the "eight held slots" case of ``+test=latency``
       (``eco/tb.patch``), which fails on release 1.1's RTL (run record Q1
       test) and passes on release 1.2's with the read granted in 88
       cycles against the limit of 100
   * - B1
     - ``rst_n`` falls 150 ps before an edge of ``clk``. The only path
       from it to the readies and valids of the data ports runs through
       the clear of a port synchronizer (``u_host_reset_sync``,
       ``u_dev_reset_sync``, ``u_mem_reset_sync`` and each slice's
       ``u_port_reset``) and the bypass's ``A2`` term. The timer does
       not trace clear arcs, and the constraints set no bound on the
       path (until commit 24d44f6 they made it false), so nothing times
       it. From the left-edge pin to the device and memory ports it
       spans several hundred microns, so ``dev_req_ready`` can still be
       1 at that edge. The request transfers and the reset then clears
       it, while the device fabric, which is not reset with ``rst_n``,
       waits for its completion. The interface says that no transfer
       happens from the falling edge on.
     - medium
     - Interface specification, section Resets, now promises idle ports
       from the second edge after the fall, and says that a transfer at the
       first edge is lost, so the host link and the device fabric are reset
       with the engine or hold their requests in that cycle. The flat run
       times the fall of ``rst_n`` to every ready and valid through the
       synchronizers' clear, with the port's output budget, against two
       periods. The latest, ``mem1_req_valid``, arrives at 927.7 ps at the
       slow corner with 530 ps of output budget, 894.3 ps inside the bound
       (sign-off extraction, layouts of commit afa8390).
     - ``make flat-timing`` in the functional mode, and its bad case with a
       ready port that needs 2.3 ns of budget
   * - B2
     - Commit 24d44f6 dropped the false paths from the resets to clock-gate
       enables and to outputs at both levels, since no path remained and
       the early runs' exceptions check failed on them.
       ``flow/flat_timing.tcl`` still makes the resets' paths to
       ``u_slice*/*/ENA`` false in the functional mode, as the slice's own
       constraints were said to do, and Physical design said so too. The
       flat run then keeps an exception that the check of either level
       rejects, and it would hide a reset path to a clock gate that a
       later netlist gained, while the slice's own run timed it.
     - low
     - The flat run's false path and its comment are removed, and Physical
       design gives the exceptions that remain (sections Slice, Port
       budgets, and Flat timing).
     - ``make flat-timing`` without the exception, both corners and modes
       (run record Release 1.1)
   * - E1
     - The routed ECO slice keeps little setup margin at the slow corner.
       Before repair the ECO stage read -218.3 ps at
       ``u_tracker.state[16]``, on the new wake path from the S5 start
       through the eight slot page compares and the OR of
       ``pending_release`` into every entry's state. The repair resized 175
       new cells and inserted 331 buffers, among them ``HB1xp67`` cells
       (``rebuffer9188`` and ``rebuffer9189``, 78 and 101 ps) on the
       untouched path from ``u_lookup.g_stage[5].u_info.q[69]`` to
       ``u_write_buffer.g_slot[0].u_rows.q[165]``. The stage's final report
       gives a worst slack of 9.04 ps on that path, where the worst path of
       release 1.1's final report had 64.63 ps, and the slice has
       192 more ``HB`` cells (3,960 against 3,768).
     - medium
     - Made in part in release 1.2 (commit bb514ae): the ECO's repair keeps
       the ``HB*`` cells out, so the untouched path keeps its slack and the
       slice has the same 3,768 ``HB`` cells as release 1.1. The worst path
       is then the new wake path itself, from ``u_biq.state`` through six
       new gate levels into ``u_tracker.state[30]``, where synthesis mapped
       each entry's wake selection anew. The sign-off setup slack of the
       slice is 26.5 ps against 75.5 ps in release 1.1, and the tracker's
       state has 19.9 ps against 96.3 ps at the slow corner. Releasing the
       wait on any start from ``late_pending_release`` would win that back
       at the cost of one cycle for each start. It is not made, since the
       slice meets setup and hold at every corner and the change would
       alter the function again. Release 2.0 first made that change, and
       G1 shows its cost. The wake now comes from the start's slot match,
       compared at S4 and registered, in the start's own cycle, so S5's
       decision and the eight page compares no longer reach the tracker's
       state. It landed as commit 63e1230, without the term for the slot
       that S5 writes in the compare's cycle, since S1 makes every request
       of a page with a queued start follow it (pipeline model,
       ``RULE_QUEUED_START``). On release 2.0's layouts the slot match
       reaches the tracker's state from a register, and the slice's worst
       setup paths at 1.000 ns are S1's allocation decisions (+44.4 ps,
       run record Speed grade).
     - sign-off ``slack`` of ``signoff/dcoh_slice_eco.toml`` and
       ``make wake-path`` (run record Release 1.2); for release 2.0 the
       sign-off ``slack`` of ``signoff/dcoh_slice_1ghz.toml``, the
       pipeline model's ``pipeline_slots_ahead`` row and the slice bench
       ``tests/bench/dcoh_wake_tb.sv``
   * - E2
     - A start wakes every request that waits for any slot, and only one
       of them can take the freed slot. With 24 tracker entries and eight
       held slots, each held by at least one waiting entry, up to 17
       entries replay for one start (16 waiting for any slot and those of
       the started slot), which is 17 lookup cycles of S1 per start. In a
       case with slice 5's eight slots held behind flips whose BIRsps take
       300 cycles and 40 host reads of device-bias pages in idle bias sets
       behind them, release 1.2 replayed 469 times against 159 on release
       1.1, granted the reads 604 cycles after their transfer on average
       against 493, and the one that waited longest after 1,142 cycles
       against 950.
       Flips still take S1 at least every fourth cycle, so there is no
       livelock, and every read was granted. The freed slot goes to
       whichever request reaches S5 first, a new request already in S2 to
       S4 or the next replay in round-robin order, not to the oldest
       waiter. No same-line order depends on it.
     - low
     - Not made. Waking one waiting request per start, the oldest, would
       keep the gain for a read of an idle set and remove the repeated
       lookups.
     - nothing in the project. The figures come from a scratch case of
       the simulator on the patched RTL and on release 1.1's, with a
       monitor on slice 5's tracker and S1.
   * - G1
     - In the first form of the change, the tracker wakes a request that
       waits for a flip request slot from ``late_pending_release``, so its
       replay reaches S1 one cycle later, in the cycle in which the slice's
       next flip start would enter S1. Replays go ahead of flip operations,
       so each start of a chain slips by one more cycle. In the "eight held slots" case of
       ``+test=latency``, slice 5 applies the starts of slots 1 to 7 and of
       the read's own slot 1 to 8 cycles later than release 1.2's RTL, and
       the read of the idle set is granted in 96 cycles against 88, 4
       cycles inside the limit of 100. With the seven device reads of the
       slot pages sent 28 cycles after the host reads instead of 9, the
       read is granted in 101 cycles against 98, so the testbench's rule of
       a grant within 100 cycles (Testbench, section Rules of the model)
       fails. Delays of 29, 30, 38, 46 and 54 cycles also give 101.
     - low
     - Made in the second form (E1). The start's slot match is compared at
       S4 and registered, and the wake stays in the start's own cycle. As
       reviewed, the match also took in the slot that S5 writes in that
       cycle. The form that landed (commit 63e1230) leaves that slot out,
       because S1 makes every request of a page with a queued start follow
       it (H1). The reviewed form granted the read in 88 cycles and the
       variants in 90 to 98 cycles, as release 1.2's RTL does, which leaves
       those variants 2 cycles of margin.
     - the "eight held slots" case of ``+test=latency`` (88 cycles, 96 on
       the first form). The variants are a scratch case of the simulator,
       not in the project.
   * - G2
     - ``make flat-timing`` bounds the fall of ``rst_n`` to every ready
       and valid, with the port's output budget, by two periods, which
       covers the second edge after the fall only when the fall comes just
       after an edge. Interface specification, section Resets, promises
       idle ports at the second edge, and that edge can come just over one
       period after the fall. In B1's own case ``rst_n`` falls 150 ps
       before an edge, so the second edge comes 1,150 ps after the fall at
       1 GHz and 1,326 ps at 850 MHz. In release 1.2's flat run at the slow
       corner, ``dev_req_ready`` falls at the port 814.4 ps after
       ``rst_n`` and the device fabric needs it 640 ps before its edge,
       1,454 ps in all, and ``mem1_req_valid`` needs 927.7 and 530 ps,
       1,458 ps in all. Both miss the second edge at either grade, by
       about 300 ps at 1 GHz, while the run reports 897.6 and 894.3 ps of
       slack.
     - medium
     - Made in the specification (commit 27f5885): Interface
       specification, section Resets, promises idle ports from the third
       edge after the fall, which the two-period bound covers, since that
       edge comes at least two periods after the fall, and the host link
       and device fabric hold their requests for two cycles. Keeping the
       second edge would need a bound of one period and paths about
       460 ps shorter at 1 GHz.
     - ``make flat-timing`` (``rst_n`` to the readies and valids), in the
       functional mode at both grades.
   * - G3
     - Physical design, section Speed grade, says that hold across the
       slice edge does not depend on the period because the spine launches
       slice inputs about 30 ps late and captures slice outputs about
       30 ps early. That is the statement that T3 corrected. Sections Port
       budgets and Clocking allow the spine's boundary registers at most
       10 ps beyond the slices' spread and meet the rest of the slice's
       30 ps with hold buffers.
     - low
     - Made (commit 27f5885): the section gives the rule of Clocking,
       skew within the allowance and hold buffers beyond it, neither of
       which depends on the period.
     - sign-off hold of ``signoff/dcoh_1ghz.toml`` and
       ``signoff/dcoh.toml`` at the fast corner, the same at both grades
       (24.6 ps into ``u_slice5/dreq_valid``, 44.3 ps out of
       ``u_slice7/ord_data[31]``). ``make flat-timing`` was not run on
       these layouts.
   * - G4
     - Section Speed grade gives a slice to spine path about 100 to 150 ps
       of data delay and about 750 ps of setup slack at 1.000 ns, and the
       part outside the slice 40% of the period. The sign-off of the base
       layouts at the slow corner disagrees. At 1 GHz the top level reads
       77.0 ps from ``u_slice7/rsp_valid`` to
       ``u_bi_merge.g_source[7].stage_count[3]``, while the slice's own run
       has 184.1 ps at ``rsp_valid`` against 400 ps outside, so the
       spine's part takes about 507 ps. Into ``u_slice3/flip_cmd_data[4]``
       the top level reads 189.9 ps and the slice at least 428.3 ps at
       every ``flip_cmd_data`` bit, so the spine's part takes at least
       638 ps, and into ``u_slice7/hreq_valid`` 197.7 against 386.1 ps,
       about 588 ps. At 850 MHz the same paths are 37, 168 and 118 ps over
       the 470 ps share. These figures include the skew of the spine's
       boundary registers. A change inside the slice that uses its own
       budget there passes the slice's sign-off and fails the top level by
       up to 238 ps. The table's 85 ps for clock to output and setup also
       fits SLVT flops (65.4 ps to ``QN`` of ``SDFHx1_ASAP7_75t_SL``),
       while the port registers are RVT (90.2 ps, and setup times of 20.7
       to 34.2 ps).
     - medium
     - Made in part in release 2.0 (commit 27f5885), which gave the
       spine's measured part of these paths and the register-level figures
       of RVT port registers. Made in release 2.1: each interface's outside
       budget is set from the spine's measured part at 1.000 ns and half of
       the flat slack, in the slice's constraints and in the port entries of
       both slice configurations (Physical design, section Slice budgets).
       The spine's logic is not moved behind registers.
     - ``make edge-budgets``, which compares the spine's part of each
       interface's worst path with its budget on the routed levels, and
       fails on the bad case of ``make edge-budgets-bad-fails``; sign-off
       ``slack`` of the four configurations.
   * - G5
     - Section Speed grade cites run record Speed grade for the endpoints
       that release 1.2's layouts miss at 1.000 ns and for the reflow that
       met every path at both levels, and ``runs/`` holds no such record.
       The group tables match the output of ``flow/slack_groups.tcl``
       (522 slice and 303 top endpoints, against 481 and 268 in the
       sign-off command's count), but neither count nor the least period of
       1.170 ns can be traced in the repository.
     - low
     - Made (commit c53d970): run record Speed grade gives the sign-off
       lines of both probes and the figures of attempt 1.
     - run record Speed grade
   * - H1
     - Row G1 gave its fix as a slot match compared at S4 and registered
       "with the slot that S5 writes in that cycle". The RTL that landed has
       no such term. ``slot_started`` is loaded from ``slot_next_match``,
       which reads ``slot_valid`` as it stands while the start is in S4
       (``dcoh_flip_unit.sv``, lines 325 and 332), so a slot of the start's
       page and direction written at S5 in that cycle would stay held, and
       S1's queued-start compare alone keeps such a write from happening.
       In a scratch copy of the landed RTL with ``queued_match`` tied to 0,
       the read of ``+test=start_race`` at offset 1 writes its slot at S5
       while the start of its page is in S4 and is not granted within 40
       cycles. The same copy with the term that G1 describes grants it 14
       cycles after the start. Read as written, G1 makes S1's rule a second
       guard where it is the only one.
     - low
     - Made in this document. G1's fix now describes the landed form and
       says what it relies on. The RTL is not changed, since no failing
       case of the landed RTL was found while S1's compare is in place.
     - ``+test=start_race`` of the slice bench, which fails at offset 1 on
       the scratch copy without the queued-start compare, and the pipeline
       model's ``pipeline_queued_start`` row. No test fails on the landed
       RTL, because the fault was in this document.

The fourth review worked the following cases through and found no other
failure. Which of them ran in the simulator is said with each.

The output queues were taken full, through credit return and through
resets. With a memory port held, the ordered-request queue fills to six
entries, every later request is allocated and deferred, and replays wait
for room, so credits keep returning until the tracker is full and no lane
waits on an output (run: ``+test=directed``, full trackers in every slice
and 44 requests taken by slice 2 with its port held). Lookups that write
nothing fill S2 to S5 with one entry at the head, and a write waits behind
at most one lookup (run: ``+test=latency``, 32 lookups in 32 cycles, and
``+test=models``, 20 writing requests in 23 cycles). The count of responses
ahead of a BISnp still fits its three bits with six entries. A reset of
``rst_n`` alone or with ``ring_rst_n`` clears the queues synchronously
after their valids have dropped, and ``ring_rst_n`` alone leaves them
alone. A request held through either reset, or both, is taken at the first
ready edge after the sweep (run: ``+test=resets`` in the sign-off command's
bench). Only the random run with seed 2 resets the engine while outputs are
slow, and no run resets it with an output queue known to be full, but the
queues' reset does not depend on their fill. Run directly in the simulator,
with a timescale of 1 ns and 1 ps, ``+test=resets`` failed its own
precondition that a BISnp be owed when ``rst_n`` falls, so whether the run
reaches that case depends on the simulator.

The reset bypass was taken through each mode and each reset edge. With
``scan_mode`` at 0 it passes the synchronizer's second stage alone, so
assertion reaches the logic at once through the synchronizer's clear (B1
covers its timing) and release comes two edges later on a clocked path that
is timed at the functional period. With ``scan_mode`` at 1, in shift and in
capture, each reset comes straight from its port and is bounded by one
10 ns period. The synchronous resets act ahead of each flop's scan
multiplexer, so a shift under an asserted reset still shifts. That was
reasoned through, since the RTL has no chains and the gate-level shift
check holds both resets released. The RTL run ``+test=resets`` shifts under
both resets and then finds functional mode intact. The ``AO22`` has no
consensus term, and repair feeds its ``A1`` and ``B1`` from different
inverters of the ``scan_mode`` tree (run record Reset bypass and top-level
chain order), so its output can pulse low when ``scan_mode`` changes while
both resets are released. That happens only on entering or leaving test,
when the flops hold no functional state and the engine must be reset before
use in any case.

The top level's scan chains were checked against the slice positions. Chain
``n`` runs along the top row from slice 0 to slice 3, crosses to slice 4 at
the left end of the bottom row, runs to slice 7, enters the spine beside it
and ends at the scan ports on the left edge. The hop from slice 3's
``scan_out`` (x about 609 um) to slice 4's ``scan_in`` (x about 88 um) is
the longest, about 521 um along the spine and 41.5 um across it. On M6 or
M7 it takes about 0.25 ns by the stage formula of Physical design (section
Clocking, Top level) plus its driver, against about half of the 10 ns shift
period from slice 3's lockup latch to the edge that captures in slice 4.
The same latch gives the hop half a period of hold, 5 ns in shift and
588 ps at the functional period, at both corners. The ring's order (0, 1,
2, 3, 7, 6, 5, 4) would shorten the crossing to about 45 um, but the chains
would then end at the left end, and the spine's segment would have to run
out and back, for about the same total length. The chains hold 12,112 to
12,120 flops on ``clk`` and 860 on ``ring_clk`` (Integration notes, section
Scan), so the eight chains on ``clk`` differ by at most 8 flops. All of
this was reasoned through, not run.

The clock tree of release 1.1 was taken through the tap spread and skew at
both corners, hold across the slice edge at the fast corner, the wide wires
and the budget, from the trial figures in Physical design (section
Clocking), which come from the flow's extraction. The trunk and H-tree are
unchanged, and the slice's tree changes only the load at each slice pin,
alike for all eight, so the tap spread stays near the 4.0 and 3.7 ps of
release 1.0 (3.6 ps in the trial, whose fast-corner spread is not given).
Skew read 61.9 ps at the slow corner and 61.2 ps at the fast one. The
slice's tree is now SLVT and the spine's trees LVT, which shrink by
different factors, so meeting the budget at the slow corner no longer
implies the fast corner. From the two trials, the LVT part shrinks to about
0.70 of its slow-corner delay and the SLVT part to about 0.73, so at the
fast corner the spine's registers arrive about 7 ps earlier against the
slices' than at the slow corner. The trial's fast-corner figures include
that shift, and hold across a slice edge read 26.2 ps at the fast corner.
Release 1.0 read 25.8 ps there on the sign-off extraction where the LVT
trial read 27.9 ps on the flow's, so about 24 ps are expected. The wide
wires were not taken. The kit's M6 and M7 rules (a 0.064 um pitch and
0.072 um of spacing above the least width) confirm that a 0.16 um wire
blocks five tracks and a double-spaced wire three. The left half of the
spine's centre line carries up to three clock wires side by side (the
trunk's last stage, the root's left branch and the branch to column 1,
between x = 175 and 259 um) beside the M6 strap that the grid places on
that line. Drawn wide, they would take about 13 of the spine's 649 M6
tracks there instead of 7, so the tracks do not explain why the left branch
was not drawn wide in the trial. For the budget, the flow's extraction read
8.5 ps less than the sign-off extraction on release 1.0. By difference,
that gap lies in the stretch to the taps (321.5 ps in the LVT trial against
330.4 ps), while the slice's stretch read 276 ps on both. Release 1.1
should then read about 326 ps at the taps, 239 ps in the slice and about
565 ps in all, 15 ps under the 580 ps budget and 35 ps under the limit. The
taps' line of 330 ps lies 0.4 ps under its own basis, which the trial's
earlier taps (about 317 ps on the flow's extraction) cover. This tree was
reasoned through from the recorded figures, and none of its cases was run
here.

The fifth review worked the following cases through and found no other
failure. Which of them ran in the simulator is said with each.

Same-line requests keep their arrival order. A request that waits for any
slot reached S5 only after the older entries of its line retired, so it is
the oldest of its line, and S1 skips the line compare for its replay by
design. Later requests of the line follow it as the youngest entry of the
line and are released only by its retirement, not by a start, so only one
entry of a line is ever ready. A device write and a device read behind a
waiting host read of the same line, and 48 reads of which many waited for
a slot, passed the testbench's order checks (scratch cases on the patched
RTL).

A wait cannot begin in the cycle of the start that it should see. A flip
start and a request that needs a flip are both outcomes of S5, which holds
one operation, so ``pending_release`` is 0 in every cycle in which such a
wait begins, and the copies ``late_wait`` and ``late_pending_release`` add
nothing for this kind of wait. A start one cycle earlier has already
cleared its slot when the request is decided, and a start one cycle later
finds the entry waiting. A request waits for any slot only when all eight
are held, each by at least one waiting entry, and every held slot is sent
to the flip sequencer and started, or released by the start of another
slice's flip of the same page and direction, so eight starts are still due.
A start while a woken request is in S1 to S4 frees its slot before the
request reaches S5, and the request takes it unless an operation ahead of
it did, in which case it waits for one of the eight starts still due. The
scratch cases above, with up to 16 requests waiting for any slot, granted
every read.

A reset of ``rst_n`` clears the tracker, the slots and the flip sequencer.
With 12 requests of slice 5 waiting for any slot when the reset was
asserted, the slice asked for no flip in the 400 cycles after the sweep and
granted a new host read of a device-bias page in 32 cycles, alone and with
``ring_rst_n``. A reset of ``ring_rst_n`` alone touches only the slice's
status registers, and all 20 reads were granted after it (scratch cases on
the patched RTL).

Every test of the testbench's list ran on the patched RTL with seed 1.
All passed except ``+test=resets``, which stopped at its own precondition
that a BISnp be owed when ``rst_n`` falls, exactly as on release 1.1's RTL
in the same simulator (see the fourth review). The workload and
back-invalidate figures were unchanged (2.000 requests and 1.000
back-invalidates per cycle, tracker peak 7). The "eight held slots" case
granted the read in 88 cycles with seeds 1 to 8, 12 cycles inside its
limit, with one request waiting for a slot. The routed ECO netlist of the
slice, simulated in all eight slices with the kit's cell models, gave the
same line for that case and the same grant cycles as the RTL in the
scratch cases with 16 and 40 waiting reads.

The ECO stage moved and resized no start cell and added no register. The
11,309 scan flops read their scan input from the same flop with the same
polarity as in release 1.1, traced through buffers and inverters, although
66 of them now read it through buffers of the ECO's repair, whose timing in
shift was not checked. The netlist has the same 563 clock buffers and 575
clock gates as release 1.1, and no clock net was compared in the layout.
The stage's own timing after repair reported a hold slack of 6.04 ps at the
fast corner and no hold violation, and no timing of the new cells was run
in this review on either database beyond the reports quoted in E1. The
plan of the stage counts 8 register inputs with a changed function, though
the rule changes the wake of all 24 entries, because its random patterns
almost never make a start page equal a slot page. The simulation of the
routed netlist above covers the entries that took part, which included
reused ones, but no equivalence check of that netlist against the patched
RTL was run in this review.

The sixth review worked the following cases through on both forms of the
new wake, the first with ``late_pending_release`` in each entry's wake and
the second with the start's slot match registered from S4, and found no
other failure. A scratch monitor, bound into every slice, checked
that a request waiting for a slot names a held slot of its own page and
direction, that it wakes within two cycles of a start that releases it and
never without one, and that the requests of one line retire in the order of
their allocation. It also checked that no slot of a start's page and
direction is held after the start. It ran with every test of the testbench's list (seed 1)
and with a scratch case in which slice 5 holds eight slots behind slow
flips, 6 to 12 reads of idle bias sets wait for any slot, and device reads,
device writes and host reads of the same lines and pages follow them, with
seeds 1 to 6, alone and with each disturbance below. On the second form
these runs made 11,354 slot waits and 17,820 waits for any slot, which
woke 28,926 times, and 61,871 starts, with no error of the monitor, and the
first form gave no error either. Every run passed except ``+test=resets``,
which stopped at its own precondition as on release 1.2's RTL (see the
fourth review). On the second form every scratch run and every figure of
the test list gave the same lines as release 1.2's RTL.

Requests of one line keep their order. A follower of a request that waits
for a slot waits on that entry and is released only by its retirement, and
the later wake changes no line compare, tail or replay choice. No line
retired ahead of an older entry of the same line.

No wait names a start that has already happened, and none waits for a start
that never comes. A start frees its slot at the next edge, so a request that
begins to wait for a slot in the cycle after a start (502 times in the
runs of the second form) finds that slot free, and in the first form the registered release
of that cycle acts only on entries that were already waiting. A wait cannot begin in the
cycle of a start, because the start occupies S5, and a follower decided in
S1 in that cycle (230 times) waits on an entry, a BIRsp or a flip, whose
wakes the change leaves as they were. Two starts never come in consecutive
cycles, since only one bias operation is in S1 to S5 or in the write buffer
at a time, so the one register of releases loses none. A start while a
woken request is in S1 to S5 (1,079 times, counted for each such request)
frees its slot before that request reaches S5. In the second form the
compare at S4 is exact, because no start can be in S5 while another is in
S4, so no slot is freed between the compare and the start. The one slot
that S5 can write in that cycle is compared as written, and a start whose
bias row has a double error is left out at S4 as S5 leaves it out. A request waits for any slot
only while all eight are held, and each held slot is sent to the sequencer
and started, so a start still comes.

A flip that ends while a woken request replays releases its transition
entry only once its bias row has reached the SRAM. A replay that passes S1
after that reads the new bias, and one that passed before it follows the
flip and is woken by the end, which stays in the cycle of the end.

A reset of ``rst_n`` clears the registered release of either form with the
tracker and the slots. With slot waiters and 6 to 12 readers waiting for any slot in
slice 5, the slice asked for no flip between the reset and the next request,
and a new host read of a device-bias page was granted after the sweep. A
reset of ``ring_rst_n`` alone touches no tracker state, and every waiting
read was granted after it.

With both memory ports, the host response and BISnp channels and the device
completion channel held not ready for 150 to 300 cycles while starts woke
waiters, S1 found ready entries without room for their outputs in 134 to
413 cycles of each such run, flips kept taking S1, and every read was
granted once the channels were ready again.

The slice port budgets are 400 ps outside at 1.000 ns and 470.4 ps at
1.176 ns, which the 850 MHz configuration states as 0.470 ns, and the scan
ports get 40% of half the period, 200 and 235.2 ps. The base layout, built
at 1.000 ns, passed the sign-off command's slack, clocks and sdc checks in
both slice configurations. Its worst setup slack is 54.6 ps at 1 GHz, into
``u_tracker.state`` from S4's valid bit, and 143.0 ps at 850 MHz, at
``scan_out[7]``, and every port path has 105.6 ps more setup slack at
850 MHz. The fast-corner hold reports of the two configurations are the
same (8.1 ps in all, 12.4 ps at the inputs), so the slice's hold does not
depend on the period, and its port registers lie within 13.6 ps of their
mean arrival against 50 ps at 1 GHz. Of the top level only the timing
reports of both configurations were read. The worst setup slack at the
slow corner is 3.0 ps at 1 GHz, at ``dev_req_data[0]``, and 58.9 ps at
850 MHz, from ``scan_in[0]`` into ``u_slice0``, and the fast-corner hold
is the same at both grades (4.5 ps in all). The flat runs of both grades
had not been made on these layouts, and no layout, timing or equivalence
check of either form of the new wake was part of this review.

The seventh review found no failing case of the landed RTL in the
following cases. A request in S5 in cycle t left S1 in t-4, because S2 to
S5 never stall (``dcoh_lookup.sv``, line 206), and a start in S4 in t was
taken from the command queue in that same cycle t-4, since S1 loads a new
operation only as the last one leaves (``dcoh_s1.sv``, lines 217 and 238).
A start can be taken only once ``command_valid`` is set, at the same edge
that sets its ``queued_start`` bit (``dcoh_flip_unit.sv``, lines 168 and
184), so such a request of the start's page saw ``queued_match`` and
followed the start (``dcoh_s1.sv``, lines 165 and 175). A start that is
still in the command input register is not yet queued, but it cannot be
taken before the next cycle, so a request that passes S1 then writes its
slot a cycle before the start reaches S4, where the compare sees it. A slot
of another page written at S5 in the compare's cycle takes an index that is
free in that cycle, so the match never names it, and the release of line
362 leaves it held for its own start (``+test=compare_cycle``, at offset 1).
A request of a page whose start is in S2 to S5 follows its transition
entry, and one in S1 when the start is applied is marked and replays, so
no request takes a slot after its page's start was compared
(``+test=start_race``, offsets -6 to 14). A wait for any slot begins at S5,
which a start never shares, and a start in S4 in that cycle frees its slot
at the next edge, when the entry already waits and ``pending_release``
wakes it (``dcoh_tracker.sv``, lines 108 and 219). A start one cycle
earlier has freed its slot before the request decides. Two starts never
reach S5 closer than six cycles apart, because a bias operation waits while
another is in S1 to S5 or in the write buffer (``dcoh_slice.sv``, line
608), so commands for slots 0 and 1 sent in consecutive cycles were applied
apart and the waiting read took the first freed slot (``+test=held_slots``,
offsets -4 to 10: at offset 0 the start reached S5 a cycle before the
read's S5, at offset 1 a cycle after it). A reset of ``rst_n`` clears
``slot_started`` with the slots, the tracker and the stage valids
(``dcoh_flip_unit.sv``, lines 330 and 356), and ``ring_rst_n`` touches none
of them. ``+test=reset_wait`` asserts ``rst_n`` for 40 cycles with eight
held slots and a read waiting for any slot, at nine points from the start's
command on, among them the start in S4 and the start in S5. No flip was
asked for and no earlier read granted after the sweep, and a new read was
served. ``ring_rst_n`` alone at three points left every read to be granted.
With the response and ordered-request queues full and their ports not
ready, two starts woke the reads of their slots and the read that waited
for any slot. None of them took S1 until the queues drained, flips kept
S1, and every read was granted once the ports were ready
(``+test=outputs_full``). A flip that ends while a woken read replays, and a
start while such a read is in S1 to S5, were worked by reading only (the
transition entry stays until the end's bias row is written, and the three
S1 rules above apply to a replay as to a new request). A full BISnp queue
was also worked by reading only, since the slice bench owes no BISnp. The
six cases of the slice bench ran in the simulator on the
landed RTL with seed 1, all passing, and a scratch monitor in every run
found no slot of a started page and direction held in the six cycles after
its start, no entry waiting on a slot other than its own, and no entry
waiting for any slot while a slot was free, over 240 starts and 24 waits
for any slot. ``pipeline_slots_ahead`` (856,944 states, 231 s) and
``pipeline_foreign_starts`` (819,789 states, 108 s) passed on two threads,
and ``pipeline_queued_start`` gave its counterexample after 3,164 states.
The locked testbench, the netlists, device requests and flips to device
bias, which the slice bench does not drive, and the whole engine with its
flip sequencer were not run in this review.
