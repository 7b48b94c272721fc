Design specification
====================

Sesimbra-DCOH is the device coherency engine of one host link. It keeps
128 GiB of host-managed device memory coherent with the host's caches. A
snoop filter records every line that the host may cache, a bias table lists
the 4 KB pages that are in host bias, and a conflict tracker keeps host and
device requests to the same line in arrival order. Before a device access
or a filter eviction would break a host copy, the engine sends a
back-invalidate snoop (BISnp) to the host and waits for its response
(BIRsp). Requests that may proceed leave in order on two memory ports.

The engine is built for the ASAP7 kit and a main clock of 850 MHz
(1.176 ns). It accepts one host and one device request in every cycle and
issues one BISnp per cycle. What is seen at the ports and in the
registers, with every figure that verification needs, is specified in
Interface specification. The layout is derived in Physical design.

Levels
------

The design has two levels. The top level ``dcoh`` holds the spine logic and
eight instances of the partition ``dcoh_slice``, which is hardened once and
placed eight times (``u_slice0`` to ``u_slice7``). A hardened block takes no
parameter, so each instance gets its number on the tied input ``slice_id``.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - cell estimate
     - SRAM macros
   * - ``dcoh``
     - spine logic and eight slices
     - 16,000 of its own
     - none of its own
   * - ``dcoh_slice``
     - one snoop-filter slice
     - 26,000
     - four ``fakeram_256x128``, one ``fakeram_256x64``

The engine was planned at about 224,000 cells and holds 40 SRAM macros.
Its size is the synthesized count, which corrects that estimate. Trial
synthesis at the chosen tracker depth gave 30,128 cells for each slice and
17,398 for the spine, 258,422 in all (run record Trial synthesis). The RTL
with six-entry output queues in the slice, with scan and kept registers,
synthesizes to 32,847 cells for each slice and 20,602 for the spine,
283,378 in all, against 274,646 at the RTL freeze (run record Cell count).
The flow adds hold, repair, clock and port buffers to that.

Every SRAM, clock gate and synchronizer is instantiated through
a wrapper module (``dcoh_sram_256x128``, ``dcoh_sram_256x64``,
``dcoh_clock_gate``, ``dcoh_sync``, ``dcoh_reset_sync``), and so is the
scan bypass of each reset synchronizer (``dcoh_reset_bypass``).

Addressing
----------

Every request carries the line address ``LA[30:0]`` of a 64-byte line. The
slice index, filter set and tag, page, bias set and tag, and memory port
are defined in Interface specification, section Addressing. Three
properties of those fields shape the design:

* The slice index, filter set and filter tag give back the line address, so
  a slice can rebuild the address of any entry that it evicts without
  storing it.
* The slice index folds every address bit, so strided streams (256 bytes,
  512 bytes, 4 KB) spread over all slices and both memory ports.
* The 64 lines of a page fall eight to each slice, in eight different
  filter sets. For a fixed page, the index is a constant xor ``LA[2:0]``
  xor ``LA[5:3]``, so each slice receives one line for every value of
  ``LA[5:3]``, which is part of the set.

A line therefore belongs to exactly one slice and one memory port, and
same-line order is a matter for that slice's tracker and that port alone.

Memories
--------

Each slice has four filter SRAMs (256 x 128) and one bias SRAM (256 x 64),
all single-port. The row address is the filter set or the bias set.

Filter rows
~~~~~~~~~~~

Filter SRAM ``k`` holds ways ``4k`` to ``4k+3`` of every set. Way ``4k+j``
occupies bits ``28j+27`` to ``28j`` of the row.

.. list-table::
   :header-rows: 1

   * - bits within the entry
     - field
   * - 27:22
     - SEC-DED check over state and tag
   * - 21:20
     - state (0 I, 1 S, 2 E)
   * - 19:0
     - tag ``LA[30:11]``

Bits 111 to 0 of every filter row hold its four entries. Bits 127 to 112 of
filter SRAM 0 hold the set's replacement state, a 15-bit pseudo-LRU tree
over the 16 ways in bits 126 to 112. Bits 127 to 112 of SRAMs 1 to 3 and
bit 127 of SRAM 0 are written as 0. The replacement state is not protected.
An upset only changes which way the slice evicts next, which is still a
legal victim.

