Interface specification
=======================

The engine ``dcoh`` keeps one host link coherent with 128 GiB of device
memory. It records every line that the host may cache in a snoop filter,
keeps a table of the pages that are in host bias, orders host and device
requests to the same line, and sends back-invalidate snoops (BISnp) to the
host before a device access or a filter eviction would break a host copy.
Requests leave in order on two memory ports.

This document gives what is seen at the ports and in the registers. It is
written to be verified from: every figure that a test needs is here.

Clocks and ports
----------------

All data interfaces are valid/ready. A transfer happens at a rising edge of
``clk`` at which both valid and ready are 1. A valid, once asserted, stays
asserted with its data unchanged until the transfer, except when the
engine's reset is asserted. Every port is registered inside the engine.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.176 ns (850 MHz); 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ``ring_clk`` domain, active low
   * - ``host_req_valid``, ``_ready``, ``_data``
     - in
     - 96
     - ``clk``
     - host requests
   * - ``host_rsp_valid``, ``_ready``, ``_data``
     - out
     - 64
     - ``clk``
     - host responses
   * - ``host_bisnp_valid``, ``_ready``, ``_data``
     - out
     - 72
     - ``clk``
     - back-invalidate snoops to the host
   * - ``host_birsp_valid``, ``_ready``, ``_data``
     - in
     - 40
     - ``clk``
     - back-invalidate responses from the host
   * - ``dev_req_valid``, ``_ready``, ``_data``
     - in
     - 96
     - ``clk``
     - device requests
   * - ``dev_cpl_valid``, ``_ready``, ``_data``
     - out
     - 64
     - ``clk``
     - device completions
   * - ``mem0_req_valid``, ``_ready``, ``_data``
     - out
     - 96
     - ``clk``
     - ordered requests of slices 0, 1, 4 and 5
   * - ``mem1_req_valid``, ``_ready``, ``_data``
     - out
     - 96
     - ``clk``
     - ordered requests of slices 2, 3, 6 and 7
   * - ``ring_in``
     - in
     - 16
     - ``ring_clk``
     - register ring entry
   * - ``ring_out``
     - out
     - 16
     - ``ring_clk``
     - register ring exit
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     -
     - scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

``scan_out`` is driven only once the chains are stitched in the netlist; in
the RTL it is 0.

Addressing
----------

A line is 64 bytes. Every message carries the line address ``LA[30:0]``.

.. list-table::
   :header-rows: 1

   * - field
     - definition
   * - slice
     - xor of the 3-bit groups ``LA[2:0]``, ``LA[5:3]``, ... ``LA[29:27]`` and
       of ``LA[30]`` (bit 0 of the slice index)
   * - filter set, filter tag
     - ``LA[10:3]``, ``LA[30:11]``
   * - page
     - ``LA[30:6]`` (4 KB)
   * - bias set, bias tag
     - ``LA[13:6]``, ``LA[30:14]``
   * - memory port
     - ``mem0`` when bit 1 of the slice index is 0, else ``mem1``

The eight lines of a page that fall in one slice lie in eight different
filter sets.

Message formats
---------------

Fields not listed are 0 when sent and ignored when received.

.. list-table:: Requests (``host_req_data``, ``dev_req_data``)
   :header-rows: 1

   * - bits
     - field
   * - 95:92
     - opcode
   * - 91:80
     - tag, returned in the response or completion
   * - 79:49
     - line address ``LA[30:0]``
   * - 48:0
     - user bits, carried unchanged to the ordered request

.. list-table:: Responses (``host_rsp_data``) and completions (``dev_cpl_data``)
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode
   * - 59:48
     - tag of the request
   * - 47:17
     - line address

.. list-table:: Ordered requests (``mem0_req_data``, ``mem1_req_data``)
   :header-rows: 1

   * - bits
     - field
   * - 95:92
     - opcode
   * - 91:80
     - tag of the request, or the BISnp tag for ``MemWrSnoop``
   * - 79:49
     - line address
   * - 48:0
     - user bits of the request (0 for ``MemWrSnoop``)

.. list-table:: Back-invalidate snoop (``host_bisnp_data``) and response (``host_birsp_data``)
   :header-rows: 1

   * - bits
     - field
   * - BISnp 71:68
     - opcode, 1 (``BISnpInv``)
   * - BISnp 67:56
     - BISnp tag: slice index in 67:65, queue entry in 59:56, 64:60 zero
   * - BISnp 55:25
     - line address
   * - BIRsp 39:36
     - opcode: 1 (``BIRspI``, the host held no modified data) or 2
       (``BIRspM``, the host's modified data for the line goes to memory
       under this tag)
   * - BIRsp 35:24
     - BISnp tag being answered

