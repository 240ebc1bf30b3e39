Release run R9
==============

R9 was ``make -j2 signoff`` in a fresh clone of commit 84545bb with an empty build folder, eight threads a stage, started at 07:33 and not touched until it ended at 11:33. It is the first release run of the top's ECO rounds that repair hold to 6 ps (5e79acb) and the first at eight threads a stage (84545bb, in place of four).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - partition, synthesis to views
     - 08:20
     - route (22 minutes), one ECO round (6 drivers to SLVT, 2 nets rerouted), GDS, LEF and one timing view per corner
   * - partition sign-off
     - 08:32
     - ``SIGNOFF PASS ktex_pixel: 27 passed``
   * - top, floorplan to the clock tree
     - 08:30
     -
   * - top route
     - 09:04
     -
   * - top ECO round 1 and its late swap
     - 09:33
     - 91 drivers to SLVT, 1,022 nets rerouted; 9 pins over 90 ps after the round, 3 after the late swap of 4 drivers
   * - top ECO round 2 and its late swap
     - 10:07
     - 27 nets rerouted; 3 pins over, none swapped
   * - top ECO round 3
     - 10:35
     - 8 nets rerouted; no pin over
   * - top sign-off
     - 11:20
     - ``SIGNOFF PASS ktex_top: 29 passed`` (44 minutes; DRC ended last, at 2,664 s)
   * - own checks
     - 11:33
     - scan shift (4 and 20 chains), the reset check, flat timing (setup at SS, hold at FF, both modes), layout targets and the IR sum pass; the top's clock transition, the clock targets and both clock-routing reports fail, so ``make signoff`` exits 1

Four hours in all, against 6 hours 38 minutes for R8 at four threads. The partition's LEF and timing views equal R8's byte for byte, and the top's final netlist equals that of trial X16 (``x16_top_eco_hold.rst``), its extraction too but for the date line: the thread count changed the run time, not the result.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off verdict, both modes
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup slack, func SS
     - +22.0 ps
     - +13.9 ps
   * - hold slack, FF
     - +5.9 ps
     - +0.25 ps
   * - data pins over 90 ps
     - none
     - none
   * - cells
     - 31,696 (2.0% SLVT)
     - 14,456 (5.4% SLVT)
   * - IR drop, worst rail
     - 0.77%
     - 1.77%
   * - power at the workload
     - 53.3 mW
     - 255.35 mW with the partitions
   * - mutants caught, all / control
     - 96.7% / 95%
     - 100% / 100%
   * - DRC and LVS
     - clean
     - clean
   * - bench
     - latency 12 cycles, spread 0, 1,000 quads per 1,000 cycles
     - the same

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - flat timing, setup at SS
     - pass
     - +13.8 ps in func mode, +4,727.2 ps in shift mode
   * - flat timing, hold at FF
     - pass
     - +1.3 ps in both modes (R8: -0.1 ps at ``u_west.shared_q[15]`` into ``u_pixel0/input_data[15]``)
   * - scan shift
     - pass
     - every chain of both final netlists delivers its pattern after exactly its length
   * - reset check
     - pass
     -
   * - clock transition, partition
     - pass
     - worst 55.6 ps at SS (46.1 at TT, 42.1 at FF)
   * - clock transition, top
     - fail
     - 19 tree pins over 60 ps at SS (9 at TT, 6 at FF), worst 75.8 ps at ``clknet_1_0__leaf_clk_regs_copy3/A``
   * - clock targets
     - fail
     - top skew 59.0 ps over 2,421 sinks (310.4 ps at ``u_store.u_store3.u_macro/clk`` to 369.4 ps at ``u_west.quad_q[169]``), insertion 416.1 ps; each partition's skew 26.7 ps
   * - clock routing
     - fail
     - partition 634 of 2,484 trunk segments outside M5-M6, top 1,415 of 4,010 outside M6-M7
   * - layout targets
     - pass
     - partition utilization 53.6%, SLVT 2.0% and 5.4%, widest plain channel 11.958 um
   * - IR sum
     - pass
     - 2.04% on VDD, 2.54% on VSS, each partition loading the top with 53.27 mW

What is open
------------

The top's clock transition, the clock targets and the clock routing, each in signoff/pending with the figures above. Flat hold, open after R8, is closed.