Bias rows
~~~~~~~~~

The bias SRAM holds the two ways of a bias set. Way ``w`` occupies bits
``24w+23`` to ``24w`` of the row.

.. list-table::
   :header-rows: 1

   * - bits within the way
     - field
   * - 23:18
     - SEC-DED check over tag and valid
   * - 17:1
     - tag ``LA[30:14]``
   * - 0
     - valid

Bits 50 to 48 hold three copies of the set's replacement bit, which names
the way to evict next. A lookup takes the majority of the three, and every
insertion points the bit at the other way. Bits 63 to 51 are written
as 0. The replacement bit is stored three times because the
eight slices must choose the same victim page from their own copies (see
Bias flips).

Access rules
~~~~~~~~~~~~

The lookup of a request reads all five SRAMs in the same cycle. The line
lookup of a flip reads only the filter SRAMs, and a flip start or end only
the bias SRAM. An update is a
read-modify-write that writes only the SRAMs whose row changed. Because a
single-port SRAM cannot read and write in one cycle, a write takes the
SRAMs for that cycle. Replacement state changes only when the row is
written for another reason, so a plain hit writes nothing.

An all-zero row is an empty set with a valid code, because the code of
zero data is zero. After ``rst_n`` is released, each slice writes zero to
every row of its five SRAMs, one row per cycle in all five at once, before
it returns its first credits.

A single-bit error is corrected in the lookup and the corrected row is
written back, so an upset never waits in the SRAM for a second one.
Requests never write the bias SRAM, so a request that corrects a bias row
has the flip unit issue a scrub of that set, which writes it back. A
double error in any entry is fatal. A tag that can no longer be read can
no longer be back-invalidated, so the slice raises its ``fatal`` output and
the spine holds every ready and valid of the engine at 0 until ``rst_n``.

Units
-----

.. list-table:: Spine
   :header-rows: 1

   * - unit
     - placement
     - function
   * - ingress
     - left end and below the top-edge ports
     - a two-entry queue for each request port, the age of every host
       request against every device request, slice index, delivery to the
       lanes
   * - slice lanes
     - one pair at each column
     - a host lane and a device lane into each slice, each with
       ``LANE_DEPTH`` (8) credits
   * - flip sequencer
     - centre
     - starts bias flips in all slices, up to eight in flight, and ends each
       once every slice has reported it done
   * - back-invalidate merge
     - left end
     - eight BISnp streams to ``host_bisnp``, round robin, one per cycle;
       BIRsp returned to the slice named in its tag
   * - response merges
     - near their ports
     - host responses to ``host_rsp``, device completions to ``dev_cpl``
   * - ordered-request merges
     - above each memory port
     - slices 0, 1, 4 and 5 to ``mem0``; slices 2, 3, 6 and 7 to ``mem1``
   * - ring controller
     - left end
     - ring entry and exit, the spine's registers

.. list-table:: Slice
   :header-rows: 1

   * - unit
     - function
   * - lane queues and order FIFO
     - an 8-entry queue for each lane, and the order in which the two lanes
       delivered their requests
   * - conflict tracker
     - ``TRACKER_ENTRIES`` requests in flight, with their followers
   * - lookup pipeline
     - filter and bias lookup, SEC-DED, tag compare, victim choice, write
       buffer
   * - output queues
     - 6 ordered requests and 6 responses
   * - flip unit
     - flip commands, bias scrubs and the line lookups of flipped pages,
       offered to S1
   * - back-invalidate queue
     - 16 entries, one for each BISnp owed, each keeping its line until its
       BIRsp returns
   * - page transition table
     - one entry for each flip in flight, beside the bias SRAM
   * - ring node
     - the slice's ring stage and registers

Ordering
--------

Each request port has a two-entry ingress queue. An age matrix records,
for every host entry and every device entry, which of the two arrived
first. When both ports accept in the same cycle, the host request counts
as the older.

The spine delivers the requests of each slice in arrival order across both
lanes. Neither ingress sends a request for a slice while the other ingress
queue still holds an older request for that slice, whether that request
waits for a credit or behind another request. Requests that reach a slice
in the same cycle count the host request as the older. The slice records
the lane of every request it receives in an order FIFO of ``2 x
LANE_DEPTH`` entries and takes lane heads in that order, so no stamp is
carried into the slice or compared there.

