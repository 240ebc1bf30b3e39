Top trials after the palette register
=====================================

Runs T7a to T7f took the top from synthesis of 3c657c2 (the palette-data beat with its own register) to the clock tree or global route, on the views of the routed partition of run S2. Each run changed one thing found in the one before. The clock-tree variants T7v1 to T7v5 started from the same placement (T7c) and changed only the clock tree. None of them was routed to the end. They decided the flow of 9fc1c8e, which the release run R1 uses.

Sequence
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - decision
   * - T7a
     - palette register, pins as the IO placer left them
     - placed WNS -13.9 ps, but every west pin sat in a 35 um band around the spine. At the clock tree 2,797 hold buffers, setup -66.5 ps from ``palette_q`` to the south store through 20 repeaters, 957 transition misses
     - group the pins, clock the store early
   * - T7b
     - store clock pins on their own branch, 60 ps before the registers' mean
     - hold buffers 2,797 to 269
     - kept
   * - T7c
     - west pins grouped beside the store pairs
     - placed WNS -38.8 ps, on functional paths from chain ends to ``scan_out``. Some palette registers still sat on the spine (``palette_q[299]`` at x = 240 um)
     - keep the store registers in their corners
   * - T7d
     - store registers in an inclusive region per store pair
     - the legalizer was still in its diamond search after 13 minutes at one thread
     - stopped, regions dropped
   * - T7e
     - store registers moved into their corner after global placement (213 of 1,024), scan outputs gated with ``scan_en``
     - placed WNS +88.8 ps. At the clock tree -29.9 ps and 1,838 hold buffers. At global route -196.2 ps from ``u_west.shared_q[204]`` in the north-west corner to ``u_pixel1``, overflow 33
     - kept as 9fc1c8e
   * - T7f
     - pixel 1's bits (176 to 351) entering at the spine
     - the same register stayed in the north-west corner, -32.1 ps at the clock tree
     - not kept

Clock-tree variants on the T7c placement
----------------------------------------

The base tree (T7b settings) left the clock transition at up to 148 ps on the leaf buffers of the widely spread gated branches (``u_west.shared_clk``, ``u_west.palette_clk``), against 60 ps.

.. list-table::
   :header-rows: 1

   * - variant
     - hold buffers
     - skew (ps)
     - worst clock transition (ps)
     - other
   * - base
     - 269
     - 76.8
     - 148.1
     -
   * - v1: clock wires over 60 um buffered
     - 1,862
     - 116.7
     - 83.6
     - partitions 20 ps late
   * - v2: v1 and copies of the large clock gates per 60 um square
     - 864
     - 83.6
     - 54.2
     - enable to a gate copy -250 ps before repair, -61.6 after
   * - v3: leaf clusters of 20 in 30 um, buffers every 30 um
     - 826
     - 85.4
     - 142.5
     -
   * - v4: clusters of 24 in 40 um, buffers every 40 um
     - 1,856
     - 85.2
     - 181.4
     -
   * - v5: base and a clock-driver resize and split pass
     - 1,992
     - 87.2
     - 149.7
     - not converged in 6 passes

None was kept. The hold-buffer count follows small changes of the gated branches' skew, and the transition misses sit on gates whose enables come from the west ports, where a copy of the gate far from the decode misses the gating check. The top's clock transition and skew stay open in signoff/pending.

What stays open
---------------

- The pixel path from the north-west corner to the north-east partition (T7e, -196 ps at global route).
- Clock transition and skew at the top, as above.
- A few hundred data transition misses after the clock tree, on nets whose repeaters the legalizer moves off the partitions. One more repair after legalization cut them from 957 to 160 in T7b's setting.
