Protocol models
===============

The coherence protocol of the engine and the lookup pipeline of a slice are
model-checked with two Murphi models in ``model/murphi``. The message model
(``messages.m``) exchanges whole messages between the host, the device, one
slice with its share of the flip sequencer, and memory. The pipeline model
(``pipeline.m``) advances one slice cycle by cycle through its lanes, S1 to S5,
the write buffer and its tables. Both models run at the smallest sizes at which
requests collide, and both were checked before the RTL was written.

Each design rule that the models rely on is a boolean constant named
``RULE_...``. With every rule on, every configuration passes. With any one rule
off, the checker finds a counterexample, which is listed below together with
the testbench case written from it.

Running the models
------------------

``make model`` calls ``model/murphi/run.sh``, which takes the build folder as
its argument. It is not part of CI. The script writes each configuration as a
copy of the model with some constants changed, generates a verifier with rumur
(Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with
a limit of 300 s. Passing configurations use four threads. Runs with a rule off
use one thread, so that the breadth-first search reports the shortest trace.
The script fails when a configuration fails or runs out of time, when a rule
turned off gives no counterexample, or when a variant cannot be built. It
writes a summary and one log per run, with the full trace, into the build
folder.

Idle fields are undefined (Murphi ``undefine``) so that equivalent states
merge. Entries of queues are kept packed from index 0.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - property
     - model
     - meaning
   * - every line the host may hold is in the filter
     - messages
     - A line that the host holds, or whose grant is still on its way, has a
       filter entry (exclusive when the host may write it) or a BISnp owed.
   * - every line the host may hold lies in a host-bias page
     - messages
     - The page of such a line is in the bias table or in a flip in flight.
   * - every filter entry lies in a host-bias page
     - pipeline
     - The same rule for the filter contents.
   * - a request waits for a flip slot only while every slot is held
     - pipeline
     - A slot is freed only by a flip start, so this holds exactly when the
       first start of any slot after a request began to wait wakes it.
   * - a request waits for its flip only while it is asked for or in flight
     - pipeline
     - A request that waits for the start or end of its flip has a slot of
       its page and direction held, or its flip to device bias in flight. A
       lost wake then fails at once rather than in the drain search.
   * - a request follows a start only while the start is on its way
     - pipeline
     - A request that follows a queued start is woken when that start is
       applied.
   * - a flip start leaves no request of its page and direction held
     - pipeline
     - Checked when a start is applied at S5: after it has freed the slots
       that it matched, no slot may still hold its page and direction.
   * - device access to a host-held line or host-bias page
     - messages
     - Checked when a device request issues its ordered request.
   * - host copies and grants hold the latest value
     - messages
     - Data is a freshness bit per copy. A device write or a host store makes
       a new value and marks every other copy stale.
   * - the latest value of every line is kept
     - messages
     - Memory, the host's modified copy, a DirtyEvict in the engine, a BIRspM
       or a pending MemWrSnoop holds the latest value.
   * - device read returns stale data
     - messages
     - Checked when a device read issues its ordered request.
   * - same-line requests complete in arrival order
     - both
     - A request may retire only when no older request to its line is
       outstanding.
   * - filter row equals the in-order reference
     - pipeline
     - The row written at S5 equals a reference filter that applies each
       request at its retirement (no lost update).
   * - no lookup reads a row with a pending write
     - pipeline
     - Checked at the read and again when an older write to the same set
       reaches the write buffer.
   * - unexpected messages
     - both
     - Any message that its receiver does not expect in its state is an error
       (for example a GrantE without a RdOwn, a BISnp to a host that neither
       holds nor evicts the line, a BIRsp with no BISnp owed, a BIRspM for a
       shared line, a second BISnp owed for one line).
   * - deadlock
     - both
     - rumur's stuttering deadlock check.
   * - every request completes
     - both
     - Liveness. From every state, a state with nothing outstanding is
       reachable. The pipeline model tests this by running the slice from each
       new state for up to 96 cycles with no new requests, every owed BIRsp
       returned at once and every flip command sent as soon as it is allowed.

Message model
-------------

The host is one caching agent with the states I, S, E and M. It has at most
one request per line outstanding, announces every eviction (CleanEvict,
DirtyEvict), and may store into an exclusive copy at any time. The device has
at most two requests outstanding. A host request enters the host ingress
register and a device request the device ingress register, each in its
arrival order. The spine moves them into one-entry host and device lanes.
The slice takes one request at a time, replays first, and either completes it
in one step, makes it a follower, or parks it in a tracker entry that waits for
a BIRsp, a flip start or a flip end.

Host responses and BISnps leave through one output queue of three entries. A
response always transfers when it is the oldest response, and a BISnp when it
is the oldest BISnp and, under ``RULE_BISNP_BEHIND_RSP``, no response is older.
The host answers a BISnp when it takes it. A BIRsp then waits for an arbitrary
time before the engine accepts it. Memory applies an ordered request when the
slice issues it, which is exact for one ordered port because every request to
a line uses the same port in issue order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - lines and pages
     - two lines, each in its own page
   * - filter
     - one set of one way, shared by both lines
   * - bias table
     - one way per set, both pages in one set (``messages_bias``) or in two
       sets (``messages_filter``)
   * - tracker
     - two entries
   * - flips in flight
     - one per bias set, two in all
   * - device requests outstanding
     - two (``messages_bias``) or one (``messages_filter``)

The first configuration makes the pages collide in the bias table, so every
insertion into the full set is a two-phase flip. It never evicts a filter
entry, because the host can then hold lines of only one page at a time. The
second gives each page its own bias set, so that both pages stay in host bias
and an insertion into the filter evicts the other line.

Rules
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - constant
     - rule
     - with the rule off
   * - ``RULE_BIRSP_DATA``
     - A host that holds a line modified answers its BISnp with BIRspM and
       the data, and drops the line. A DirtyEvict it has already sent then
       carries no data that is used.
     - The host writes back through the request channel and answers BIRspI.
       The device read that sent the BISnp reads memory first and returns
       stale data.
   * - ``RULE_SNOOP_WRITE_FIRST``
     - The slice issues MemWrSnoop for the data of a BIRspM before it releases
       any request waiting on that line.
     - The waiting device read reaches memory before the snoop write and
       returns stale data.
   * - ``RULE_DIRTY_EVICT_NO_WRITE``
     - A DirtyEvict that finds the filter entry already invalid is answered
       EvictDone without a memory write.
     - A DirtyEvict that arrived after a device write overwrites the device
       data with the host's older copy.
   * - ``RULE_SPINE_ORDER``
     - Neither ingress delivers a request to a slice while the other ingress
       holds an older request for that slice.
     - A device request delivered past an older host request to the same line
       completes first.
   * - ``RULE_OLDEST_HEAD``
     - The slice takes the lane head with the older arrival stamp.
     - With the host lane first, a younger host request completes before an
       older device request to the same line.
   * - ``RULE_BISNP_BEHIND_RSP``
     - No BISnp from a slice transfers while an older host response from that
       slice has not transferred. The host holds a line from the transfer of
       its grant.
     - The BISnp overtakes the GrantS of its line, and the host receives a
       BISnp for a line it is still requesting.
   * - ``RULE_VICTIM_AT_START``
     - The victim of an insertion is chosen when the flip starts, from the
       table as it is then.
     - A victim named at request time is stale after an earlier insertion, and
       the new page overwrites a page whose line the host holds.
   * - ``RULE_ONE_FLIP_PER_SET``
     - A bias set has at most one flip in flight.
     - Two insertions in flight both find the free way, and the second
       overwrites the first while the host holds its line.
   * - ``RULE_SKIP_HELD_FLIP``
     - A flip whose target state already holds is broadcast but changes
       nothing and back-invalidates nothing.
     - A flip to device bias of a page that an insertion has already removed
       clears the way that the new page now occupies.
   * - ``RULE_TWO_PHASE_INSERT``
     - An insertion into a full set keeps the victim in host bias until its
       lines are back-invalidated, and writes the new page over it at the end.
     - The victim loses host bias at the start while the host holds its line.
   * - ``RULE_EVICTION_GUARD``
     - A request to a line with an owed eviction BISnp follows it, and a flip
       is done only when no BISnp of any kind is owed for its page.
     - A flip to device bias ends while the eviction BISnp of a line the host
       holds is still owed.
   * - ``RULE_FLIP_CHANNEL``
     - Flip commands have their own channel and take no tracker entry.
     - With flip commands waiting for a free tracker entry, two requests that
       wait on flips fill the tracker and the slice deadlocks.

Decisions
~~~~~~~~~

The architecture does not fix the following points. The model fixes them as
stated, and the specification must state them in the same way.

* The filter entry of a line is cleared when its BISnp is issued, for a device
  hit, an eviction and a flip alike. Until the BIRsp, the line is covered by
  the device request's tracker entry, the owed eviction BISnp or the page's
  flip.
* The new page of a flip to host bias reads as host bias from the start of the
  flip, and requests to it proceed. Only a page that is losing host bias (the
  target of a flip to device bias, or the victim of an insertion) makes
  requests to it followers.
* A request that waits for a flip replays at the start (a host request) or at
  the end (a device request) of any flip of its page, and decides again. It
  does not wait for its own flip in particular, because that flip may already
  have been merged, replaced or found to change nothing.
* A slice keeps one flip request per page. A newer request for a page that is
  still queued replaces the direction of the older one.
* A host must answer a BISnp for a line it is evicting without waiting for its
  EvictDone (BIRspI, or BIRspM when the line is dirty).
* The host response channel is never back-pressured by BISnps. A BISnp waits
  for older responses, but a response never waits for a BISnp.
* A host that drops clean lines silently would send RdShared for a line the
  filter still holds. The model's host never does, and treats such a request
  as an error, so the specification must say whether the engine accepts it
  (and with which filter state) or reports an error response.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one slice and one line per page in it. The other seven slices
make no flip requests and report their flips done at once. The bias set has
one way where the design has two, so a case with a full set needs one more
page in the design. ECC, the ring, resets, errors, the memory ports' own
back-pressure and the device completion channel are not modelled. The
sequencer's start, the slice's done report and the end broadcast are merged
into two atomic steps.

Pipeline model
--------------

The slice is clocked once per rule. In each cycle the model takes at most one
new request on each lane, one BIRsp, and one flip command, all chosen freely
within the lane depth and what is owed. S1 then makes its choice from the
registers at the start of the cycle: an entry ready to replay (the oldest
first), else a pending flip lookup, else the older lane head, which needs a
free tracker entry. A lookup reads the SRAM row and the bias state in the S1
cycle, travels through S2 to S5 with the row it read, and is finished at S5.
A cycle without a lookup writes the oldest write-buffer entry into the SRAM.

Requests are host RdOwn and evictions and device requests. A host request to a
device-bias page asks for a flip to host bias and waits for its start. A device
request that hits the filter issues a BISnp and waits for the BIRsp. A device
request to a host-bias page asks for a flip to device bias and waits for its
end. A flip to device bias issues one flip lookup per line of the page, each of
which clears the line and owes a BISnp if the line is present. Background
writes stand for lookups to sets outside the model. They hold no tracker entry
and never collide with the modelled lines, but they fill the write buffer.

Flip requests wait in ``FLIP_SLOTS`` slots, merged by page and direction and
filled lowest first, until the sequencer starts them. A request that needs a
flip and finds every slot held for another page or direction waits for a
slot. Under ``RULE_ANY_START`` every flip start wakes such requests, and they
replay and ask again. The sequencer may start any held slot whose page has no
flip in flight, because flips of other slices can keep any bias set busy.

By default a start takes effect in the cycle of its command, which covers
every cycle in which the design's start can reach S5. With ``START_AHEAD`` the
start passes S1 to S5 as the design's does. Its command queues it, and it
takes S1 no earlier than the second cycle after, behind ready replays. It is
compared with the slots in S4, before S5 writes them in that cycle, and the
match that it carries frees the slots and wakes their waiters at S5. Under
``RULE_QUEUED_START`` a request whose page has a start queued or in S2 to S5
follows that start and is woken when it is applied. With ``FOREIGN_STARTS``
the sequencer may also start a flip of any page and direction that has no flip
in flight, as a flip that another slice asked for, so a start can meet a
request that writes a new slot of its page.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - configuration
     - sizes
   * - ``pipeline_rmw``
     - two lines in two pages, one filter set of one way, lanes of one entry
       (one credit each)
   * - ``pipeline_order``
     - one line, lanes of two entries
   * - ``pipeline_page``
     - two lines of one page in two filter sets, lanes of one entry
   * - ``pipeline_buffer``
     - one line and background writes, lanes of one entry
   * - ``pipeline_slots``
     - three lines in three pages, three filter sets of one way, three
       tracker entries, two flip request slots, host RdOwn only
   * - ``pipeline_rmw_ahead``, ``pipeline_slots_ahead``
     - as ``pipeline_rmw`` and ``pipeline_slots``, with starts through the
       pipeline (``START_AHEAD``)
   * - ``pipeline_foreign_starts``
     - as ``pipeline_page``, with starts through the pipeline and starts of
       flips that other slices asked for

All configurations have a two-entry write buffer. All but ``pipeline_slots``
have two tracker entries and one flip request slot, so there a request to the
other page, or to its own page in the other direction, finds the slot held.
With one slot the wait for any start and the wait for slot 0 are the same, so
only ``pipeline_slots`` tells them apart. It needs a third page and a third
tracker entry to fill both slots and have one more request find them held, and
it leaves out device requests and evictions to stay within the time limit.

Rules
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - constant
     - rule
     - with the rule off
   * - ``RULE_SET_CONFLICT``
     - A lookup whose set matches an operation in S2 to S5 or an entry of the
       write buffer waits in S1.
     - A lookup reads the row while the write of an older insertion to the
       same set is still at S5, so one update is lost.
   * - ``RULE_BUFFER_HOLD``
     - S1 starts no lookup while the write buffer is full.
     - A stream of writing lookups overflows the write buffer.
   * - ``RULE_OLDEST_HEAD``
     - S1 takes the lane head with the older arrival stamp.
     - A younger host eviction completes before an older device request to the
       same line.
   * - ``RULE_REPLAY_ORDER``
     - A follower replays only when no older entry for its line remains,
       followers included, and S1 takes the oldest ready entry.
     - Two followers released by the same BIRsp replay in entry order, and the
       younger completes first.
   * - ``RULE_EVICTION_COMPARE``
     - S1 compares the line against every owed eviction BISnp.
     - A request to an evicted line inserts it again, and a later device hit
       owes a second BISnp for the line.
   * - ``RULE_PAGE_COMPARE``
     - S1 compares the page against every page losing host bias.
     - A host request to a line of the page, sent after that line's flip
       lookup, is granted during the flip and stays in the filter after the
       page has become device bias.
   * - ``RULE_FLIP_CHANNEL``
     - Flip commands have their own channel and are never back-pressured.
     - Flip commands carried in the host lane queue behind a request that
       needs a tracker entry, while both entries wait on flips. The slice
       deadlocks (the design review's full-tracker case).
   * - ``RULE_ANY_START``
     - A request that finds every flip request slot held waits for the next
       start of any slot, then replays and asks again.
     - With the wait for the start of slot 0, the start of slot 1 frees a
       slot while the request still waits (the design review's case Q1).
   * - ``RULE_QUEUED_START``
     - S1 makes a request follow a start of its page that is queued or in S2
       to S5.
     - A host RdOwn leaves S1 just before another slice's start of a flip of
       its page to host bias takes S1. The start is compared with the slots
       in S4 while the RdOwn writes its slot at S5, so the start leaves that
       slot held and the RdOwn waits for a start that has passed.

Decisions
~~~~~~~~~

* The tracker entry chosen at S1 is written at the end of that cycle, so the
  next request's compare sees it. An RTL that writes it later must compare
  against the request in S2 as well.
* S1 gives a ready replay priority over flip lookups, and flip lookups over
  new arrivals. A replay held by a set conflict keeps S1, and no new arrival
  is taken in its place.
* Flip lookups take no tracker entry and skip the tracker compare, but they
  obey the set-conflict rule and the write-buffer hold.
* The set-conflict compare covers every operation in S2 to S5, whether or not
  it will write, because the write is known only at S5.
* The bias state is read with the lookup in the S1 cycle, from the bias table
  and the transition table together, and carried to S5.
* A flip request slot is freed when its start is applied, and the start
  wakes the requests that wait for a slot in the same cycle. With starts
  applied at their command, a request that finds every slot held at S5 in
  the cycle of a start is woken by that start. In the design, and with
  ``START_AHEAD``, a start takes S5 itself, so the two never meet.
* With ``START_AHEAD`` the slots that a start frees are those that matched
  it in S4. No slot of its page can be written at S5 in that cycle, because
  the queued-start compare made every later request of its page follow it,
  so the match needs no bypass from S5.
* A woken request replays from S1 and looks up again before it asks for a
  slot, so it reads the bias that the start may have changed.
* The pipeline model merges flip requests by page and direction, as the
  plan states. The message model keeps one request per page, which is a
  simplification of the design.
* A flip is done when the flip lookups of all its lines have passed S5 and no
  BISnp of any kind is owed for a line of its page.

What it leaves out
~~~~~~~~~~~~~~~~~~

The protocol is reduced to the filter state I or E, with no data, no host
cache and no ports beyond the lanes, BIRsp and the flip commands. Responses,
ordered requests and BISnp transfers are not modelled. The bias table is a
register per page, read with the lookup and written at the flip end, so the
bias SRAM's own read-modify-write is not checked. Each page has its own bias
set, so there are no insertion victims (the message model covers them). S3 and
S4 only delay, the victim is always way 0, and ECC, corrected-row write-backs
and resets are left out. The lanes are one or two entries deep rather than
the design's eight. A run at a depth of four with one line passed, but took
337 s for 1,637,932 states, over the limit.

The slice has one or two flip request slots rather than eight. The run with
two slots has no device requests and no evictions, so its bias only ever
flips to host. The same configuration with one device line ran past the
limit on four threads: it was stopped at 1,500 s after about 15.1 million
states with no error, which is not a result. The rule is checked with device
requests and evictions only at one slot, where it cannot be told from the
wait for slot 0.

With ``START_AHEAD`` a queued start takes S1 whenever no replay is ready, and
only one start is on its way at a time. The design holds a start until the
bias operation ahead of it has left the write buffer and lets a lane head that
was passed over three times go first, which only delays the start further
behind the requests that follow it. Starts that other slices asked for are
checked only in the sizes of ``pipeline_page``. In the sizes of
``pipeline_rmw`` they ran past the limit on four threads and were stopped
after about 3.7 million states with no error, which is not a result.

The model holds S1 only while the write buffer is full. The slice's later
rule that a write which has waited behind one lookup takes the next cycle
only adds a hold, and the model's liveness runs cannot show the starvation
that it removes, because every run ends its arrivals before its drain search.
For the same reason they cannot show the long wait that ``RULE_ANY_START``
removes. The invariant on waiting requests checks it instead, as a safety
property.

Results
-------

``make model`` at commit 2589483 took 10 min 35 s on the project machine,
which other jobs shared: 425 s for the ten passing configurations, 115 s for
the 23 runs with a rule off and the rest for the compilation of the 33
verifiers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - configuration
     - states
     - time (s)
     - result
   * - ``messages_bias``
     - 2,594,729
     - 40
     - pass
   * - ``messages_filter``
     - 932,366
     - 16
     - pass
   * - ``pipeline_rmw``
     - 770,365
     - 59
     - pass
   * - ``pipeline_order``
     - 35,786
     - 2
     - pass
   * - ``pipeline_page``
     - 203,448
     - 12
     - pass
   * - ``pipeline_buffer``
     - 62,442
     - 3
     - pass
   * - ``pipeline_slots``
     - 588,444
     - 73
     - pass
   * - ``pipeline_rmw_ahead``
     - 816,823
     - 64
     - pass
   * - ``pipeline_slots_ahead``
     - 856,944
     - 106
     - pass
   * - ``pipeline_foreign_starts``
     - 819,789
     - 50
     - pass

The first seven reach the same state counts as at commit 4ac771d, before
starts could pass the pipeline, so the added invariants and switches leave
their state spaces unchanged.

Every rule turned off gave the counterexample named in its table within 40 s.
``pipeline_any_start`` failed the invariant on waiting requests after 3,796
states, and ``pipeline_queued_start`` left a slot held after 3,164 states. ``RULE_FLIP_CHANNEL`` was also run with the deadlock check off, and
the liveness check then failed in both models, which shows that it is not
vacuous. Cover properties confirm that the passing runs reach a full tracker
during a flip, a device request waiting for modified data, a DirtyEvict
following a device request, a BISnp queued behind the grant of its line, an
insertion that back-invalidates its victim, an eviction BISnp owed for a held
line, two followers on one line, a full write buffer and a request waiting for
a flip request slot (27,552 states of ``pipeline_rmw`` and 24 of
``pipeline_slots``) and a request following a start on its way (31,288 states
of ``pipeline_rmw_ahead`` and 136,584 of ``pipeline_foreign_starts``).

No configuration fails with all rules on.

Testbench cases
---------------

Each counterexample gives one directed case, in the testbench or, for
``RULE_QUEUED_START``, in the slice bench ``tests/bench/dcoh_wake_tb.sv``. Lines
L0 and L1 map to one slice.
Where a case needs a full bias set, enough extra pages of the same set are
inserted first, because the design's set has two ways. Every case checks the
properties above throughout, in particular that no ordered device request for
a line leaves while the host may still hold it.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - case
     - sequence of port events
     - expected outcome
   * - ``bisnp_modified``
     - Host RdOwn L0 to a device-bias page and GrantE L0. Device DevRd L0,
       which gives BISnp L0. The host stores value A into L0 and answers
       BIRspM with A 100 cycles later.
     - No ordered request for L0 leaves before the BIRspM. MemWrSnoop L0 with
       A leaves before MemRdDev L0, and the device read returns A.
   * - ``dirty_evict_after_snoop``
     - Host RdOwn L0, GrantE L0 and a store of A. Device DevWr L0 with B,
       which gives BISnp L0. The host sends DirtyEvict L0 with A, then
       answers the BISnp with BIRspM A.
     - MemWrSnoop L0 with A, then MemWrDev L0 with B, then EvictDone for the
       DirtyEvict with no memory write. A following DevRd L0 returns B.
   * - ``spine_order``
     - Fill the slice's tracker with requests that wait on delayed BIRsps,
       then send host requests to other lines of the slice until its host
       lane is full. Host RdShared L0, then device DevRd L0 one cycle later.
       Release the BIRsps.
     - GrantS L0 transfers first. BISnp L0 and its BIRsp come before
       MemRdDev L0 and the device completion.
   * - ``lane_order``
     - Device DevRd L0, then host RdShared L0 one cycle later, both waiting in
       the lanes while the tracker is full.
     - MemRdDev L0 and the device completion come before the flip to host bias
       and GrantS L0.
   * - ``bisnp_behind_grant``
     - Host RdShared L0, then device DevRd L0. host_rsp_ready is held low for
       50 cycles from the cycle GrantS L0 is valid.
     - host_bisnp_valid for L0 stays low until GrantS L0 has transferred.
   * - ``insert_victim_at_start``
     - Host RdShared to a line of each of three device-bias pages of one bias
       set, one per cycle, so that two flips to host bias are queued together.
       Then device DevRd to each of those lines.
     - The last insertion names as victim a page that is in the table when its
       flip starts, and back-invalidates the host's line of it. Every DevRd
       gets a BISnp before its ordered request for a line the host held.
   * - ``insert_one_per_set``
     - The same requests with the flip starts as close together as the
       sequencer allows.
     - The second flip of the set starts only after the first has ended.
       The outcome is the same as in ``insert_victim_at_start``.
   * - ``held_flip``
     - Host RdShared L0 (page P) and L1 (page Q), both device bias, in one
       bias set whose replacement state makes the insertion of Q take the way
       of P. Host CleanEvict L0. Device DevRd L0 before the flip that inserts
       Q has started.
     - The flip to device bias of P changes nothing. Q stays in host bias, so
       a later DevRd L1 gets BISnp L1 before MemRdDev L1.
   * - ``insert_two_phase``
     - Host RdShared L0 (page P) and GrantS L0. Host RdShared L1 (page Q, same
       full bias set). The BIRsp to BISnp L0 is delayed 100 cycles. Device
       DevRd L0 right after GrantS L1.
     - The insertion of Q issues BISnp L0 and ends only after the BIRsp.
       MemRdDev L0 leaves after the BIRsp.
   * - ``evicted_line``
     - Host RdShared L0 and L1 of two host-bias pages, with the filter set of
       both lines full, so that L1 evicts L0. The BIRsp to BISnp L0 is delayed 100 cycles.
       Device DevRd L0 during the delay.
     - No ordered request for L0 leaves before the BIRsp L0.
   * - ``full_tracker_flips``
     - Fill every tracker entry of one slice with host reads of device-bias
       pages and device reads of host-bias pages, with more requests waiting
       in both lanes. BIRsp latency 2 and 200 cycles.
     - Every request completes, checked by a watchdog on retirement. Flips
       start and end while the slice returns no credits.
   * - ``set_conflict``
     - Host RdOwn L0 and RdOwn L1 to one filter set, one cycle apart, with
       both pages in host bias.
     - Both entries survive. DevRd L0 and DevRd L1 each get a BISnp.
   * - ``write_buffer_full``
     - Host RdOwn to new lines of different sets of one slice, one per cycle
       for 20 cycles.
     - No update is lost (a DevRd to each line gets a BISnp), and the slice
       sustains one such request per two cycles.
   * - ``replay_order``
     - Host RdOwn L0, then RdOwn L1 that evicts L0 from a full set, with the
       BIRsp to BISnp L0 held. Device DevRd L0, then host RdOwn L0. Release
       the BIRsp.
     - The device completion for L0 comes before GrantE L0.
   * - ``evicted_line_again``
     - As ``replay_order``, but host RdOwn L0 is sent before the device
       DevRd L0.
     - RdOwn L0 waits for the BIRsp. No second BISnp L0 is issued while the
       first is owed.
   * - ``page_losing_bias``
     - L0 and L1 in one page, different sets. Host RdOwn L0 (flip to host
       bias). Device DevRd L1 (flip to device bias, BISnp L0). After the
       BIRsp L0, host RdOwn L0 while that flip is in flight.
     - RdOwn L0 waits for the end of the flip, then asks for a flip back to
       host bias. GrantE L0 transfers only after that flip starts.
   * - ``flip_slot_any_start``
     - Host RdOwn to lines of eight device-bias pages of one slice, each in
       its own bias set, so that the eight flip requests fill slots 0 to 7.
       The set of slot 0 has a flip to device bias in flight whose BIRsps
       are held 200 cycles, and the other sets are idle. Then host RdOwn to
       a device-bias page of a ninth idle set, which reaches S5 while all
       eight slots are held.
     - The ninth read replays after the first start of slots 1 to 7, takes
       the freed slot and is granted within 100 cycles, long before slot 0
       starts. It takes one lookup cycle for each start while it waits.
   * - ``start_race`` (slice bench)
     - The slice alone, with the bench as flip sequencer. For each offset
       from -6 to 14 cycles, host RdShared of a device-bias page of the
       slice and a start of a flip of that page to host bias, sent that many
       cycles after the read, as a flip that another slice asked for. At
       offset 1 the start takes S1 right behind the read.
     - Every read is granted within 40 cycles of the later of the two, after
       that one start, and no page is asked for twice.