Without this rule a device request could pass an older host request to the
same line that was held at its ingress for want of a host-lane credit.
Because only the order of delivery matters, a line keeps arrival order
however the credits of the two lanes return.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - work
   * - S0
     - 2
     - input registers at the slice boundary, then the lane queues and the
       order FIFO
   * - S1
     - 1
     - choice of the next operation; compare of its line against every
       tracker entry and every owed BISnp, and of its page against the
       page transition table; allocate, follow, defer or hold;
       set-conflict check; SRAM address and enables
   * - S2
     - 1
     - SRAM access, read data registered beside the macros
   * - S3
     - 1
     - SEC-DED check and correction of 16 filter entries and 2 bias entries
   * - S4
     - 1
     - tag compare, hit vector, bias hit, victim choice
   * - S5
     - 1
     - next state, write-buffer entry, ordered request, BISnp, response or
       flip request, tracker update
   * - S6
     - 1
     - output queues, whose heads are the slice's output registers

Operations
~~~~~~~~~~

S1 starts one operation per cycle. It chooses, in this order, a replay
from the tracker, an operation of the flip unit, and the lane head that the
order FIFO names. A lane head or flip operation that has been passed over
three times goes first. The flip unit offers, in its own order, flip
starts and ends, bias scrubs and the line lookups of flipped pages. Only
one bias operation (start, end or scrub) is in S1 to S5 or in the write
buffer at a time. A lane head enters S1 only when the tracker has a free
entry, and its credit returns as it leaves the lane queue.

Holds and replays
~~~~~~~~~~~~~~~~~

S1 holds its operation in these cases:

* An operation of the same filter set is in S2 to S5, whether it will
  write or not, or a write of that set is in the write buffer. The lookup
  waits until that write has reached the SRAMs. No read data is forwarded
  from the write buffer.
* The write buffer is full, or its oldest write has already waited behind
  one lookup. The buffer has two entries and writes in a cycle without a
  lookup, so S1 holds for one cycle. Without the second condition a steady
  stream of lookups that write nothing would keep a write, and the flip
  end that it releases, out of the SRAMs.
* A line lookup of a flip finds the back-invalidate queue full.

Outputs never hold a lane. Every request, whatever its opcode, needs a
free entry in the slice's ordered-request queue, response queue and
back-invalidate queue, counting the requests in S2 to S5, and is deferred
without one. It goes back to the tracker as a ready entry and replays. A
host read needs the back-invalidate entry because its victim is known only
at S4.

A request whose line has a tracker entry or an owed BISnp, or whose page
has a flip in flight, is allocated as a follower. A follower waits on the
youngest entry of its line, so the followers of a line form a chain in
arrival order. A request whose page has a flip start still queued in the
slice waits as for a flip in flight, because another slice may already have
applied that start. A follower is woken when what it waits for is released (the
entry ahead retires, the BIRsp returns, or the flip starts or ends), and
replays from S1. At most one entry of a line is ready at a time, so ready
entries are replayed round robin. A release in the same cycle as the
decision to follow wakes the follower at once. Lines back-invalidated by a
flip are covered by their page's transition entry, and a device hit by the
device request's own entry, so the line compare stays near
``TRACKER_ENTRIES`` plus the back-invalidate queue.

A request can also wait after its lookup. A device request that hits the
filter waits for its BIRsp, and a request that needs a flip waits for its
start or end. It replays when released, and looks up again.

The slice holds eight flip requests (slots), merged by page and direction
and filled lowest first. A slot is held from the request until its start
is applied at S5. A request that needs a flip and finds a free slot, or a
slot of its own page and direction, waits for the start of that slot. A
request that finds every slot held for other flips waits for the next
start of any slot of its slice, a pending wait that every bit of
``pending_release`` releases. It then replays from S1, ahead of new
arrivals like every woken entry, and asks again. If every slot is held
again by then, it waits for the following start. It replays once for each
start and never in every cycle, which would take S1 from the flip
operations that free the slots. Waiting for one chosen slot instead would
tie a read of an idle bias set to a flip that may wait for the BIRsps of
another set.

