Testbench
=========

The testbench ``dcoh_tb`` drives the engine ``dcoh`` at its ports and judges
every transfer against a reference model written from the interface
specification. The model keeps, for each line, the host's copy, the requests
still open and the BISnps still owed. At each transfer it checks the order of
requests to one line, that no device access passes a host copy that has not
been back-invalidated, the data version that each ordered request reads or
writes, and the opcode, tag, address and unused bits of every message. The
slice ``dcoh_slice`` is verified through this testbench, in its eight places
in the engine.

The host agent issues requests from its own view of each line, writes lines
that it owns, answers each BISnp after a set latency and may drop a clean
line without ``CleanEvict``. The device agent issues reads and writes from a
pool of lines or a region of pages. Every output has its own ready pattern,
and the ring agent checks that each packet returns with the expected
header and data. It drives ``ring_in`` after an edge of ``ring_clk`` and
samples ``ring_out`` at an edge, so the nine ring stages show as 10 edges
from the one after which the header is driven to the one at which it is
seen. A watchdog ends a run that stops making progress.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
     - figure
   * - ``+test=workload``
     - 64 pages brought into host bias, then both request ports at full rate
       on random lines
     - ``requests_per_cycle``, ``tracker_peak``
   * - ``+test=backinv``
     - device takeover of 32 host-written pages, with BIRsp after 64, 2 and
       200 cycles
     - ``back_invalidates_per_cycle``
   * - ``+test=latency``
     - uncontended ``RdShared`` and ``RdOwn`` to a page in host bias, then
       32 lines that the host dropped, all in slice 5, asked for again, so
       that no lookup writes the filter. The answers must come within 40
       cycles, which one lookup per cycle allows. The same lookups are
       repeated in each slice while a device read of that slice waits for
       a flip, and in slice 5 while three of its flip requests wait behind
       flips of their bias sets, beside a host read of a page in an idle
       set and a latency sample. A latency sample is also taken in each
       slice while eight device reads of the slice wait for a flip with
       five older flips in flight. Release 1.2's testbench patch adds a
       host read that reaches slice 5 while all eight of its flip requests
       are held (section Full flip request slots).
     - ``host_to_memory_cycles``, ``slice_lookup_cycles``
   * - ``+test=review``
     - the cases of review findings R1 to R3, R2 also in every slice with
       eight older BISnps of the slice owed
     -
   * - ``+test=review +part=2``
     - the cases of R4 and R5
     -
   * - ``+test=directed``
     - registers, unknown opcodes, full trackers in every slice, ``STATUS``,
       ``PEAK`` and ``STRAY``, cases C1 to C4 (C3 also with five grants of
       one slice queued ahead of the BISnp), ``CTRL.quiesce``, full filter
       sets, dropped lines asked for again, device reads racing the start of
       a victim flip
     -
   * - ``+test=models``
     - the counterexamples of the protocol models, and a line evicted from
       a full filter set in every slice, asked for again by the host and
       with a device read of its page
     -
   * - ``+test=ecc``
     - single and double errors in filter and bias rows, an upset of each copy
       of the replacement bit
     -
   * - ``+test=resets``
     - each reset alone and both together in mid-traffic at their minimum
       lengths, a reset in each cycle of a ring write's crossing, scan shift
       under both resets, every ``STATUS`` after ``ring_rst_n`` alone with
       the engine idle
     -
   * - ``+test=random +seed=N``
     - random traffic on a hot set, with unknown opcodes, dropped lines and
       slow outputs; seed 2 adds ``CTRL.quiesce`` and a reset of ``rst_n``
     -

The lookups of one slice also run alone as ``+test=slice_rate``, which is
left out of the default runs, since the bench may have twelve runs at most.

Full flip request slots
-----------------------

The case of design review finding Q1 came with release 1.2 and is the last
case of ``+test=latency``. The host first takes a line of a page
in bias set 0x80, and a device read of another line of that page starts
its flip to device bias, whose one BIRsp the host returns 200 cycles after
the BISnp. Nine host reads then reach slice 5, one per cycle. The first
eight are of device-bias pages in bias sets 0x80 to 0x87 and take the
slice's eight flip request slots, the one in set 0x80 behind the slow
flip. The ninth is of a device-bias page in set 0x88, which has no flip in
flight, so it must be granted within 100 cycles of its transfer (section
Rules of the model).

The case checks at the ports that every slot is still held when the ninth
read is looked up. A device read of another line of each page in sets
0x81 to 0x87 is taken in the same cycle as the ninth read or later, so
it is looked up after it. Each must reach memory before the host read of
its page is granted, which it can do only while the flip of that page to
host bias has not started. The read in set 0x80 must be granted after
the slow BIRsp, and the ninth read after the first grant of the reads in
sets 0x81 to 0x87, which shows that it needed a slot. On release 1.1's
RTL the ninth read waits 241 cycles and the run fails (run record Q1
test).

Rules of the model
------------------

The specification leaves some cases to the testbench, which settles them as
follows.

