Release run R2
==============

R2 was ``make -j2 signoff`` in a fresh clone of commit c5fd1a9 with an empty build folder, four threads a stage, started at 20:16. At 21:12, when the partition's stages were done and the top was at its floorplan, the clone was fast-forwarded to commit 73c54ba. Those commits changed the run table, dropped the partition's two slew rows from ``signoff/pending`` and ended the top's detailed route at pass 6. At 21:50, while the top was in detailed route, it moved on to 3686a7b, which gives the top's sign-off tools four times their time and otherwise changes only run records and a comment. Nothing that the partition's stages read was changed, every top stage after the floorplan ran on 73c54ba, and the top's sign-off on 3686a7b. A clean run of today's flow differs from R2 only in the scan output fix of d144ddd.

Partition
---------

The partition went from synthesis to GDS in 56 minutes, 23 of them in the ECO round, and through sign-off in 11 more. Its figures equal run E1's::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ktex_pixel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 141.858 x 90.45 um (12,831 um2)
   * - utilization
     - 53.6%
   * - cells
     - 31,696 (2.0% SLVT), cell area 3,784 um2, macros 2,809 um2
   * - setup slack, func SS / shift SS
     - +22.0 ps / +7,091 ps
   * - hold slack, func FF / shift FF
     - +5.9 ps / +5.9 ps
   * - clock skew, latency, worst clock slew in sign-off
     - 25.1 ps, 225 ps, 46.1 ps
   * - IR drop
     - 0.77% (4.9 mV) against the partition's 1%
   * - power at the workload
     - 53.3 mW, 40.8 mW of it in the macros
   * - coverage, mutants caught
     - 100% of lines and branches, 96.7% (95% of control mutants)

The project's own checks on the partition, run from the same clone once its sign-off had ended:

::

   scan_shift: ktex_pixel: PASS, every chain delivers its pattern after exactly its length
   reset_x: PASS
   clock_transition: ktex_pixel SS func: 2354 clock tree pins on 195 nets, worst 55.6 ps at u_weights.weight\[223\]$_DFF_P_/CLK, 0 over 60 ps
   layout_targets: ktex_pixel: PASS SLVT 645 of 31696 cells, 2.0% (at most 28%)
   layout_targets: ktex_pixel: PASS utilization 53.6% (target 54% within 6 points)
   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2484 segments, 1108 of them pin access, 634 exceptions
   clock_routing: ktex_pixel: FAIL

Clock transition passed at all three corners in both modes. The clock-routing report still finds 634 trunk segments on M2-M4 outside a connected cell's footprint. Most are the drop from an M5 trunk to a clock buffer's pin, which the router makes beside the cell rather than inside it.

Top
---

The top was built on the R2 partition's views. Its flow differs from R1's in the store's delay chains (trial T9) and in the detailed route, which ends at pass 6.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - other
   * - placement
     - +63.0
     - +18.5
     - 14,205
     -
   * - clock tree
     - +6.9
     - +3.2
     - 17,257
     - skew 85.5 ps, insertion 391 ps, worst tree pin 136.5 ps, 272 data pins over 90 ps
   * - global route
     - -99.3
     - -19.7
     - 17,257
     - overflow 738, worst tree pin 222.4 ps, 2,530 data pins over 90 ps
   * - detailed route
     - -138.4
     - -15.9
     - 17,257
     - 3,432 router markers, 3,393 data pins over 90 ps
   * - ECO (final)
     - -108.1
     - -16.0
     - 17,257
     - 1,108 drivers swapped to SLVT (24.5% SLVT), 2,676 data pins over 90 ps, worst tree pin 224.6 ps

The detailed route's markers by pass were 11,039, 6,537, 6,644, 4,355, 3,872, 3,532 and 3,432. Of the last, 3,405 lie in the 12 um channel between the two north store macros (x 20 to 36 um) and 3,162 in its upper 27 um (y 200 um and above), as in R1. The top went from floorplan to GDS in 79 minutes, 66 of them in the detailed route.

