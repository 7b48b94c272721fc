Q1 test
=======

Design review finding Q1 gets its test in release 1.2's testbench patch,
``eco/tb.patch``, as the last case of ``+test=latency`` (Testbench,
section Full flip request slots). Slice 5 holds eight flip requests, the
one in bias set 0x80 behind a flip to device bias whose BIRsp comes 200
cycles after its BISnp, and a host read of a device-bias page in the idle
set 0x88 arrives behind them. The testbench's rule grants such a read
within 100 cycles (Testbench, section Rules of the model).

Release 1.1's RTL
-----------------

The patched testbench ran on the unpatched ``rtl/`` of branch commit
31163fb, whose tree (``fae0ce6``) is that of release 1.1, commit afa8390::

   make q1-fails-on-release

The target copies ``tb/`` to ``build/eco/q1_release/tb``, applies the
patch there and runs ``+test=latency`` with seed 1 in the simulator
(``tools/eco_bench.mk``). The run failed at the Q1 case alone, as the
target requires, and took 1.0 s of wall time with its build on four
threads. The lines of the case and the end of the run::

   eight held slots: after the host read was taken, it was granted in 241 cycles, slots 1 to 7 in 26 to 74, slot 0 in 223, device reads of slot pages at memory in 13 to 20
   BENCH FAIL eight held slots: a host read of a device-bias page in an idle bias set waited 241 cycles for its grant while slice 5 held eight flip requests, limit 100
   BENCH FAIL 1 checks failed
   simulation exit 1
   q1-fails-on-release: the latency run fails at the Q1 case alone, as it must on release 1.1

The read waited 241 cycles, for the start of the slot held behind the slow
flip, although the seven other slots were granted from 26 cycles on. The
case's own checks that every slot was held when the read was looked up
all passed: the device reads of the seven idle slot pages, taken in the
read's cycle, reached memory 13 to 20 cycles after it and so before the
grant of each page's host read, and the read in set 0x80 was granted only
after the slow BIRsp.

.. list-table::
   :header-rows: 1

   * - check in ``+test=latency``
     - limit
     - release 1.1's RTL
   * - ``host_to_memory_cycles``
     - 12
     - 12
   * - ``slice_lookup_cycles``, and 32 lookups beside waiting flips
     - 40
     - 32 in each case
   * - host read of an idle set beside three waiting flip requests
     - 100 cycles
     - 32 cycles
   * - host read of an idle set with all eight slots held (Q1)
     - 100 cycles
     - 241 cycles, failed

The other cases of the run printed the same lines as the unpatched
testbench on the same RTL, which passed (``BENCH PASS``). Seeds 2 and 3,
which move the phase of ``ring_clk``, gave the same failure and figures.
The patch in Verilator 5.046, as the sign-off command runs the testbench,
stopped at the same line with 241 cycles. These three runs used the patch
of commit ec64c9d, which differs only in the summary line of the case.

Checks of the checks
--------------------

With the device reads held back until 30 cycles after the first host read,
as a trial on a scratch copy of the patch of commit ec64c9d, they reached memory
182 to 250 cycles after the read, and the case reported each of the seven
slots as possibly free. The check that the read was granted after the
first of the seven idle slot reads, which fails if its page needed no flip
request slot, has not been seen to fail, because no run gave the read a
page in host bias.

Release 1.2's RTL
-----------------

The same patched testbench ran on release 1.2's RTL, ``rtl/`` with
``eco/rtl.patch`` of commit 900d34a applied, from the patched copy of
``eco.mk``, with the target that ``tools/eco_bench.mk`` gained for it::

   make q1-passes-on-eco

The latency run passed with seed 1 in 1.1 s of wall time, build included.
The case's line::

   eight held slots: after the host read was taken, it was granted in 88 cycles, slots 1 to 7 in 26 to 75, slot 0 in 222, device reads of slot pages at memory in 13 to 20
   BENCH PASS

The read is granted in 88 cycles, 12 under the limit. It replays at each
start of slots 1 to 7, and the freed slot goes to whichever request reaches
S5 first, so it takes a slot only after several starts (design review E2).
The sign-off command's bench runs the same case in Verilator as part of
``+test=latency`` in ``signoff/dcoh_slice_eco.toml`` and
``signoff/dcoh_eco.toml`` (run record Release 1.2), and CI runs both
targets of this record.