A start is compared with the slots while it is in S4, and the match is
registered. At S5 the start frees the matched slots and wakes their waiters
from that register, so the start decision and the eight page compares never
lie on a path into the tracker's entries, and every waiter becomes ready in
the same cycle as if the compare were made at S5. The slots cannot change
between the compare and S5. No other start can be in S5, because bias
operations pass S1 to S5 one at a time. No request of the start's page can
write a slot at S5 in that cycle either, because it would have left S1 one
cycle before the start entered S1, while the start was already queued, and
the S1 compare against queued starts makes such a request follow the start
instead.

A reset of ``rst_n`` clears the tracker, the slots and the flip sequencer
together. A request that waits for a slot is dropped with every other
request of the slice, no flip is asked for on its behalf after the
release, and no response is sent for it, which the reset of the host link
with the engine allows.

A flip start applied at S5 changes the bias of its pages for every later
lookup. Operations of the same pages that are already in S1 to S4 read the
bias table before the change. They are marked as they pass, and a marked
request replays from S5 without effect.

A lookup that writes takes the SRAMs for a second cycle, so a stream of
lookups that all write sustains one per two cycles, and lookups that write
nothing sustain one per cycle. Two requests per cycle
spread over eight slices need 0.25 lookups per slice per cycle on average.

Conflict tracker
----------------

The tracker holds every request of the slice from allocation in S1 until
it retires at S5 with its last output. Flip commands, flip completions and
BIRsps use their own channels and never take a tracker entry, so a full
tracker cannot block the flips and responses that would drain it.

The depth is ``TRACKER_ENTRIES`` in ``dcoh_slice``. It may lie between 24
and 48 and was planned at 32. It is set to the value in that range that
brings the engine nearest 224,000 cells, but never below the peak
occupancy of the workload run (the slice register ``PEAK``) with a margin,
and never beyond the depth at which S1 meets timing.

Trial synthesis gave 30,128, 32,745 and 37,817 slice cells at 24, 32 and
48 entries, so an entry costs about 320 cells and the allowed range spans
about 8 x 24 x 320, or 61,000 cells, of the engine. Every depth puts the
engine above 224,000 cells, and S1 met timing at all three, so the depth is
24. The workload run (``+test=workload``) reaches a peak occupancy of 7
entries since the six-entry output queues, and reached 15 before them,
which leaves 17 entries of margin (run record Testbench on the RTL).

Request flows
-------------

Host requests
~~~~~~~~~~~~~

A ``RdShared`` or ``RdOwn`` to a page in host bias allocates or updates the
filter entry of its line, evicts a victim when the set is full, issues
``MemRdHost`` and returns its grant. The victim way is the first invalid
way, else the way that the pseudo-LRU tree names. The evicted line gets a
BISnp, and its back-invalidate queue entry keeps the line until the BIRsp
returns. Any request to that line follows until then.

A ``RdShared`` or ``RdOwn`` to a page in device bias first asks for a flip
to host bias, which needs no back-invalidation. The request keeps its
tracker entry until its own slice has applied the start of that flip, and
then proceeds as for host bias.

A ``CleanEvict`` removes the filter entry. A ``DirtyEvict`` that hits the
filter removes the entry and issues ``MemWrHost``. A ``DirtyEvict`` that
misses the filter is answered without a memory write, because its line was
back-invalidated while the eviction was on its way, and the host's data has
already gone to memory with a ``BIRspM``. Writing it again could put older
data over a later device write.

Device requests
~~~~~~~~~~~~~~~

Every device request looks up the filter, whatever the bias of its page. A
hit sends a BISnp for the line, removes the filter entry and waits for the
BIRsp. A device request to a page in host bias then asks for a flip to
device bias and waits for its end. The request then issues ``MemRdDev`` or
``MemWrDev`` and returns its completion.

Back-invalidation
~~~~~~~~~~~~~~~~~

A BISnp tag holds the slice index and the back-invalidate queue entry, so
the spine returns each BIRsp to its slice without a search. The spine and
the slices accept a BIRsp in every cycle outside reset.

A ``BIRspM`` carries the host's modified data to memory under the BISnp
tag. The slice then issues ``MemWrSnoop`` for the line, with that tag, on
its memory port before it releases the requests waiting on the line. A
later read of the line leaves on the same port behind the write, so it
returns the host's data.