.. list-table:: Opcodes
   :header-rows: 1

   * - message
     - opcode
     - name
   * - host request
     - 1, 2, 3, 4
     - ``RdShared``, ``RdOwn``, ``CleanEvict``, ``DirtyEvict``
   * - host response
     - 1, 2, 3, 15
     - ``GrantS``, ``GrantE``, ``EvictDone``, ``Error``
   * - device request
     - 1, 2
     - ``DevRd``, ``DevWr``
   * - device completion
     - 1, 2, 15
     - ``RdDone``, ``WrDone``, ``Error``
   * - ordered request
     - 1, 2, 5, 6, 9
     - ``MemRdHost``, ``MemWrHost``, ``MemRdDev``, ``MemWrDev``, ``MemWrSnoop``

A request with an opcode not in this table gets the response or completion
``Error`` with its tag and address. It changes no state and sends no
ordered request.

Filter and bias table
---------------------

The filter records, for every line that the host may hold, the state S
(the host may hold a shared copy) or E (the host may hold an exclusive or
modified copy). It has 8 slices of 256 sets of 16 ways, 32,768 lines in
all. The bias table lists the pages in host bias, 512 pages in 256 sets of
2 ways, and every slice holds an equal copy. A page that is not in the
table is in device bias.

A set that is full evicts a victim way for a new line. An invalid way is
always used first, and which valid way is evicted is free. The evicted
line gets a BISnp. A page insertion into a full bias set evicts the way
that the set's replacement bit names, through a bias flip.
The replacement bit names the way that was not written most recently, and
a free way is taken lowest first.

The lines that one slice can hold in one filter set come from 8 bias sets
of 2 pages, one line per page, so a filter set overflows only while a page
insertion is replacing a victim page whose lines are still being
back-invalidated.

Host requests
-------------

.. list-table::
   :header-rows: 1

   * - request
     - page in host bias
     - page in device bias
   * - ``RdShared``
     - filter entry S if it was absent or I, unchanged if S or E;
       ``MemRdHost``; ``GrantS``
     - flip to host bias first, then as for host bias
   * - ``RdOwn``
     - filter entry E; ``MemRdHost``; ``GrantE``
     - flip to host bias first, then as for host bias
   * - ``CleanEvict``
     - filter entry removed; ``EvictDone``
     - the same
   * - ``DirtyEvict``
     - if the filter holds the line: entry removed, ``MemWrHost``,
       ``EvictDone``; if it does not: ``EvictDone`` alone
     - the same

A ``DirtyEvict`` that misses the filter is one whose data has already gone
to memory with a ``BIRspM``, so it writes nothing. A host that has dropped a
clean line without a ``CleanEvict`` may ask for it again, and gets the
usual answer.

The host must accept a BISnp without waiting for any of its own requests or
responses, and must answer a BISnp for a line that it is evicting without
waiting for the ``EvictDone``. The engine never holds a host response back
behind a BISnp. The host must accept host responses without waiting for a
BISnp, because a BISnp is held until the host responses that its slice
produced earlier have transferred.

Device requests
---------------

Every device request looks up the filter. A hit sends a BISnp for that
line, removes the filter entry and waits for the BIRsp. A ``BIRspM`` first
sends ``MemWrSnoop`` for the line on its memory port. A device request to a
page in host bias then asks for a flip to device bias and waits for its
end. The request then sends ``MemRdDev`` or ``MemWrDev`` and the completion
``RdDone`` or ``WrDone``.

Bias flips
----------

A flip changes one page's bias in every slice's copy of the table. A slice
asks the flip sequencer in the spine for a flip; the sequencer starts it in
all slices at once, collects a done from each slice, and then ends it in all
slices at once.

* At most 8 flips are in flight, and at most one in each bias set. A
  request for the same page and direction as a flip that has not started
  yet is merged with it. A flip whose target state already holds when it
  starts is still started and ended, and changes nothing. The sequencer starts flips
  in the order in which it received them, except that a flip waits while
  another one of its bias set is in flight.
* Flip to host bias: a slice that finds the page already in host bias, or
  a free way in the set, completes at once (writing the page in). In a full
  set the victim page is the way named by the set's replacement bit, read
  from the slice's own copy at the start. Every slice back-invalidates its
  own lines of the victim page and writes the new page over it at the end.
* Flip to device bias: every slice back-invalidates its own lines of the
  page and removes it at the end. A page that is not in host bias completes
  at once.
* A page is in host bias from the start of its flip to host bias until the
  end of its flip to device bias (or of the flip that evicts it). While a
  victim's flip is in flight, requests to the new page see host bias, and
  requests to the victim page wait for the end.
