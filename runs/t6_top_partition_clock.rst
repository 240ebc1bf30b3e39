Top routed with the partitions on a clock tree of their own
===========================================================

Run T6 took the top's T5 placement through the clock tree, global and detailed routing and extraction, with two flow changes that were committed after it as 62e1b6e. It ran on the routed partition's views.

Cause
-----

In T4 and T5 the tree builder put the four partition clock pins on its macro tree together with the top's twelve clock gates. Its latency balancing then delayed the gates by about the partitions' internal insertion, so the gate clock pins sat at 283 to 430 ps and the top's registers at 457 to 514 ps, while a partition's registers were at about 400 ps. The hold repair then inserted 3,141 buffers for 2,086 endpoints, most of them on scan paths, west inputs and the store's write data, and those buffers caused the routing overflow in the west strip.

Fix
---

- The partition clock pins are taken off before the tree is built. Afterwards a buffer at the spine's centre, fed from the clock port's buffer, drives one buffer above each partition column, which drives the two pins of that column.
- Hold repair at the top may use the kit's hold buffers (HB1xp67 to HB4xp67).

::

   cts: u_pixel0/clk 158.6 ps            (u_pixel1 158.4, u_pixel2 158.7, u_pixel3 158.5)
   cts: top registers 342.1 ps, partition pins 158.5 ps, partition registers 348.2 ps
   (top: mean of the registers' early and late arrival at SS; partitions: late pin arrival
    plus the mean of the view's min and max clock-tree path)
   [INFO RSZ-0046] Found 1948 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1107 hold buffers.
   [INFO GRT-0096] Final congestion report: overflow 0
   [INFO DRT-0199]   Number of violations = 4388.     (pass 0)
   [INFO DRT-0199]   Number of violations = 0.        (last pass)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T4 (before)
     - T6 (after)
   * - hold buffers at the clock tree
     - 3,141
     - 1,107
   * - cells after the clock tree
     - 19,508
     - 15,141
   * - global route overflow
     - 2,140 on 1,018 edges
     - 0
   * - detailed route
     - 10,727 violations after pass 2, stopped
     - 0 violations, 16 minutes at 8 threads
   * - setup at SS (routed, extracted)
     - not reached
     - -92.2 ps, TNS -632 ps
   * - hold at FF (routed, extracted)
     - not reached
     - -3.4 ps
   * - clock skew, insertion (top registers, SS)
     - 50.7 ps, 476 ps (clock tree)
     - 85.2 ps, 368 ps

What stays open
---------------

- Every one of the ten worst setup paths runs from the held-write select ``u_store.macro_held[1]`` to ``u_store.u_store1.u_macro/wd_in``. The select's buffer tree and the write-data multiplexers sit between the store pairs and the spine, because the store's write data came from the pixel input registers, which the partitions' inputs pull east. The palette-data beat now has its own register (3c657c2).
- The skew among the top's registers (85 ps) is set by the gated branches. The largest gates drive 480 to 520 registers spread over both store corners and the spine. Copying the gates by region and moving the gates up or down the tree were tried at the clock-tree stage and gave 40 to 70 ps of skew at a later mean (up to 403 ps) with 2,018 hold buffers instead of 1,107, so they were not kept.
- Clock transition reaches 121 ps at SS on some leaf buffers' inputs, against 60 ps. Buffering clock wires over 40 um moved the registers' mean arrival from 370 to 480 ps and was not kept.
- No GDS, sign-off run or own check was made from this database.
