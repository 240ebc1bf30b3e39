Run A3: the utilization and flat hold checks on bad inputs
==========================================================

Three own checks were tightened at d1a71ec. The floorplan check held the placed partition to the flow's own ``utilization`` setting within 6 points, which is the value that the floorplan sizes the core with, so no change to the setting could fail it. The layout targets passed the routed partition anywhere from 48% to 60%. Flat timing checked hold at FF only, and hold at SS across the partition boundary rested on the partition's Liberty views. The checks now hold the placed partition to 52.4% to 53.4%, the routed partition to 53.5% to 54.5%, and flat hold at SS as well as FF in both modes (Kimball-TEX implementation plan, "Partition"). Each was then run once on an input that it must refuse. These runs are not part of CI or of ``make signoff``.

Placed utilization
------------------

Two clones of d1a71ec were built through placement (``make place-pixel check-pixel``), one as committed and one with ``utilization`` set to 0.46 in ``flow/ktex_pixel/settings.tcl``. At 0.46 the core grows from 139.698 x 88.290 um to 146.610 x 92.340 um. The check before d1a71ec passed it::

   PASS utilization 48.0%, target 46% within 6 points

The check at d1a71ec fails it, and ``make check-pixel`` stops::

   FAIL utilization 48.01%, placed band 52.4% to 53.4%
   floorplan_check: ktex_pixel: 1 failed
   make: *** [flow/flow.mk:151: check-floorplan-ktex_pixel] Error 1

As committed, the placed partition reads 52.62% and passes, in this build and in CI.

Routed utilization
------------------

``checks/layout_targets.tcl`` was pointed at each placed database with ``KTEX_DATABASE``. Neither is a routed partition, and both fail with exit 1::

   layout_targets: ktex_pixel: FAIL utilization 48.01% (53.5% to 54.5%)
   layout_targets: ktex_pixel: FAIL utilization 52.62% (53.5% to 54.5%)

Both lay inside the old band of 48% to 60%.

Flat hold at SS
---------------

The bad input is R15's top without its hold buffers. A scratch OpenROAD session read R15's ``8_final.odb`` of the top with the flow's set-up at SS, removed the 1,454 ``HB*`` cells with ``remove_buffers``, estimated every net from placement, clock nets included (``estimate_parasitics -placement -spef_file``), and wrote the netlist. The flat check of 42db547 then ran on that netlist and SPEF, with R15's partition netlist, sign-off's SS extraction of the partition and the partition's slow view::

   $ make check-flat-timing-SS-func-hold KTEX_FINAL_NETLIST_ktex_top=.../ktex_top_no_hold.v KTEX_SPEF_ktex_top_SS=.../ktex_top_no_hold.spef ...
   flat_timing: SS func hold: WNS -53.9 ps, TNS -20805.2 ps, 940 violating endpoints, 0 pins without parasitics
   flat_timing: SS func hold: FAIL
   make: *** [checks/checks.mk:85: check-flat-timing-SS-func-hold] Error 1

Every pin is annotated, so the check fails on hold alone. The worst path runs from ``west_data[185]`` to ``u_west.palette_q[185]``, an input with a minimum input delay of 0. On R15's own files the same check reads +21.4 ps.

A first attempt passed the instance objects to ``remove_buffers`` as a single argument, which the command read as no instance at all, so it removed all 7,778 buffers of the top. A second left the clock nets without estimates, because the clocks were not yet propagated when the parasitics were estimated, and the check then failed on 338 unannotated pins as well as on hold. Neither is kept as the demonstration.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - before d1a71ec
     - at d1a71ec
   * - placed utilization
     - ``utilization`` 0.46, placed 48.01%
     - pass
     - fail
   * - routed utilization
     - placed partitions at 48.01% and 52.62%
     - pass
     - fail
   * - flat hold at SS
     - top without its 1,454 hold buffers, -53.9 ps
     - not checked
     - fail