* A clean line that the host drops without ``CleanEvict`` stays in the
  filter, so the engine must still back-invalidate it before a device access.
  The host answers that BISnp with ``BIRspI``. A new grant of the line takes
  the place of the dropped copy.
* Asking again for a line that the filter holds (``RdShared`` of a line in S
  or E, ``RdOwn`` of a line in E) changes no entry, so its lookup writes
  nothing, which ``+test=latency`` relies on. Writing lookups hold the
  SRAMs for two cycles each, so 32 of them would need at least 63 cycles.
* An insertion into a full bias set evicts the page that was inserted
  before the other one, whatever device reads of that page race with the
  start of the flip.
* A slice has 24 tracker entries, the depth set in the plan. With its
  memory port held and 48 requests sent to it, ``PEAK`` must read 24, and
  the first write of ``PEAK`` after reset must clear it.
* A host read of a device-bias page whose bias set has no flip in flight
  is granted within 100 cycles, also while other flip requests of its
  slice wait for flips of their own sets. Lookups that write nothing keep
  the rate of 32 in 40 cycles while other requests of the slice wait for
  flips.
* A request that waits for a flip, or for a flip request of its slice,
  takes no lookup cycle while it waits. It is no contention for a request
  to another page, which therefore keeps the latency limit of 12 cycles.
  From release 1.2 on, a request that found all eight flip requests of its
  slice held takes one lookup cycle at each flip start of that slice
  (Interface specification, section Throughput and latency), so a request
  to another page of that slice may be contended in the cycles after a
  start.
* When the slice's response queue holds five grants, a BISnp for the line
  of the last one is still sent only after that grant.

Slice bench
-----------

The bench ``dcoh_wake_tb`` (``tests/bench/dcoh_wake_tb.sv``) drives one
``dcoh_slice`` at its channels, as slice 5, and stands in for the spine and
the flip sequencer. It is an extra bench of the slice's sign-off
configurations, so its runs count for coverage and mutants, but not at a
release. Every response must be a ``GrantS`` and ``fatal`` must stay low.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - checks
   * - ``+test=start_race``
     - for each offset from -6 to 14 cycles, a host ``RdShared`` of a
       device-bias page and a start of a flip of that page to host bias
       sent that many cycles after it, as a flip that another slice asked
       for. The page is never started again.
     - each read is granted within 40 cycles of the later of the two, and
       no page is asked for twice
   * - ``+test=slots``
     - eight host ``RdShared`` of device-bias pages fill the eight flip
       request slots, and their flips are started and ended one at a time
       in the order asked
     - no read is granted before the start of its flip, each is granted
       within 40 cycles of it, and no page is asked for twice