A BISnp is not sent while a host response that its slice produced earlier
has not transferred on ``host_rsp``. The back-invalidate queue of the slice
and the back-invalidate merge of the spine each count the host responses
ahead of every BISnp, and hold it until those have passed. The host counts
as holding a line from the transfer of its grant, so a BISnp that passed
the grant of the same line would reach a host that does not yet hold it.
The host would answer ``BIRspI`` and then install the line with no entry
left in the filter.

Bias flips
----------

A flip changes the bias of one page in every slice's copy of the bias
table. A slice asks the flip sequencer for a flip on ``flip_req``, holding
its requests merged by page and direction until the sequencer takes them.
The sequencer gives each flip an identifier (0 to 7), starts it in all
slices at once on ``flip_cmd``, collects a done from each slice on
``flip_done`` into the flip's completion mask, and ends it in all slices at
once. Flip commands and completions are never back-pressured.

The sequencer keeps up to eight flips in flight but at most one in each
bias set. A flip of a set that has one in flight waits, and flips of other
sets are started in the order received. Every slice applies starts and ends
in the order of the commands, so the copies of a bias set are equal in
every slice whenever a flip of that set starts.

At the start, each slice reads its own copy of the bias set:

.. list-table::
   :header-rows: 1

   * - flip
     - found at the start
     - action
   * - to host bias
     - page already present
     - done at once, table unchanged
   * - to host bias
     - a free way
     - page written in, done at once
   * - to host bias
     - set full
     - the way named by the replacement bit is the victim page; its lines
       are back-invalidated; the new page is written over it at the end
   * - to device bias
     - page present
     - its lines are back-invalidated; the page is removed at the end
   * - to device bias
     - page absent
     - done at once, table unchanged

The victim is chosen at the start from each slice's own copy and not from
the requesting slice's lookup. A lookup can be several flips out of date
by the time its request is started, and the voted replacement bit in equal
copies gives the same victim in every slice.

A slice back-invalidates a page by looking up its eight lines of that page
and sending a BISnp for each one present. It reports the flip done once no
BISnp for a line of that page is owed. A page is in host bias from the
start of its flip to host bias until the end of its flip to device bias, or
of the flip that evicts it. While a flip is in flight, the page transition
table holds its page, and its victim for an insertion, so lookups see both.
Host requests to the new page of a flip to host bias wait only for its
start, and all other requests to a page with a flip in flight wait for its
end.

Throughput and latency
----------------------

The lanes, queues and pipeline are sized as follows.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - lane queue (``LANE_DEPTH``)
     - 8 entries
     - A credit can be used again six cycles after its request left the
       ingress (lane register, slice input register, lane queue, the
       slice's credit register as S1 takes the request, the spine's
       return register and its credit counter). A lane therefore
       carries at most ``LANE_DEPTH`` / 6 requests per cycle. With four
       entries, bursts to one slice held the workload at 1.998 requests
       per cycle; eight reach 2.000.
   * - order FIFO
     - 16 entries
     - one for every request the two lane queues can hold
   * - back-invalidate queue (``BIQ_DEPTH``)
     - 16 entries
     - At one BISnp per cycle and a BIRsp 64 cycles later, about 70 BISnps
       are owed across the engine, or 9 per slice when spread evenly. 16
       leave room for uneven spread and fit the 4-bit entry field of the
       tag.
   * - write buffer
     - 2 entries
     - one write for each lookup that writes, drained in cycles without a
       lookup
   * - output queues (``ORD_DEPTH``, ``RSP_DEPTH``)
     - 6 entries each
     - S1 issues a request only if its output queues have room for it and
       for every request in S2 to S5, counting the head, which stays taken
       while the port sends one entry per cycle. One lookup per cycle thus
       needs 1 + 4 + 1 entries. With four, one slice answered 32 lookups
       that write nothing in 49 cycles.
   * - flips in flight
     - 8
     - One flip in flight would cap back-invalidation near 0.74 per cycle
       with fast BIRsps, because about 21 cycles pass from a flip's last
       BIRsp to the next flip's first BISnp.

