Release run R8
==============

R8 was ``make -j2 signoff`` in a fresh clone of commit 103b55f with an empty build folder, four threads a stage, started at 00:29 and not touched until it ended. It is the first release run in which one commit of the flow took both levels from synthesis to their sign-off and the project's own checks.

103b55f runs the late swap after each ECO round in a session of its own (``flow/eco_swap.tcl``), which removed the router crash of R7's second round (``r7_release.rst``, "Cause").

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - partition, synthesis to views
     - 01:50
     - route, one ECO round (6 drivers to SLVT, 2 nets rerouted), GDS, LEF and one timing view per corner
   * - partition sign-off
     - 02:04
     - ``SIGNOFF PASS ktex_pixel: 27 passed``
   * - top, floorplan to the clock tree
     - 02:03
     -
   * - top route
     - 03:07
     - its extraction equals R7's but for the date line
   * - top ECO round 1 and its late swap
     - 04:07
     - 91 drivers to SLVT, 722 nets rerouted; 8 pins over 90 ps after the round, 3 after the late swap of 3 drivers
   * - top ECO round 2 and its late swap
     - 05:10
     - 3 nets, 6 buffers, 13 nets rerouted, clean after 7 passes (36 violations at 20% of the first pass, where R7's stood at 234,372); 1 pin over, none swapped
   * - top ECO round 3
     - 06:03
     - 1 net, 2 buffers, 3 nets rerouted; no pin over
   * - top sign-off
     - 06:52
     - ``SIGNOFF PASS ktex_top: 29 passed`` (49 minutes, 48 of them in DRC)
   * - own checks
     - 07:07
     - scan shift (4 and 20 chains), the reset check, flat setup at SS, layout targets and the IR sum pass; flat hold at FF, the top's clock transition, the clock targets and both clock-routing reports fail, so ``make signoff`` exits 1

The partition's extraction, netlist, LEF and timing views equal R7's, and the top's final extraction and netlist equal those of trial X15 (``x11_top_eco_slew.rst``) but for the extraction's date line: R8 is X15's top reached by the flow alone.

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
     - +13.4 ps
   * - hold slack, FF
     - +5.9 ps
     - +0.7 ps
   * - data pins over 90 ps
     - none
     - none
   * - cells
     - 31,696 (2.0% SLVT)
     - 14,296 (5.5% SLVT)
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

What is open
------------

Own checks, each in signoff/pending with its figure:

- flat hold at FF, both modes: -0.1 ps at one endpoint, ``u_west.shared_q[15]`` into ``u_pixel0/input_data[15]`` (sign-off on the views: +0.7 ps at the worst pin, +4.0 ps at ``u_pixel0/pix_data[15]``). The top's ECO rounds repair hold to 6 ps since 5e79acb, and trial X16 on R8's route read +1.3 ps flat (``x16_top_eco_hold.rst``); no release run of that commit has been made.
- clock transition at the top: 20 tree pins over 60 ps at SS (9 at TT, 6 at FF), worst 76.1 ps at ``clknet_1_0__leaf_clk_regs_copy3/A``; every partition pin is within 55.6 ps.
- clock targets: the top's skew, flat at SS, is 59.7 ps over 2,421 sinks (each partition's own 26.7 ps), and the insertion delay 416.2 ps, against 30 ps and 350 ps.
- clock routing: 634 of the partition's 2,484 trunk segments and 1,403 of the top's 4,003 lie outside their layers.

Flat setup at SS was +13.8 ps in func mode and +4,726.9 ps in shift mode, and the IR sum 2.04% on VDD and 2.54% on VSS, with each partition loading the top with 53.27 mW.