At offset 1 the start takes S1 in the cycle after the read. The read must
have followed the queued start, or the start would be compared with the
slots in S4 before the read writes its slot at S5, and the read would wait
for a start that has passed (the pipeline model's ``RULE_QUEUED_START``).

Ring reset bench
----------------

The bench ``dcoh_ring_reset_tb`` (``tests/bench/dcoh_ring_reset_tb.sv``)
drives the engine at its ports with ``clk`` at 1.176 ns and ``ring_clk``
at 10 ns, and reads registers over the ring. It is an extra bench of both
levels' sign-off configurations, so its runs count for coverage and
mutants, but not at a release.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - checks
   * - ``+test=clk_reset``
     - slice 0's ``PEAK`` and the spine's ``STRAY`` made non-zero, then
       ``rst_n`` alone for 2 us. Spine and slice 0 ``STATUS``, ``STRAY``
       and ``PEAK`` are read 400 ns into the reset and at 2 us, a read is
       sent at the release, and ``STATUS`` of both is read back to back
       until after the ports are ready
     - every value read during the reset is its reset value, ``ready`` and
       sweep done read 0 until the ports are ready and 1 within 8
       ``ring_clk`` cycles after, and the ports are ready 256 to 300
       cycles after the release
   * - ``+test=ring_reset``
     - ``CTRL.quiesce`` written to 1, then ``ring_rst_n`` alone for 40 ns
     - both request ports are ready from the ninth ``clk`` edge after the
       fall of ``ring_rst_n``, through the release and after it
   * - ``+test=release_parity``
     - slice 0 ``STATUS`` read back to back through two resets of
       ``rst_n`` alone, the read stream started 20 and 21 ``ring_clk``
       cycles ahead of each release
     - sweep done reads 0 in every answer taken before the ports are
       ready. A node takes a value every second cycle at most, so the two
       phases sample every cycle after the release
   * - ``+test=peak_ring_reset``
     - five rounds after one power-up, each on a slice of its own (slices
       2, 5, 0, 7 and 3): ``PEAK`` written w times on an empty tracker (w
       from 0 to 4), a host ``RdShared`` of one line and then K device
       reads of it (K is 3, 12, 5, 9 and 7) with the BIRsp sent 100
       cycles after the BISnp, then ``ring_rst_n`` alone for 40 to 100 ns
     - ``PEAK`` reads 0 after the writes and K once the tracker is empty,
       still K 20 ``ring_clk`` cycles after the release, and 0 after one
       more write

Coverage
--------

The runs together reach every line and branch of the RTL but two.

.. list-table::
   :header-rows: 1

   * - place
     - why it is not reached
   * - ``ERRCNT`` saturation in ``dcoh_slice_regs``
     - it needs 65,536 corrected errors in one slice, each injected into one
       row read, which is about 33,000 cycles of lookups, longer than a run
       may take
   * - the late wake of an entry that starts to wait at S5, in
       ``dcoh_tracker``
     - no input reaches it. An entry starts to wait at S5 only on the
       back-invalidate queue entry that it allocates in that cycle, which
       owes no BIRsp yet, or on a flip request slot, which only a flip start
       releases, and a flip start occupies S5 itself. The place is excluded
       from the count with this reason.

Mutants
-------

Each mutant is named by its number in the draw. Eight mutants that earlier
runs missed are caught by the runs named below. Four of them act on one
queue entry, flip id or flip request slot, so each test first fills the
entries below that one.

.. list-table::
   :header-rows: 1

   * - mutant
     - run and check
   * - engine 4 (all), the line compare of back-invalidate queue entry 8
       of slice 4 always 0
     - ``+test=review``. Eight BISnps of a flip to device bias are owed in
       the slice, so the eviction of a line whose page stays in host bias
       takes entry 8 (BISnp tag ``808``). The host asks for the line again
       before its ``BIRspM``, and its ``MemRdHost`` reads stale data.
   * - engine 10 (all), ``apply`` stuck at 1 in the flip event of flip 5
       of slice 3
     - ``+test=latency``. Eight device reads of the slice wait for flip 5
       and are woken in every cycle, so their replays take S1, and a host
       read of another page takes 16 cycles to memory (limit 12).
   * - slice 10 (all), the page compare of flip request slot 6 with the
       start in S4 inverted
     - ``+test=slots`` of the slice bench. The start of slot 0 frees slot 6
       as well, its read replays and asks again for the flip of its page.
   * - slice 24 (all), the second stage of the slice's port reset
       synchronizer stuck at 1
     - ``+test=slots`` of the slice bench, which checks the response
       channel from the first edge of ``rst_n``. The ungated ``rsp_valid``
       shows a response during the reset.
   * - slice 109 (control), the flip request port sending slot 2 again
       and again
     - ``+test=latency``. Slot 3 is not sent while slot 2 waits, so the
       host read of a page in an idle bias set is not granted within 100
       cycles.
   * - slice 107 (control), the ring side of the status crossing loading
       the held value in every ``ring_clk`` cycle
     - ``+test=release_parity`` of the ring reset bench. For one
       ``ring_clk`` cycle after the release of ``rst_n`` the ring side
       takes the value held from before the reset, and slice 0
       ``STATUS`` reads sweep done before the ports are ready.
   * - slice 23 (all), the ring-side acknowledge synchronizer of the
       ``PEAK`` clear crossing not reset
     - ``+test=peak_ring_reset`` of the ring reset bench. In the round
       with one earlier write, ``PEAK`` reads 0 after the reset of
       ``ring_clk`` alone.
   * - slice 105 (control), flip operations always ahead of replays in S1
     - ``+test=review``, through the run's own check that the 17th line
       evicts a line of a page that stays in host bias. With the line
       lookups of the victim page's flip ahead of the 17th line's replay,
       the set is no longer full when the replay looks it up. The order of
       replays ahead of flip operations is stated in the plan (section
       Operations), not at the ports.

The mutants that the runs do not catch are listed below with the reason,
for the slice's draw and for the engine's.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - slice 14 (all), the correction of one filter entry applied to a
       double error
     - a double error is fatal, so the miscorrected entry never reaches an
       output, and the SRAMs are swept at the next ``rst_n``
   * - engine 0 (all), the first stage of a slice's port reset
       synchronizer stuck at 1
     - the port gate opens one edge early, but everything behind it is
       cleared by the synchronous reset for the whole reset and the two
       edges after it, so the ports still show only zeros
   * - engine 29 (all), the inverter input of a reset bypass stuck at 0
     - the reset becomes ``synced | (scan_mode & async)``. It differs from
       the original only while ``scan_mode`` is 1, the synchronized reset
       is 1 and the port reset is 0, and the synchronizer's flops are
       cleared asynchronously by that same port reset, so that never
       happens. It is equivalent, but the proof cuts the library cells out.
   * - engine 104 (control), ``data_next`` of a ring node not reset
     - during any ring reset the node's input comes from the stage before
       it, which is in reset and sends zeros, so ``data_next`` takes 0 at
       the first ``ring_clk`` edge of the reset anyway
   * - engine 106 (control), ``!valid[1]`` stuck at 1 in the load of the
       write buffer's second entry
     - it differs only when a write arrives at a full buffer that is not
       written out. ``due`` is registered from the next fill, so a full
       buffer always has ``due`` set, S1 holds its lookup, and the buffer
       writes its head in that cycle. The push into a full buffer without a
       pop cannot happen.