A request accepted into its ingress queue at an edge passes 11 more
registers, uncontended, before its ordered request is presented at a
memory port:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - lane register in the spine
     - 1
   * - S0
     - 2
   * - S1 to S6
     - 6
   * - ordered-request merge register
     - 1
   * - memory port register
     - 1

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``, lower-left corner
     - 1.176 ns
     - 10 ns
   * - ``ring_clk``
     - port ``ring_clk``, left edge
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Each domain has its own reset (``rst_n``,
``ring_rst_n``), asserted asynchronously and released through a two-stage
synchronizer. No ASAP7 scan flop has an asynchronous reset, so all other
flops reset synchronously, and every ready and valid at a port is gated by
the asynchronously asserted reset. No transfer can then be taken into a
register that is being reset.

Every register value crosses between the domains through a held-data
toggle crossing (``dcoh_cdc_hold``). The source loads a holding register
and toggles a request, the destination loads the held value on the
synchronized toggle and answers with a toggle of its own. Each side also
synchronizes the other side's reset. While either reset is asserted the
crossing is down, and once both have ended the source sends its current
value again. While the source's reset is asserted, and from its release
until the first value sent after it arrives, the destination holds the
reset value, which it takes within three edges of its own clock after the
source's reset falls. A reset of one side alone therefore neither loses nor
repeats a transfer, nothing sent before a reset is seen during it, and the
destination always ends equal to the source. Values written over the ring
are thus loaded into the ``clk`` domain again after ``rst_n`` alone, and
the ``clk`` domain holds the defaults while ``ring_rst_n`` alone is
asserted and after it. The effects
at the ports, and the minimum reset lengths, are in Interface
specification, section Resets.

A write to a slice's ``PEAK`` reaches ``clk`` as a change of a 2-bit count
of writes, kept on the ring side. The destination of the crossing flags
each cycle in which it takes a value sent by the source, and ``PEAK`` is
cleared only on a change that comes with that flag. The count's return to 0
while ``ring_rst_n`` alone is asserted is then not taken for a write.

A reset of ``clk`` alone clears the filter, so the host link must be reset
with ``rst_n``. BISnps owed at that moment are forgotten, and a BIRsp that
arrives later with an unknown tag is dropped and counted.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns.

Scan
----

Scan is full. Every flop of both levels is on a chain, except the two
stages of each reset synchronizer, which have an asynchronous clear that no
ASAP7 scan flop has. Each level has nine chains, eight on ``clk`` and one
on ``ring_clk``, so no chain mixes the two domains. Top-level chain ``n``
passes through chain ``n`` of each slice, from ``u_slice0`` to
``u_slice7``, and then through the spine's segment, with a lockup latch
where a chain leaves a level. The slices' chains come first because the RTL
wires them that way, so the slices' scan inputs can be compared with the
RTL. The chains are stitched in the netlist, and the scan ports of both
levels exist in the RTL with their outputs at 0.

The clock gates of the RTL (``dcoh_clock_gate``) and those that synthesis
infers take ``scan_en`` as their test enable. In ``scan_mode`` each reset
synchronizer passes its port reset straight through, so the resets are
controlled from the ports during test. The bypass is a wrapped AND-OR cell
(``dcoh_reset_bypass``) in which each product term reads one reset, so that
with ``scan_mode`` at 0 the port reset reaches nothing past the
synchronizer's flops. No chain ends on the first stage of a synchronizer.

Floorplan and clocking
----------------------