Sign-off ran about 30 minutes, most of it in DRC::

   FAIL  structure    5 of 7 items passed, 39 s
   FAIL  equiv        6 of 7 items passed, 95 s
   FAIL  electrical   7 of 13 items passed, 214 s
   FAIL  slack        30 of 36 items passed, 214 s
   FAIL  clocks       5 of 10 items passed, 320 s
   FAIL  lvs          6 of 7 items passed, 371 s
   FAIL  ir           0 of 2 items passed, 548 s
   FAIL  routing      3 of 37 items passed, 554 s
   FAIL  drc          3 of 14 items passed, 1802 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ktex_top (not signed off): 18 passed; failed: equiv, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical, record

The bench, gate simulation, coverage (100% of lines and branches), mutants, crossings, SDC, constraints, macros, grid, power, placement and parasitics passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 359.856 x 228.15 um (82,101 um2)
   * - cells
     - 17,257 (24.5% SLVT), 6,659 synthesized
   * - setup slack, func SS
     - -108.1 ps, 3 endpoints, ``u_west.shared_q[242]`` to ``u_pixel1``
   * - hold slack, func FF / shift
     - -16.0 ps on 35 scan paths / -32.2 ps from ``scan_en``
   * - data pins over 90 ps at SS
     - 2,676, worst 405 ps
   * - clock transition, port skew
     - 218 ps at TT, 58.8 ps at ``u_west.quad_q[4]``
   * - IR drop
     - 4.74% on VDD, 11.5% on VSS, each partition drawing 53.27 mW
   * - power at the workload
     - 257.6 mW, 245.4 mW of it in the partitions and the store
   * - router markers, DRC, LVS
     - 3,473, 483 rule violations, 124 shorts

Three kinds of miss have one cause each:

- Structure, equivalence and the RTL comparison found 16 loops through ``scan_out[4]`` to ``scan_out[19]``. A partition's chain ended on a net named after its top port, and after the port buffers the Verilog writer took that net for the port bit, so each scan output gate read its own buffered output. The scan shift check failed on the same 16 chains. Commit d144ddd renames the chain end. On the top placed with it, all 20 chains shift correctly.
- Routing, DRC and LVS misses all lie in the 12 um channel between the north store pair.
- The IR drop, with the partitions' load, is far over the top's 2%, and VSS drops more than twice as much as VDD.

Own checks
----------

``make -k checks`` ran after sign-off and failed, as ``make signoff`` did in the end::

   scan_shift: ktex_top: FAIL (16 partition chains)
   flat_timing: SS func setup: WNS -126.4 ps, TNS -161.1 ps, 4 violating endpoints, 16 pins without parasitics
   flat_timing: FF func hold: WNS -16.0 ps, TNS -201.6 ps, 44 violating endpoints, 16 pins without parasitics
   clock_routing: ktex_top: trunk on M6-M7, 125 trunk nets, 3398 segments, 1389 of them pin access, 1156 exceptions
   clock_transition: ktex_top SS func: 2960 clock tree pins on 246 nets, worst 224.6 ps at u_store.held_beat\[491\]$_DFF_P_/CLK, 142 over 60 ps
   layout_targets: ktex_top: PASS SLVT 4223 of 17257 cells, 24.5% (at most 28%)
   layout_targets: ktex_top: widest plain channel 11.958 um
   ir_budget: FAIL VDD: ktex_top 4.737% + ktex_pixel 0.514% = 5.251% (at most 3%)
   ir_budget: FAIL VSS: ktex_top 11.467% + ktex_pixel 0.773% = 12.240% (at most 3%)
   clock_targets: ktex_top: FAIL skew 99.8 ps over 2421 sinks (at most 30), 313.1 ps at u_store.u_store3.u_macro/clk to 413.0 ps at u_west.quad_q[4]$_DFF_P_/CLK
   clock_targets: u_pixel0: PASS skew 26.7 ps over 1914 sinks (at most 30)
   clock_targets: FAIL insertion delay 413.0 ps from clk to u_west.quad_q[4]$_DFF_P_/CLK (at most 350)
   reset_x: PASS

The 16 pins without parasitics in every flat timing run are the inputs of the scan output gates, named by the same fault. The flat hold misses include paths from ``u_west.shared_q`` into the partitions' input registers (to -7.3 ps), which the top's sign-off on the partition's views does not show. The plain channels now pass (11.958 um at most), since the core width is rounded down to the site grid.

What stays open is listed in ``signoff/pending`` with these figures. The whole run took 2 hours 51 minutes.
