Top-level clock tree and routing
================================

The top level was taken from global placement through the scripted trunk
and H-tree, the spine's trees, routing and the GDS merged with the slice's
(``make final-top``, about 3.5 minutes from synthesis to GDS). These runs
decided the shape of the clock tree and the repair settings.

Runaway padding
---------------

The first balancing put its delay buffers in front of the slice clock pins.
A ``BUFx2`` cannot drive the 875 fF that the placed slice's view gave its
``clk`` pin, so the slices looked about 1.7 ns late, and 2,348 pads and
8,869 hold buffers went in. Pads now stand ahead of the tap buffers, and
delay common to a whole column ahead of its spine tap: 643 pads.

Fixed offsets at the boundary
-----------------------------

With a fixed 30 ps offset for every boundary register, 1,570 endpoints
failed hold after the tree, mostly the late lane registers (about -41 ps).
Without any offset, spine to slice hold was already +49.7 ps and slice to
spine -8.4 ps. The offsets are now set per group from the measured
boundary hold, and most groups need none.

Crosstalk buffering and hold margin
-----------------------------------

The layout tool buffered 5,048 nets into or over the slices against
crosstalk, 5,221 buffers at global routing, which no limit asks for. With
that turned off, 22 remained. Hold buffers were then weighed against their
share of 10% of cell area:

.. list-table::
   :header-rows: 1

   * - hold margin at global route
     - hold buffers
     - share
     - result after routing
   * - 10 ps
     - 8,514
     - 12.6%
     -
   * - 5 ps
     - 7,409
     - 11.7%
     -
   * - -1 ps, no repair after routing
     - 2,973
     - 5.0%
     - 14 misses, worst -4.9 ps (input ports)
   * - -1 ps, routed repair to 2 ps
     - 4,176
     - 6.3%
     - none

Rules of the H-tree
-------------------

.. list-table::
   :header-rows: 1

   * - rule
     - slice pins, routed (slow)
     - global-route estimate
     - spine to slice hold (fast)
   * - twice the width and spacing
     - 330 to 339 ps
     - 306 ps
     - 31.8 ps, wires drawn as tapers
   * - 0.16 um width
     - 315 to 320 ps
     - 425 to 451 ps
     - 28.1 ps, below 30
   * - least width, twice the spacing
     - 336 to 346 ps
     - 348 to 352 ps
     - 31.3 ps, chosen

ASAP7 allows no M2 to M7 width between the least and five times it, so the
router drew a doubled width as tapers at the least width and dropped the
spacing as well.

Result
------

On the routed slice's views the routed top met setup (+33.5 ps) and hold
(+6.1 ps at the fast corner), with 4,826 hold buffers (7.0% of cell area),
no router violations, and 771 tracks of global-route overflow on edges that
all still had free tracks. The slice taps arrived within 3.1 ps of each
other at the slow corner and 2.6 ps at the fast one. The spine's registers
reached 593 to 675 ps at the slow corner against the limit of 600 ps, and
the sign-off command read a skew of 105 ps against 100 ps, because the
slice's own tree is 263 to 420 ps deep where the plan allowed 200 ps.
After the slice was routed again with more hold margin at its SRAMs, the
rebuilt top read 8.8 ps and 6.6 ps of tap spread and 7.96% of hold buffers.
