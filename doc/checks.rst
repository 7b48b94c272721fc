Project checks
==============

Three short checks cover what the sign-off command does not measure: a
four-state simulation after reset, a scan shift through every chain of the
slice, and the cell and macro count of the engine. Each is a make target
with a bad input on which it must fail. A check whose netlist, tool or
input line cannot be read fails. The commands of the simulator are in
``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input
     - passes when
   * - ``make xcheck``
     - the testbench ``tests/xcheck/dcoh_xcheck_tb.sv`` in four states, once on
       the RTL and once with the synthesized slice in all eight places
     - the RTL, the SRAM models in ``tb/models/``, the synthesized slice
       and the kit's cell models
     - no control output is X or Z in any sample, and the first requests
       complete
   * - ``make scan-shift``
     - ``scripts/scan_shift.py`` on the placed slice, then the testbench
       ``tests/scan/scan_shift_tb.sv`` in four states
     - the slice after global placement, with the chains stitched
     - every chain is complete and shifts 200 bits to ``scan_out``
   * - ``make count-cells``
     - ``scripts/count_cells.py``
     - the synthesized slice and top, the slice a black box in the top
     - the engine has 40 macros
   * - ``make xcheck-bad``, ``make scan-shift-bad``
     - the same checks on a broken copy
     - ``tests/cases/xcheck_bad/``, ``tests/cases/scan_broken/``
     - never, and the make target fails

Four-state check
----------------

The testbench drives ``dcoh`` from a start in which all registers, SRAM
rows and inputs are X. At 2 ns both resets are asserted together for 40 ns,
their minimum length, with ``clk`` at 1.176 ns and ``ring_clk`` at 10 ns.
From 1 ns after the assertion the control outputs are sampled at every
falling edge of either clock until 900 ``clk`` cycles after release. The
control outputs are the ``*_valid`` and ``*_ready`` outputs of the top and
the 16 bits of ``ring_out``. Data inputs are X whenever their valid is 0,
so that no control output can follow idle data.

In the first cycle after release a ``RdShared`` and a ``DevRd`` are
presented and held, so each transfers at the first edge at which its port
is ready, right after the SRAM sweep. A read of the spine ``STATUS``
register is sent over the ring at the same time. The check also fails if
either request does not produce its response or completion and its
ordered request within the run.

The kit has cell models for RVT alone, so the LVT and SLVT cells of a
netlist are simulated with their RVT models, which have the same function.
The cells run without delays or timing checks.

The bad input is a patch that leaves ``fatal_q`` of the spine out of the
reset. The flag then stays X, and with it ``host_req_ready``,
``dev_req_ready`` and ``host_birsp_ready``.

Scan shift
----------

The script traces each chain backward from ``scan_out[n]`` to
``scan_in[n]`` through scan flops (from ``SI`` to ``QN``), lockup latches,
buffers and inverters. It counts the flops of each chain and the
inversions along it, since an ASAP7 scan flop has only ``QN``. It also
checks that each scan flop is on exactly one chain, that chains 0 to 7
are clocked from ``clk`` and chain 8 from ``ring_clk`` (through clock gates
whose test enable is ``scan_en``), and that the scan enable of each flop
comes from ``scan_en``. Flops that are not scan flops are listed.

The testbench then holds ``scan_mode`` and ``scan_en`` at 1 and runs both
clocks at 10 ns, rising together. Resets are held inactive and all
functional inputs are X. Each chain gets its own pseudo-random pattern, and
each of the first 200 bits must appear at ``scan_out`` after the chain's
length, inverted if the chain inverts. A chain that the trace finds broken
is still simulated over the part that reaches ``scan_out``, so the
failure shows in both.

The bad input is made by ``tests/cases/scan_broken/break_chain.py`` from
the placed netlist. It leaves open the scan input of the middle flop of
chain 4 (``SCAN_BREAK=cut``, the default), exchanges the scan inputs of
the middle flops of chains 3 and 4 (``SCAN_BREAK=swap``), or leaves open
the scan enable of the middle flop of chain 4 (``SCAN_BREAK=enable``).

Cell count
----------

The script counts the instances of each synthesized netlist by master and
gives the total as eight times the cells of the slice plus those of the
spine. Any
statement that it cannot read, or a master that is neither a standard
cell, an SRAM macro nor the slice, fails the check.

Last results
------------

These results come from one run of each target on the RTL of this
commit, the slice synthesized from it, and the slice placed through global
placement with the chains stitched.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
   * - ``xcheck``, RTL
     - pass
     - 1,042 samples of 24 outputs, none unknown. ``host_req_ready`` is
       first 1 in cycle 268 after release. 1 host and 1 device request
       accepted, 1 response, 1 completion and 2 ordered requests.
   * - ``xcheck``, synthesized slice
     - pass
     - the same figures
   * - ``xcheck-bad``
     - fails, as it must
     - 2,416 unknown samples. ``host_birsp_ready`` is unknown from 3.9 ns
       after release, ``host_req_ready`` and ``dev_req_ready`` from 314 ns.
   * - ``scan-shift``
     - pass
     - chains of 1,343, 1,344, 1,343, 1,344, 1,343, 1,344, 1,343, 1,344
       and 99 flops (10,847 in all), the odd lengths inverted, each with one
       lockup latch. 200 of 200 bits arrive at each ``scan_out``.
   * - ``scan-shift-bad``
     - fails, as it must, with each break
     - With ``cut``, chain 4 is broken, 671 flops are on no chain and
       ``scan_out[4]`` is X. With ``swap``, chains 3 and 4 each start at
       the ``scan_in`` of the other and both miss their bits. With
       ``enable``, one scan enable is open and ``scan_out[4]`` is X.
   * - ``count-cells``
     - pass
     - slice 32,712 cells and 5 macros, spine 17,517 cells, engine 279,213
       cells (24.6% above the estimate of about 224,000) and 40 macros,
       SLVT 0.9% of cells. A copy of the slice without its bias SRAM
       fails with 32 macros.

Six flops of each slice are not scan flops. They are the first and second
stages of the three reset synchronizers, which have an asynchronous reset
that no ASAP7 scan flop has.

Not checked
-----------

The scan shift covers the slice alone. The top level's chains, which run
through the spine and then through every slice, are not simulated. No
check is made with a random start state, with a reset of one domain
alone, or with cell delays.