* A slice reports done once no BISnp for a line of the page is owed.
* Each slice holds up to eight flip requests that have not started. A
  request that needs a flip while all eight are held for other pages or
  directions waits for the next flip start of any of them, and then asks
  again. A host read of a device-bias page whose bias set has no flip in
  flight is therefore not held up by a flip request whose bias set is busy
  while other flip requests of its slice start. It is granted within 100
  cycles of its transfer while a held flip request of its slice can start.
  Otherwise it is granted after its own flip starts, and the sequencer
  first starts every flip request that it received before that one. While
  other flips keep eight in flight, those requests start one at a time,
  each as a flip ends.

Ordering and collisions
-----------------------

The engine stamps each accepted request with its arrival: requests accepted
in the same cycle on both ports count the host request as the earlier.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to the same line
     - on each port (the line's memory port, ``host_rsp``, ``dev_cpl``)
       their outputs leave in arrival order. The later proceeds only after
       the earlier has produced its outputs, and transfers on different
       ports may pass each other, except a BISnp after the grant of its
       line
   * - a request to a line with a BISnp owed (eviction, device hit or flip)
     - waits for that BIRsp, and after a ``BIRspM`` for its ``MemWrSnoop``
   * - a request to a page with a flip in flight
     - waits for the flip's end (a host request to the new page of a flip to
       host bias waits only for its start)
   * - two requests to different lines
     - the order of their ordered requests, responses and completions is free
   * - BISnp and host response for the same line
     - a BISnp is not sent while a host response that was produced earlier
       by the same slice has not transferred on ``host_rsp``; the host
       counts as holding a line from the transfer of its grant, and the
       BISnp transfers at a later edge than the grant. The line's data
       reaches the host through the data path with its ``MemRdHost``
   * - two slices asking for flips of one bias set
     - applied one after the other in the order received
   * - ordered requests of one memory port from different slices
     - the order between slices is free; within a slice it is the order of
       issue
   * - BIRsp with a tag that is not owed
     - accepted and dropped; ``STRAY`` counts one for each
   * - a request with an unknown opcode and a request to the same line
     - the order of the ``Error`` answer and the other request is free

Throughput and latency
----------------------

The engine accepts one host and one device request per cycle and sends one
BISnp per cycle, as long as the outputs are ready and no collision makes a
request wait. Each slice does one lookup per cycle, and a lookup that
writes the filter takes the SRAMs for one more cycle. A lookup waits while
an earlier operation of the same filter set is in S2 to S5 or its write is
in the write buffer, so a stream to one set does at most one lookup per 5
cycles (16 device reads that miss in one set of one slice take 76 cycles).

Every request, evictions and unknown opcodes included, needs a free entry
in its slice's output queues and back-invalidate queue. While a slice owes
16 BISnps, or one of its output queues is full because a port holds its
ready low, no further request of that slice is answered until an entry is
free.

An uncontended ``RdShared`` or ``RdOwn`` to a page in host bias, accepted
at edge n, presents its ordered request no later than edge n + 11 (the
limit is 12 cycles). A request is contended by the requests of its slice
that take a lookup cycle ahead of it. A request that waits for a flip
takes no lookup cycle while it waits, so it does not contend with a
request to another page. A request that waits because all eight flip
requests of its slice are held takes one lookup cycle at each flip start
of that slice, and none in between.

Errors
------

Each filter entry and bias entry carries a 6-bit SEC-DED code. A single-bit
error is corrected in the lookup, the corrected row is written back, and
``ERRCNT`` of the slice counts it. A double error is fatal: every ready and
valid of the engine is held at 0 until ``rst_n``, and ``STATUS.fatal`` is
set in the slice and in the spine.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
after two edges of its own clock.

``rst_n`` alone
  Every ready and valid of the data ports is 0 at the third edge of
  ``clk`` after the falling edge and at every later edge, so no transfer
  happens from then on. The fall reaches the ports through the reset
  synchronizers' clear and the die's reset tree, up to 930 ps at the slow
  corner, and the port's outside budget comes on top, so at the first two
  edges they can still hold the values of the cycle before. A transfer at
  those edges is lost in the reset, so the host link and the device fabric
  must be reset with the engine or hold their requests in the two cycles
  after ``rst_n`` falls. All state of the ``clk`` domain is cleared, the
  filter and bias table included. After release each slice writes every
  SRAM row empty, and the request ports stay not ready until every slice has
  finished: they become ready between 256 and 300 cycles after the release.
  From 8 ``ring_clk`` cycles after the fall of ``rst_n``, ring reads of
  the registers that report the ``clk`` domain (spine ``STATUS`` and
  ``STRAY``, slice ``STATUS``, ``ERRCNT``, ``ERRINFO`` and ``PEAK``)
  return their reset values until the reset has ended, and
  ``STATUS.ready`` and the slices' sweep-done bits read 0 until the request
  ports are ready. BISnps that were owed are forgotten: the host link
  must be reset with the engine, and a BIRsp that arrives afterwards with
  an unknown tag is dropped and counted.
  Requests that were accepted get no response or completion, those that
  wait for a flip or a flip request included, and no flip is asked for on
  their behalf after the release.
  Register values set over the ring are kept on the ring side and loaded
  into the ``clk`` domain again once the reset ends.

