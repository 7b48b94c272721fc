First placements
================

Both levels were taken through global placement with the chains stitched,
and timed at the slow corner with ideal clocks. The slice met the clock
from its first run. The top level's first run missed it by 905 ps, and
every cause lay in the scan order and the constraints, not in the spine's
logic. The RTL changed between these runs, so each figure belongs to the
cause beside it and not to one netlist.

.. list-table::
   :header-rows: 1

   * - cause
     - worst slack before (ps)
     - fix
     - after
   * - The spine's chains took upright stripes, so the chain of the
       rightmost stripe left the spine 600 um from ``u_slice0``
       (``scan_lockup_7`` to ``u_slice0/scan_in[7]``)
     - -905
     - each chain takes every eighth flop along the spine and returns to
       its left end
     - met
   * - ``rst_n`` reached spine registers through the scan bypass of the
       reset synchronizers, in the spine and through the slices' views
       (``rst_n`` to ``u_bi_merge.g_source[7].stage_count[1]``)
     - -188
     - false paths from the resets to data pins, clock gate enables and
       outputs while ``scan_mode`` is 0
     - gone
   * - Scan hops that cross the die, timed at 1.176 ns
       (``u_slice7/scan_out[7]`` to ``scan_out[7]``)
     - -344
     - no setup check for them at the functional period
     - gone
   * - ``scan_en`` to every scan flop at 1.176 ns in the flow's own
       constraints
     - -68
     - no setup check for ``scan_en`` in the flow
     - gone
   * - ``rst_n`` to the far slices' ``rst_n`` pins, whose views carry
       747 ps of setup from the scan bypass
     - -128
     - two periods for the slices' reset pins, with the port named so that
       the bound wins
     - met

After these runs the slice's worst setup slack is 39.8 ps and the spine's
between 27.2 and 49.7 ps (Physical design, section Results at placement). A separate run on
the same placements gave a slack of -159 ps from the spine's reset
synchronizer to ``idle_q`` and ``u_flip_seq``, which the last placement
met with 57.8 ps, so that path depends on how the reset's buffers fall.

Nothing was routed, no clock tree was built and no hold was repaired. The
slice's worst hold slack at placement is -4.5 ps.
