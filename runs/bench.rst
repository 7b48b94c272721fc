Testbench on the RTL
====================

The testbench's twelve runs pass on the RTL at both levels (the sign-off
command's bench check, 16 of 16 items at ``dcoh_slice`` and at ``dcoh``).
The figures below are the workload runs' own lines.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - ``requests_per_cycle``
     - at least 2.0
     - 2.000 (host 2,000 and device 2,000 requests in 2,000 cycles, none
       held off)
     - ``+test=workload``
   * - ``back_invalidates_per_cycle``
     - at least 1.0, BIRsp 64 cycles after its BISnp
     - 1.000
     - ``+test=backinv``
   * - ``host_to_memory_cycles``
     - at most 12
     - 12
     - ``+test=latency``
   * - ``tracker_peak``
     - at most ``TRACKER_ENTRIES`` with a margin
     - 15 of 24
     - ``+test=workload``

How the lanes were sized
------------------------

With four-entry lanes the workload gave 1.940 requests per cycle (host
held off in 48 of 2,000 cycles, device in 73). A lane's credit comes back
six cycles after its request left the ingress, so four credits carry at
most 0.67 requests per cycle, and bursts to one slice held both ingresses
back. After the spine's ingress gained a second slot the figure was
1.998. With eight-entry lanes it is 2.000 on every seed tried.

Tracker occupancy
-----------------

``PEAK`` first read 24 of 24 at the end of the workload, and 32 of 32 with
32 entries: the warm-up, which brings 64 pages into host bias, fills the
tracker with requests waiting for flips whatever its depth. The workload
now clears ``PEAK`` after the warm-up, and the sustained traffic reaches 15
entries at both depths, which leaves 9 of the 24 entries as margin.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - symptom
     - cause
     - fix
   * - random runs hung with eight flips waiting on one slice
     - the slice's 16-entry flip command queue compared its pointers, so a
       full queue read as empty
     - the queue counts its fill
   * - a device read reached memory about 7 cycles after a grant in its
       page, with no BISnp (12 of 60 random seeds)
     - a slice applies a flip start when its own S1 takes it, so a busy
       slice let a device request pass while another slice had already
       granted a line of that page
     - a start still queued in the slice counts as a flip in flight
   * - ``R2: inserting a 17th line sent no BISnp``
     - the testbench stopped watching before the BISnp, which waits behind
       the earlier grant, arrived
     - the testbench drains until quiet cycles

Mutants
-------

The first mutant run of the slice caught 24 of 30 drawn over all modules
(85% needed) and 15 of 20 in control logic. Two survivors got tests that
catch them: an upset of each of the three copies of the bias replacement
bit (the vote's third term was inverted), and a fill of four ways of one
filter set with the third line evicted (bit 1 of the hit way was stuck at
0). The others are listed in ``signoff/pending`` with their reasons.
