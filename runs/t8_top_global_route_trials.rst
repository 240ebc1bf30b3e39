Top trials on the R1 placement
==============================

Trials T8 and T9 started from the placed top of the release run R1 (commit d4cf6f6, on R1's routed partition views) and stopped after global route. Both read the paths and the summary of R1's global route, where setup was -116.4 ps from ``u_west.shared_q[242]`` in the north-west corner to ``u_pixel1`` and hold was -33.4 ps from the palette and held-beat registers to the store's ``wd_in`` pins.

T8: repair on the global routes
-------------------------------

T8 added a slew, setup and hold repair on global-route parasitics, with legalization and an incremental global route after each, as the stock flow does. The repair made the top worse:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R1
     - T8
   * - setup WNS (ps)
     - -116.4
     - -175.3
   * - setup TNS (ps)
     - -219
     - -843
   * - hold WNS at FF (ps)
     - -33.4
     - -49.6
   * - hold TNS (ps)
     - -2,633
     - -3,193
   * - data pins over the slew limit
     - 2,376
     - 2,957
   * - overflow
     - 486
     - 0
   * - cells
     - 17,085
     - 19,825

The new worst path shows the cause. The repair's buffers on the palette write data were legalized far from where they were put, because the west strip is full (73.5% of its rows), and a BUFx2 then drives 34.5 fF::

     1   34.5  231.1   75.8  786.7 ^ wire11990/Y (BUFx2_ASAP7_75t_L)
     1   31.1  212.2  195.5  982.2 ^ wire11989/Y (BUFx2_ASAP7_75t_L)
                            -175.3   slack (VIOLATED)

The repair was dropped. A repair at global route needs free rows near the store pairs first.

T9: store delay chains along their wire
---------------------------------------

R1's worst hold path had the store clocked 66 ps after its palette register at FF, though the store leads the top's registers by 60 ps at SS. The store's branch had its 11 or 12 delay buffers stacked at the store's clock buffer, so the wire from the port buffer to each store corner was unbuffered. Its delay does not shrink at FF as the cells' does, and after global route ``clkbuf_store_0/A`` saw 226 ps of transition. T9 spaces the chain evenly from the source to the branch buffer, so that its buffers also repeat the wire, and allows up to 24 of them. All four stores then reached their target (13 buffers for the north pair, 11 for the south):

::

   cts: clkbuf_store_0 at 317.7 ps with 13 delay buffers, target 312.6 ps
   cts: clkbuf_store_2 at 316.5 ps with 11 delay buffers, target 312.6 ps

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R1
     - T9
   * - setup WNS (ps)
     - -116.4
     - -99.4
   * - setup TNS (ps)
     - -219
     - -233
   * - hold WNS at FF (ps)
     - -33.4
     - -19.7
   * - hold TNS (ps)
     - -2,633
     - -138
   * - clock tree transition, worst pin (ps)
     - 204.5
     - 222.4
   * - overflow
     - 486
     - 738
   * - hold buffers at the clock tree
     - 1,734
     - 1,848

T9 was kept (commit ee35a97). Its remaining hold misses are scan paths between neighbours in the held-beat and quad registers, whose leaf clock nets see over 200 ps of transition once routed. Neither trial was detail-routed, so T9's top has no routed figures yet, and the overflow rise is unexplained.

Clock nets over the limit
-------------------------

A third trial, not kept, moved the driving buffer of each clock net over 50 ps to the centre of its sinks and split the rest into 40 um groups, each behind a buffer. The worst pin fell from 136.5 to 108.2 ps at the clock tree, but the moved buffer of ``u_west.quad_clk`` lengthened the clock gate's own output net, and skew rose from 85.5 to 119.8 ps, insertion from 391 to 442 ps, with setup at -27.7 ps.