``ring_rst_n`` alone
  The ring registers return to their defaults, a ring packet in flight is
  lost, and ``ring_out`` is 0 while the reset is asserted. The ``clk``
  domain goes on working and holds the default register values from 8
  ``clk`` cycles after the fall of ``ring_rst_n`` until values written
  after the release reach it, so a ``quiesce`` set over the ring ends with
  the reset. A slice's ``PEAK`` keeps its value, since the reset is no
  write to it. The data ports are not affected otherwise.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 40 ns, with both clocks running
     - two ``clk`` edges for its own synchronizer and four ``ring_clk``
       edges for the ring side of each crossing
   * - ``ring_rst_n``
     - 40 ns, with both clocks running
     - four ``ring_clk`` edges, and the ``clk`` side of each crossing

Register ring
-------------

The ring is a chain of 16-bit registers on ``ring_clk``, one in the spine
and one in each slice, in the order spine, slices 0, 1, 2, 3, 7, 6, 5, 4,
then ``ring_out``. A packet is two flits in consecutive cycles: a header
and a data flit. A flit with bit 15 at 0 outside a packet is idle.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 15
     - 1, start of packet
   * - 14:13
     - 1 write, 2 read, 3 read answered
   * - 12:9
     - node: 0 spine, 1 to 8 slice 0 to 7
   * - 8:0
     - register address

The last node is slice 4, whose register drives ``ring_out``, so a packet
takes 9 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. A node that
matches a write stores the data flit. A node that matches a read
replaces the data flit with the register's value and changes the header's
operation to 3. A write to a read-only register is ignored. A read of an
address that has no register is answered with 0, and a write to it is
ignored. Bits that a register does not define read 0, and writes to them
are ignored. Any other packet, including one for nodes 9 to 15 or one
already answered, passes unchanged. Each node adds one ``ring_clk``
cycle.

.. list-table:: Spine registers (node 0)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0
     - ``ID``
     - read
     - 0xDC00
     - engine identity
   * - 1
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``quiesce``: while 1, ``host_req_ready`` and ``dev_req_ready``
       are 0
   * - 2
     - ``STATUS``
     - read
     - 0
     - bit 0 ``idle`` (no request, BISnp or flip in flight), bit 1
       ``fatal``, bit 2 ``ready`` (every slice has finished its SRAM sweep)
   * - 3
     - ``STRAY``
     - read
     - 0
     - BIRsps dropped for an unknown tag, saturating

.. list-table:: Slice registers (nodes 1 to 8)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0
     - ``ID``
     - read
     - slice index
     -
   * - 2
     - ``STATUS``
     - read
     - 0
     - bit 0 tracker empty, bit 1 ``fatal``, bit 2 sweep done
   * - 3
     - ``ERRCNT``
     - read
     - 0
     - corrected single errors, saturating
   * - 4
     - ``ERRINFO``
     - read
     - 0
     - set of the last error in bits 7:0, SRAM in bits 10:8 (0 to 3 filter,
       4 bias), bit 15 set for a double error
   * - 5
     - ``PEAK``
     - read, write clears
     - 0
     - highest tracker occupancy since reset or since the last write

Values from the ``clk`` domain reach the ring registers within 8
``ring_clk`` cycles, and written values reach the ``clk`` domain within 8
``clk`` cycles of the ``ring_clk`` edge at which the addressed node passes
the data flit on.

Slice channels
--------------

The slice ``dcoh_slice`` is a hardened block with these channels to the
spine. No combinational path crosses its boundary.

.. list-table::
   :header-rows: 1

   * - channel
     - direction
     - handshake
     - content
   * - ``hreq_``, ``dreq_``
     - in
     - valid and credit (8 credits each, returned after the SRAM sweep)
     - request as received
   * - ``flip_cmd_``
     - in
     - valid, never back-pressured
     - bit 29 end, bits 28:26 flip id, bit 25 to host bias, bits 24:0 page
   * - ``birsp_``
     - in
     - valid, never back-pressured
     - BIRsp as received
   * - ``ord_``, ``rsp_``, ``bisnp_``, ``flip_req_``
     - out
     - valid and ready, both registered
     - ordered request; response with bit 64 set for a device completion;
       BISnp; bit 25 to host bias and bits 24:0 page
   * - ``flip_done_``
     - out
     - valid, never back-pressured
     - flip id
   * - ``fatal``
     - out
     - level
     - a double error was found

The spine delivers requests to each slice in arrival order across both
lanes: neither lane sends a request for a slice while the other ingress
still holds an older one for that slice. The slice keeps that order between
its two lane queues.
