Trial X32: the store's delay chains spread along their wire, release flow
========================================================================

Cause
-----

Trial X27 found each store chain's 11 to 13 buffers within 2 um of each other in the core's outer rows beside the store macros, and R13's tree stage shows the same. X27 put that down to ``repair_clock_nets`` buffering the wire before the chains are built. A probe of R13's ``6_cts.odb`` shows instead that the wire's last repeater stands 62 um from each store buffer (``wire16485`` at (25.3, 164.7) for the north pair, ``wire16486`` at (25.3, 62.9) for the south pair), so the chains had room to spread. The fault is in ``spread_chain`` (``flow/ktex_top/clock_branches.tcl``):

- Each new delay buffer goes in between the chain and the store buffer, so ``delay0`` is the buffer next to the source. The procedure took the source from the newest buffer's input, which is the chain's own previous buffer, so each pass spread the chain between two of its own cells and the chain closed up on the store buffer.
- It placed ``delay0`` nearest the store buffer and the newest nearest the source, the reverse of the chain's order.

Change (commit ac30e76)
-----------------------

- The source is the driver of ``delay0``, and buffer ``i`` of ``n`` stands at ``(i + 1) / (n + 1)`` of the way from the source to the store buffer.
- A chain that is trimmed afterwards stops short of its target, since the trim to slower cells only adds delay. Before, it stopped at the arrival nearest the target, which could lie up to half a step (8 ps) past it.

Run
---

A copy of ac30e76's flow with R13's build up to the top's placement (``5_place.odb``) and R13's partition views, run through the tree stage, the route stage and the repair route at six threads, with the release flow's ``trunk_first 0``. The first ECO round was stopped once it had written its skew report, to free the cores for a release run.

The tree stage::

   cts: clkbuf_store_0 at 307.3 ps with 10 delay buffers (1 trimmed, last step 16.4 ps), target 305.9 ps
   cts: clkbuf_store_1 at 307.3 ps with 10 delay buffers (2 trimmed, last step 16.2 ps), target 305.9 ps
   cts: clkbuf_store_2 at 304.8 ps with 8 delay buffers (1 trimmed, last step 16.6 ps), target 305.9 ps
   cts: clkbuf_store_3 at 305.5 ps with 8 delay buffers (2 trimmed, last step 16.5 ps), target 305.9 ps

R13 had 12, 12, 10 and 10 buffers. The chains now run along the channel between each store pair, about 5 um apart (0.5 to 11 um after legalization): ``clkbuf_store_0``'s from (30.7, 174.4) to (23.9, 221.1), below its buffer at (23.9, 226.5). The first ECO round's skew report::

   before: 2417 balanced sinks, 335.8 to 388.8 ps, skew 53.0 ps
   after: 32 cells swapped, 362.3 to 388.7 ps, skew 26.5 ps, mean 372.9 ps
   store u_store.u_store0.u_macro/clk: lead 73.4 ps, 3 chain cells swapped, lead now 59.2 ps (designed 60.0)
   store u_store.u_store1.u_macro/clk: lead 64.6 ps, 1 chain cells swapped, lead now 58.6 ps (designed 60.0)
   store u_store.u_store2.u_macro/clk: lead 81.3 ps, 5 chain cells swapped, lead now 57.9 ps (designed 60.0)
   store u_store.u_store3.u_macro/clk: lead 76.5 ps, 3 chain cells swapped, lead now 61.9 ps (designed 60.0)

Result
------

The own clock-routing check on each route stage's database (``7_route.odb``, after the repair route):

.. list-table::
   :header-rows: 1

   * - figure at the route stage
     - R13
     - X32
   * - setup / hold (flow's extraction)
     - +9.9 / +2.5 ps
     - +11.2 / +1.2 ps
   * - global route wire
     - 291,258 um
     - 291,618 um
   * - detailed route violations, pass by pass
     - 4,404, 890, 793, 30, 2, 1, 1, 0
     - 4,128, 1,006, 868, 45, 9, 9, 0
   * - clock routing
     - 1,513 of 4,294 segments outside their cells
     - 1,724 of 4,780 segments outside their cells
   * - store lead after the ECO round's correction (route stage)
     - 58.6 to 61.1 ps
     - 57.9 to 61.9 ps

With the trunks routed among the other nets, each spread chain net runs about 5 um between its buffers below the trunk layers, and the exceptions rise by 211. The chains' closing up had kept those nets inside or beside their cells. The lead and timing are unchanged within a few picoseconds. The change pays only with the trunk pass (trial X33), so the release flow keeps release 1.0's chains (commit 831dc7e reverts ac30e76).

Not checked
-----------

The ECO rounds, the final stage, sign-off and the other own checks were not run on X32.
