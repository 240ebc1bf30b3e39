Release run R1
==============

R1 was ``make -j2 signoff`` in a fresh clone of commit d4cf6f6 with an empty build folder, four threads a stage. The partition went from synthesis to GDS in 36 minutes and through the full sign-off run in 13 more. The top reached detailed route, which did not converge: after 13 passes and two hours it still had 2,066 markers, and the run was stopped there. The top therefore has no final database, no sign-off run and no own checks from R1.

Partition
---------

The partition repeated run P4 exactly, figure for figure, so the flow is repeatable at four threads::

   OPEN  electrical   11 of 13 items passed, 422 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  drc          3 of 3 items passed, 788 s
   SIGNOFF OPEN ktex_pixel (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 141.858 x 90.45 um (12,831 um2)
   * - utilization
     - 53.6%
   * - cells
     - 31,695 (2.0% SLVT), cell area 3,784 um2, macros 2,809 um2
   * - setup slack, func SS
     - +22.3 ps
   * - hold slack, func FF
     - +5.8 ps
   * - clock skew, latency
     - 25.5 ps, 225 ps
   * - IR drop
     - 0.78% (4.9 mV)
   * - power at the workload
     - 53.3 mW, 40.8 mW of it in the macros
   * - data pins over 90 ps
     - 1 (``hold2282/Y``, 92.2 ps)

The open pin was closed by the ECO round of run E1.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - other
   * - placement
     - +62.9
     - +18.5
     - 14,205
     - 6,446 slew buffers in 1,646 nets
   * - clock tree
     - +9.9
     - +3.1
     - 17,085
     - 1,734 hold buffers, skew 85.5 ps, insertion 391 ps, worst tree pin 136.5 ps, 280 data pins over 90 ps
   * - global route
     - -116.4
     - -33.4
     - 17,085
     - overflow 486, worst tree pin 204.5 ps, 2,376 data pins over 90 ps

The partitions' clock pins were clocked at 180 ps and their registers at 397 ps on average, 25 ps after the top's register mean of 372.6 ps. No delay can bring them earlier, since the partition's own insertion (217 ps) is already in. The worst setup path at global route ran from ``u_west.shared_q[242]``, placed in the north-west corner beside the palette store, to ``u_pixel1``. The worst hold paths ran from the palette and held-beat registers to the store's write data, which the trials of ``t8_top_global_route_trials.rst`` traced to the unbuffered store clock wire.

The detailed route's markers by pass::

   pass     0     1     2     3     4     5     6     7     8     9    10    11    12
   markers 11193 6640  6958  4283  3606  3309  3081  2962  2849  2702  2427  2163  2066

Passes 0 to 6 took 63 minutes, and passes 7 to 12 took 5 to 19 minutes each for about 5% each. The markers of pass 10 were mostly end-of-line keep-outs (1,077) and shorts (706) on M2 to M6, and all but one lay in the 12 um channel between the two north store macros (x 20 to 36 um), 2,208 of them in its upper 17 um (y 200 to 217 um), where the pins of both macros face the palette and held-beat registers. The south pair's channel, its mirror image, had one. The flow now ends the top's detailed route at pass 6 and takes the rest as DRC misses (commit 73c54ba), so that a release run reaches sign-off.

Not run
-------

The top's ECO, GDS, hand-off views and sign-off run, and the project's own checks (scan shift, four-state reset, flat timing, clock routing, clock transition, layout and IR targets) at both levels, because they follow the top's route in ``make signoff``.