The derivations of this section are in Physical design. The die is a
rectangle with a horizontal spine between two rows of four slices. Slice
``i`` sits in column ``i mod 4``. Slices 0 to 3 form the top row in R0 with
their pin edge at the bottom, and slices 4 to 7 the bottom row in R180 with
their pin edge at the top.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - slice outline
     - 160.92 x 160.416 um (25,814 um2)
     - 13,759 um2 of cells, taps and macros (6,320 um2 of them SRAM) of the
       first routed slice (run record First routed slice) at 54%
       utilization, on the top level's M5 tracks in R0 and R180
   * - channels
     - 11.88 um
     - the widest whole number of 0.432 um column steps within 12 um
   * - spine height
     - 41.54 um
     - about 40 um for the wiring along the spine, rounded to the row and
       track grid
   * - die
     - 695.68 x 364.77 um (253,763 um2)
     - 8 um left margin, four columns, two slice rows and the spine
   * - clock insertion
     - 580 ps budgeted, 600 ps allowed, 570.2 ps measured on the layouts
       of commit afa8390 (606.0 ps on commit 7edff60, with the slice's
       tree in LVT), an estimate
     - 330 ps from the corner pin to every slice ``clk`` pin, 240 ps from
       there to every register and SRAM, and 10 ps for the spine's late
       launch registers, at the slow corner, which keeps 20 ps of margin
       (Physical design, section Budget)
   * - clock skew
     - 90 ps budgeted, 100 ps allowed, 59.0 ps measured on the same
       layouts
     - 10 ps across the slice pins, 60 ps inside a slice, and 10 ps on
       each side for the spine's boundary registers
   * - static IR drop
     - 2.4% top, 0.6% slice
     - the 3% per rail shared between the levels, since their drops add;
       first set at 2.0% and 1.0%, and moved after the routed slice
       measured 0.40% (run record Top-level static drop)
   * - slice port budgets
     - 40% of the period outside the slice, or the spine's measured part
       where longer (400 to 740 ps at 1.000 ns), 30 ps hold at the inputs
     - 40% of the period for a short wire between a slice register and a
       spine register, and each interface with spine logic before its
       register set from that logic (Physical design, section Slice
       budgets); hold by useful skew up to 10 ps beyond the slices'
       spread, and by the top level's hold buffers beyond that

The slice index puts the memory port in bit 1, which is bit 1 of the
column, so the slices of ``mem0`` (0, 1, 4, 5) stand on either side of its
pins over the channel between columns 0 and 1, and those of ``mem1`` around
the channel between columns 2 and 3. The ring runs spine, 0, 1, 2, 3, 7, 6,
5, 4 to ``ring_out``. Every hop is then one column pitch or one crossing of
the spine, which gives the least total ring length over the slice
positions, in the sense of the minimum linear arrangement of A Hybrid
Genetic Algorithm for the Minimum Linear Arrangement Problem, section 1.

``clk`` enters at the lower-left corner. A buffered trunk runs up the left
margin and along the spine to the root of a scripted H-tree at the centre
of the spine. The H-tree has eight slice taps and four spine taps at equal
depth and length. Each slice's ``clk`` pin stands at the slice's centre,
and its tap's wire runs over the slice, so the slice's own tree starts
among its sinks. Inside the slice every clock gate is copied to the
clusters of registers that it drives, and the SRAMs are sinks of the same
tree. The spine's own tree below its taps is built to the slice's internal
insertion delay, so that spine registers and slice port registers see the
same arrival. The boundary hold budget is met by useful skew. Spine
registers that capture slice outputs are clocked early, and those that
launch slice inputs late, by at most 10 ps beyond the spread of the
slices' registers.

Port budgets, at the engine's ports and at the slice boundary, count from
the mean clock arrival at the port registers, not from the ``clk`` pin. The
insertion delay is therefore not taken from an output budget, and chip
integration balances its own clock to that arrival (Integration notes,
section Port budgets).

Slices route signals on M1 to M5 and have their supply pins on M5. The top
level routes to M7, with its pins on M6 at the left edge and on M7 at the
top and bottom edges. M8 and M9 carry power only, fed from bumps on M9.

RTL freeze
----------

The RTL is frozen at commit eb125cb. The outline joins it: the slice is
160.92 x 160.416 um (25,814 um2), which the routed slice fills to 54%, and
the engine's die is 695.68 x 364.77 um (253,763 um2). A later change to the
RTL needs a reason from a report, a review or a failing test.

Two commits changed the RTL after the freeze. Commit 54d9f64 put the scan
bypass of the reset synchronizers behind the wrapper
``dcoh_reset_bypass``, because synthesis had made the plain multiplexer
into a cell whose extra term read both resets, and the sign-off crossing
check traced the raw ``ring_rst_n`` past its synchronizer through that
term (run record Reset bypass and top-level chain order). Commit e7ee291 answered a failing
test. One slice answered 32 lookups that write nothing in 49 cycles,
against at most 40 for one lookup per cycle (``+test=latency``), and now
answers them in 32. The output queues became six entries deep, and two
rules of S1 changed (section Holds and replays). The routed layouts of
commit 7edff60 contain both changes (run record Cell count).
